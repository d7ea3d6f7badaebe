// Codec partition: read path, write path, buffer BIST and ring node of one subchannel
module menard_codec (
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          test_mode,
  input  logic [319:0]  dfi_rddata,
  input  logic          dfi_rddata_valid,
  output logic [319:0]  dfi_wrdata,
  output logic          dfi_wrdata_en,
  input  logic          line_rd_req_valid,
  output logic          line_rd_req_ready,
  input  logic [29:0]   line_rd_req_addr,
  input  logic [7:0]    line_rd_req_tag,
  output logic          line_rd_valid,
  input  logic          line_rd_ready,
  output logic [511:0]  line_rd_data,
  output logic [7:0]    line_rd_tag,
  output logic          line_rd_poison,
  input  logic          line_wr_valid,
  output logic          line_wr_ready,
  input  logic [5:0]    line_wr_slot,
  input  logic [511:0]  line_wr_data,
  input  logic          line_wr_issue_valid,
  output logic          line_wr_issue_ready,
  input  logic [5:0]    line_wr_issue_slot,
  output logic          err_valid,
  output logic          err_poison,
  output logic          err_codeword,
  output logic [2:0]    err_symbols,
  output logic [5:0]    err_position,
  output logic          idle,
  input  logic [7:0]    ring_in,
  output logic [7:0]    ring_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]    scan_out
);

  // registers in force
  logic         configured;
  logic [79:0]  swap;
  logic [7:0]   region_enable;
  logic [7:0]   region_device;
  logic [127:0] region_base;
  logic [127:0] region_limit;

  // status
  logic run;
  logic write_run;
  logic accept;
  logic draining;
  logic unpaired;
  logic idle_read;
  logic idle_write;

  // BIST
  logic         bist_start;
  logic         bist_running;
  logic         bist_done;
  logic         bist_pass;
  logic [3:0]   bist_fail_mask;
  logic         bist_active;
  logic         bist_ce;
  logic         bist_we;
  logic [5:0]   bist_addr;
  logic [255:0] bist_wdata;
  logic [255:0] rdata_read0;
  logic [255:0] rdata_read1;
  logic [255:0] rdata_write0;
  logic [255:0] rdata_write1;
  logic         clear_slots;

  assign run = configured & ~bist_running;
  assign write_run = run & ~draining;

  // read stages 1 to 4
  logic         st4_valid;
  logic         st4_codeword;
  logic [255:0] st4_data;
  logic [63:0]  st4_syndrome;
  logic         st4_clean;
  logic         st4_single;
  logic [5:0]   st4_position;
  logic [7:0]   st4_value;

  codec_read_front u_read_front (
    .clk              (clk),
    .rst_n            (rst_n),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .accept           (accept),
    .swap             (swap),
    .st4_valid        (st4_valid),
    .st4_codeword     (st4_codeword),
    .st4_data         (st4_data),
    .st4_syndrome     (st4_syndrome),
    .st4_clean        (st4_clean),
    .st4_single       (st4_single),
    .st4_position     (st4_position),
    .st4_value        (st4_value)
  );

  // read stages 5 to 8
  codec_read_back u_read_back (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .run               (run),
    .accept            (accept),
    .draining          (draining),
    .unpaired          (unpaired),
    .idle_read         (idle_read),
    .st4_valid         (st4_valid),
    .st4_codeword      (st4_codeword),
    .st4_data          (st4_data),
    .st4_syndrome      (st4_syndrome),
    .st4_clean         (st4_clean),
    .st4_single        (st4_single),
    .st4_position      (st4_position),
    .st4_value         (st4_value),
    .region_enable     (region_enable),
    .region_device     (region_device),
    .region_base       (region_base),
    .region_limit      (region_limit),
    .line_rd_req_valid (line_rd_req_valid),
    .line_rd_req_ready (line_rd_req_ready),
    .line_rd_req_addr  (line_rd_req_addr),
    .line_rd_req_tag   (line_rd_req_tag),
    .line_rd_valid     (line_rd_valid),
    .line_rd_ready     (line_rd_ready),
    .line_rd_data      (line_rd_data),
    .line_rd_tag       (line_rd_tag),
    .line_rd_poison    (line_rd_poison),
    .err_valid         (err_valid),
    .err_poison        (err_poison),
    .err_codeword      (err_codeword),
    .err_symbols       (err_symbols),
    .err_position      (err_position),
    .bist_active       (bist_active),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_rdata0       (rdata_read0),
    .bist_rdata1       (rdata_read1)
  );

  // write path
  codec_write_path u_write_path (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .run                 (write_run),
    .swap                (swap),
    .line_wr_valid       (line_wr_valid),
    .line_wr_ready       (line_wr_ready),
    .line_wr_slot        (line_wr_slot),
    .line_wr_data        (line_wr_data),
    .line_wr_issue_valid (line_wr_issue_valid),
    .line_wr_issue_ready (line_wr_issue_ready),
    .line_wr_issue_slot  (line_wr_issue_slot),
    .dfi_wrdata          (dfi_wrdata),
    .dfi_wrdata_en       (dfi_wrdata_en),
    .clear_slots         (clear_slots),
    .idle_write          (idle_write),
    .bist_active         (bist_active),
    .bist_ce             (bist_ce),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_wdata          (bist_wdata),
    .bist_rdata0         (rdata_write0),
    .bist_rdata1         (rdata_write1)
  );

  // march test of the four macros
  codec_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (bist_start),
    .running      (bist_running),
    .done         (bist_done),
    .pass         (bist_pass),
    .fail_mask    (bist_fail_mask),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .rdata_write0 (rdata_write0),
    .rdata_write1 (rdata_write1),
    .rdata_read0  (rdata_read0),
    .rdata_read1  (rdata_read1),
    .clear_slots  (clear_slots)
  );

  // register ring
  codec_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .configured     (configured),
    .swap           (swap),
    .region_enable  (region_enable),
    .region_device  (region_device),
    .region_base    (region_base),
    .region_limit   (region_limit),
    .bist_start     (bist_start),
    .idle           (idle),
    .draining       (draining),
    .unpaired       (unpaired),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail_mask (bist_fail_mask)
  );

  // idle at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= idle_read & idle_write & ~bist_running;
    end
  end

  assign scan_out = '0;

endmodule
