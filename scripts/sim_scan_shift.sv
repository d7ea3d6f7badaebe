// Scan shift through every chain of the partition netlist
`timescale 1ns/1ps

module sim_scan_shift;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #2.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // Every functional input is held low; the chains need only the scan pins.
  menard_codec dut (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (1'b0),
    .ring_rst_n          (1'b0),
    .scan_en             (1'b1),
    .test_mode           (1'b1),
    .dfi_rddata          ('0),
    .dfi_rddata_valid    (1'b0),
    .dfi_wrdata          (),
    .dfi_wrdata_en       (),
    .line_rd_req_valid   (1'b0),
    .line_rd_req_ready   (),
    .line_rd_req_addr    ('0),
    .line_rd_req_tag     ('0),
    .line_rd_valid       (),
    .line_rd_ready       (1'b0),
    .line_rd_data        (),
    .line_rd_tag         (),
    .line_rd_poison      (),
    .line_wr_valid       (1'b0),
    .line_wr_ready       (),
    .line_wr_slot        ('0),
    .line_wr_data        ('0),
    .line_wr_issue_valid (1'b0),
    .line_wr_issue_ready (),
    .line_wr_issue_slot  ('0),
    .err_valid           (),
    .err_poison          (),
    .err_codeword        (),
    .err_symbols         (),
    .err_position        (),
    .idle                (),
    .ring_in             ('0),
    .ring_out            (),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  int length [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int cycles;
  int failures = 0;

  // One 16-bit LFSR per chain, seeded apart, so that chains and lags never look alike
  logic [15:0] lfsr [CHAINS];

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // Measured length: the first lag at which at least 64 output bits repeat the input
  function automatic int measured_lag(int chain, bit invert);
    bit match;
    for (int lag = 1; lag <= cycles - 64; lag++) begin
      match = 1'b1;
      for (int t = lag - 1; t < cycles && match; t++) begin
        match = (seen[t][chain] === (sent[t - lag + 1][chain] ^ invert));
      end
      if (match) begin
        return lag;
      end
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int value;
    int errors;
    int lag;
    int inverted_lag;
    string measured;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL  no +length%0d", chain);
        $display("sim_scan_shift: FAIL");
        $finish;
      end
      length[chain] = value;
      longest = (length[chain] > longest) ? length[chain] : longest;
      lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h3B1D);
    end
    cycles = longest + 200;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL  chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $display("sim_scan_shift: FAIL");
      $finish;
    end

    // Shift: drive after the falling edge, sample half a cycle after the rising edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
        sent[t][chain] = lfsr[chain][0];
      end
      scan_in = sent[t];
      @(posedge clk);
      #2.0;
      seen[t] = scan_out;
    end

    // The output after edge t must be the input of edge t - length + 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      for (int t = length[chain] - 1; t < cycles; t++) begin
        if (seen[t][chain] !== sent[t - length[chain] + 1][chain]) begin
          errors++;
        end
      end
      if (errors == 0) begin
        $display("pass  chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain],
                 cycles - length[chain] + 1);
      end else begin
        failures++;
        lag = measured_lag(chain, 1'b0);
        inverted_lag = measured_lag(chain, 1'b1);
        measured = "no match at any length";
        if (lag > 0) begin
          measured = $sformatf("%0d flops, non-inverting", lag);
        end else if (inverted_lag > 0) begin
          measured = $sformatf("%0d flops, inverting", inverted_lag);
        end
        $display("FAIL  chain %0d: %0d of %0d bits wrong for %0d flops; measured %0s", chain, errors,
                 cycles - length[chain] + 1, length[chain], measured);
      end
    end
    $display("sim_scan_shift: %s", (failures == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
