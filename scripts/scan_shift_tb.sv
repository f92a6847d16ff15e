`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > length) begin
        length = LENGTH[chain];
      end
    end
    return length;
  endfunction

  // every flip-flop is filled with pattern bits and then emptied
  localparam int SHIFTS = 2 * longest() + 8;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  tka_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .hclk         (hclk),
    .hresetn      (1'b1),
    .cand_valid   (1'b0),
    .cand_ready   (),
    .cand_data    (256'd0),
    .bnd_valid    (),
    .bnd_ready    (1'b0),
    .bnd_data     (),
    .qry_valid    (1'b0),
    .qry_ready    (),
    .qry_data     (256'd0),
    .qry_slot     (6'd0),
    .qry_last     (1'b0),
    .res_valid    (),
    .res_ready    (1'b0),
    .res_data     (),
    .axi_arid     (),
    .axi_araddr   (),
    .axi_arlen    (),
    .axi_arsize   (),
    .axi_arburst  (),
    .axi_arlock   (),
    .axi_arcache  (),
    .axi_arprot   (),
    .axi_arvalid  (),
    .axi_arready  (1'b0),
    .axi_rid      (4'd0),
    .axi_rdata    (256'd0),
    .axi_rresp    (2'd0),
    .axi_rlast    (1'b0),
    .axi_rvalid   (1'b0),
    .axi_rready   (),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (12'd0),
    .ahb_htrans   (2'd0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd0),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(),
    .ahb_hrdata   (),
    .ahb_hresp    (),
    .irq          (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // both shift clocks at 100 MHz, hclk a quarter period later
  always #(PERIOD / 2) clk = !clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) hclk = !hclk;
  end

  int unsigned seed = 1;
  int checked [CHAINS];
  int mismatches [CHAINS];
  bit [CHAINS-1:0] finished = '0;

  // Each chain takes a bit of its own pattern at every falling edge of its
  // clock. At falling edge n the last flip-flop holds the bit given at edge
  // n - LENGTH, complemented when the chain inverts an odd number of times.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : shift
    wire shift_clk = ON_HCLK[chain] ? hclk : clk;
    bit pattern [SHIFTS];

    initial begin
      int unsigned state;
      bit expected;

      void'($value$plusargs("seed=%d", seed));
      state = seed * 32'h9e3779b9 + chain + 1;
      for (int n = 0; n < SHIFTS; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[n] = state[7];
      end

      checked[chain] = 0;
      mismatches[chain] = 0;
      for (int n = 0; n < SHIFTS; n++) begin
        @(negedge shift_clk);
        if (n >= LENGTH[chain]) begin
          expected = pattern[n - LENGTH[chain]] ^ INVERTING[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan-shift: chain %0d shift %0d: scan_out %b, expected %b", chain, n, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern[n];
      end
      finished[chain] = 1'b1;
    end
  end

  initial begin
    int flops;
    int bits;
    int failing;

    wait (&finished);
    flops = 0;
    bits = 0;
    failing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += LENGTH[chain];
      bits += checked[chain];
      $display("scan-shift: chain %2d on %s length %4d, parity %0d, %4d bits checked, %4d wrong", chain,
        ON_HCLK[chain] ? "hclk" : "clk ", LENGTH[chain], INVERTING[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < LENGTH[chain]) begin
        failing++;
      end
    end
    if (failing == 0) begin
      $display("scan-shift: PASS %0d chains, %0d flip-flops, %0d bits checked at scan_out, seed %0d", CHAINS, flops, bits, seed);
    end else begin
      $error("scan-shift: FAIL %0d of %0d chains do not shift as listed, seed %0d", failing, CHAINS, seed);
    end
    $finish;
  end

  initial begin
    #(PERIOD * (SHIFTS + 20));
    $fatal(1, "scan-shift: FAIL the shift did not finish");
  end

endmodule
