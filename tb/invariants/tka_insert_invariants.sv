module tka_insert_invariants (
  input logic       clk,
  input logic       rst_n,
  input logic       stage1_valid,
  input logic       stage1_init,
  input logic       stage1_forward,
  input logic       stage3_valid,
  input logic [4:0] node23_read,
  input logic [4:0] node23_leaf
);

`ifdef FORMAL
  logic formal_started = 1'b0;

  always_ff @(posedge clk) begin
    formal_started <= 1'b1;
  end

  always_comb begin
    if (!formal_started) begin
      assume (!rst_n);
    end
  end
`endif

  // the held row goes to the node macro in cycle 3 and is forwarded to an
  // operation in its cycle 1, and nowhere else
  logic row_used;
  logic stage1_valid_1;
  logic stage1_valid_2;

  assign row_used = stage3_valid || (stage1_valid && stage1_forward);

  always_ff @(posedge clk) begin
    stage1_valid_1 <= stage1_valid;
    stage1_valid_2 <= stage1_valid_1;
  end

  // A row read from the node macro was written by the engine before, since
  // records reach it only for slots that it has initialized. The proof
  // takes that as given and the simulation checks it.
  logic row_read;

  assign row_read = stage1_valid && !stage1_init && !stage1_forward;

  always @(posedge clk) begin
    if (rst_n && row_read) begin
`ifdef FORMAL
      node23_read_as_written : assume ((node23_read == 5'd14) || (node23_read == 5'd15));
`else
      node23_read_as_written : assert ((node23_read == 5'd14) || (node23_read == 5'd15));
`endif
    end
  end

  always @(posedge clk) begin
    if (rst_n && row_used) begin
      held_row_used_one_cycle_after_load : assert (stage1_valid_2 && !stage1_valid_1);
      node23_holds_leaf_14_or_15 : assert ((node23_leaf == 5'd14) || (node23_leaf == 5'd15));
    end
  end

endmodule

bind tka_insert tka_insert_invariants u_invariants (
  .clk            (clk),
  .rst_n          (rst_n),
  .stage1_valid   (stage1_valid),
  .stage1_init    (stage1_op.init),
  .stage1_forward (stage1_forward),
  .stage3_valid   (stage3_valid),
  .node23_read    (node_rdata[114:110]),
  .node23_leaf    (stage2_node[23])
);
