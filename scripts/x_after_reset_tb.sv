`timescale 1ns/1ps

module x_after_reset_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 4.0;

  // resets at twice their least length, checks from just past that length
  localparam int CORE_RESET_CYCLES = 40;
  localparam int BUS_RESET_CYCLES = 12;
  localparam int CORE_CHECK_FROM = 25;
  localparam int BUS_CHECK_FROM = 6;
  localparam int RUN_CYCLES = 600;
  localparam int WAIT_LIMIT = 64;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [2:0]  ahb_hsize = 'x;
  logic        ahb_hwrite = 1'bx;
  logic [31:0] ahb_hwdata = 'x;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         irq;

  wire        cand_ready;
  wire        bnd_valid;
  wire        qry_ready;
  wire        res_valid;
  wire        axi_arvalid;
  wire        axi_rready;
  wire [15:0] scan_out;

  tka_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .cand_valid   (1'b0),
    .cand_ready   (cand_ready),
    .cand_data    ('x),
    .bnd_valid    (bnd_valid),
    .bnd_ready    (1'b1),
    .bnd_data     (),
    .qry_valid    (1'b0),
    .qry_ready    (qry_ready),
    .qry_data     ('x),
    .qry_slot     ('x),
    .qry_last     (1'bx),
    .res_valid    (res_valid),
    .res_ready    (1'b1),
    .res_data     (),
    .axi_arid     (),
    .axi_araddr   (),
    .axi_arlen    (),
    .axi_arsize   (),
    .axi_arburst  (),
    .axi_arlock   (),
    .axi_arcache  (),
    .axi_arprot   (),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (1'b1),
    .axi_rid      ('x),
    .axi_rdata    ('x),
    .axi_rresp    ('x),
    .axi_rlast    (1'bx),
    .axi_rvalid   (1'b0),
    .axi_rready   (axi_rready),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // the two clocks are unrelated, so hclk starts at an odd offset
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  // control outputs, sampled in the middle of their own clock's cycle
  localparam int CONTROLS = 9;
  localparam string NAMES [CONTROLS] = '{"cand_ready", "qry_ready", "bnd_valid", "res_valid", "axi_arvalid",
    "axi_rready", "ahb_hreadyout", "ahb_hresp", "irq"};

  wire [CONTROLS-1:0] controls = {irq, ahb_hresp, ahb_hreadyout, axi_rready, axi_arvalid, res_valid, bnd_valid,
    qry_ready, cand_ready};

  int core_cycles = 0;
  int bus_cycles = 0;
  int samples [CONTROLS];
  int unknown [CONTROLS];
  int bad_reads = 0;
  int reads = 0;
  int writes = 0;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
    end
  end

  task automatic sample(input int first, input int last);
    for (int index = first; index <= last; index++) begin
      samples[index]++;
      if ($isunknown(controls[index])) begin
        unknown[index]++;
        if (unknown[index] == 1) begin
          $display("x-check: %s is %b at %0t ps", NAMES[index], controls[index], $time);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    core_cycles++;
    if (core_cycles >= CORE_CHECK_FROM) begin
      sample(0, 5);
    end
  end

  always @(negedge hclk) begin
    bus_cycles++;
    if (bus_cycles >= BUS_CHECK_FROM) begin
      sample(6, 8);
    end
  end

  // One transfer at a time, driven at the falling edge. The data phase
  // ends at a rising edge with ahb_hreadyout high.
  task automatic wait_ready(input string what, output int waited);
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        $fatal(1, "x-check: FAIL %s did not end within %0d hclk cycles", what, WAIT_LIMIT);
      end
    end while (ahb_hreadyout !== 1'b1);
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, input bit now = 1'b0);
    string what;
    int address_waits;
    int data_waits;
    what = $sformatf("%s of 0x%03h", write ? "write" : "read", address);
    if (!now) begin
      @(negedge hclk);
    end
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    wait_ready(what, address_waits);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = write ? data : 'x;
    wait_ready(what, data_waits);
    ahb_hwdata = 'x;
    if (write) begin
      writes++;
      $display("x-check: %s ended after %0d wait states", what, address_waits + data_waits - 2);
    end else begin
      reads++;
      $display("x-check: %s gave %h after %0d wait states", what, ahb_hrdata, address_waits + data_waits - 2);
      if ($isunknown(ahb_hrdata)) begin
        bad_reads++;
      end
    end
  endtask

  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      // the first access starts in the first cycle after the register reset
      begin
        repeat (BUS_RESET_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
        access(0, 12'h000, 32'd0, 1'b1);
      end
    join

    access(1, 12'h014, 32'h0000000f);
    access(1, 12'h004, 32'd4);
    access(1, 12'h008, 32'd16);
    access(0, 12'h018, 32'd0);
    access(0, 12'h040, 32'd0);
    access(1, 12'h01c, 32'h0000000f);
    access(1, 12'h000, 32'd1);
    repeat (20) @(negedge hclk);
    access(0, 12'h018, 32'd0);
    access(0, 12'h064, 32'd0);

    repeat (RUN_CYCLES) @(negedge clk);
    report();
    $finish;
  end

  function automatic void report();
    int failing = 0;
    int checked = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      checked += samples[index];
      if (unknown[index] != 0 || samples[index] == 0) begin
        failing++;
        $display("x-check: %s unknown at %0d of %0d samples", NAMES[index], unknown[index], samples[index]);
      end
    end
    // scan_out carries the last flip-flop of each chain, which need not be reset
    $display("x-check: scan_out %b at the end, not judged", scan_out);
    if (failing == 0 && bad_reads == 0) begin
      $display("x-check: PASS %0d control outputs known at %0d samples, %0d clk and %0d hclk cycles from reset, %0d writes and %0d reads",
        CONTROLS, checked, core_cycles, bus_cycles, writes, reads);
    end else begin
      $error("x-check: FAIL %0d control outputs unknown, %0d reads with unknown data", failing, bad_reads);
    end
  endfunction

endmodule
