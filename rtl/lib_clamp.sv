// Isolation clamp on VDD, zero while closed
module lib_clamp (
  input  logic data_in,
  input  logic open,
  output logic data_out
);

  (* keep *)
  AND2x2_ASAP7_75t_R u_clamp (
    .A (data_in),
    .B (open),
    .Y (data_out)
  );

endmodule
