// release of one asynchronous input while the other is still low is not modeled
module DFFASRHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end

endmodule
