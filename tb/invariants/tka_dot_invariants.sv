module tka_dot_invariants #(
  parameter int SURVIVOR_BEATS = 4
) (
  input logic clk,
  input logic rst_n,
  input logic s3_valid,
  input logic s3_first,
  input logic s3_last,
  input logic kept
);

  // beats summed into the accumulator since the first one of the survivor
  logic [3:0] beats;
  logic [3:0] beats_now;

  assign beats_now = s3_first ? 4'd1 : beats + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats <= '0;
    end else if (s3_valid) begin
      beats <= beats_now;
    end
  end

  always @(posedge clk) begin
    if (rst_n && s3_valid && s3_last && kept) begin
      kept_score_sums_every_beat : assert (beats_now == 4'(SURVIVOR_BEATS));
    end
  end

endmodule

bind tka_dot tka_dot_invariants #(.SURVIVOR_BEATS(4 * PASSES)) u_invariants (
  .clk      (clk),
  .rst_n    (rst_n),
  .s3_valid (s3_valid),
  .s3_first (s3_first),
  .s3_last  (s3_last),
  .kept     (queue_keep[score_wptr[1:0]])
);
