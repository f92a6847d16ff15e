module tka_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  // kit cells with asynchronous set and reset, kept out of scan
  logic stage1_qn;
  logic stage2_qn;

  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK   (clk),
    .D     (1'b1),
    .RESETN(rst_n_in),
    .SETN  (1'b1),
    .QN    (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK   (clk),
    .D     (stage1_qn),
    .RESETN(1'b1),
    .SETN  (rst_n_in),
    .QN    (stage2_qn)
  );

  // The bypass is built from kit cells so that synthesis cannot fold it
  // into a multiplexer with a consensus term, through which the raw reset
  // would still reach every register while test_mode is 0.
  logic functional;

  INVx2_ASAP7_75t_L u_functional (
    .A(test_mode),
    .Y(functional)
  );

  AO22x2_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(functional),
    .B2(stage2_qn),
    .Y (rst_n_out)
  );

endmodule
