module tka_axi_memory
  import tka_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  int           latency,
  input  int           ar_ready_percent,
  input  int           r_valid_percent,
  input  logic         random_in_reset,

  input  logic [3:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arlock,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [3:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready
);

  typedef struct {
    bit [39:0]       address;
    longint unsigned due;
    bit              failed;
  } read_t;

  read_t reads [$];
  int beat;
  int outstanding;
  bit fresh;

  // what the fabric has seen since the last core reset
  longint unsigned requests;
  longint unsigned error_reads;
  longint unsigned beats;
  longint unsigned first_request_cycle;
  longint unsigned last_beat_cycle;
  longint unsigned first_beat_cycle;

  // address channel payload of the previous edge
  logic        ar_held;
  logic [62:0] ar_payload;
  logic [62:0] ar_payload_now;

  assign ar_payload_now = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_arcache,
                           axi_arprot};

  initial begin
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 0;
    beat = 0;
    outstanding = 0;
    fresh = 1;
    ar_held = 0;
    ar_payload = '0;
    requests = 0;
    error_reads = 0;
    beats = 0;
    first_request_cycle = 0;
    first_beat_cycle = 0;
    last_beat_cycle = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (axi_arvalid) begin
        fail("axi_arvalid high while rst_n is low");
      end
      reads.delete();
      beat = 0;
      outstanding = 0;
      requests = 0;
      error_reads = 0;
      beats = 0;
      ar_held = 0;
      fresh = 1;
      axi_arready <= random_in_reset ? 1'(next_random()) : 1'b0;
      axi_rvalid <= random_in_reset ? 1'(next_random()) : 1'b0;
      axi_rdata <= random_in_reset ? random_wide() : '0;
      axi_rlast <= random_in_reset ? 1'(next_random()) : 1'b0;
      axi_rresp <= '0;
      axi_rid <= '0;
    end else begin

      // address channel rules
      if (ar_held && !(axi_arvalid && ar_payload_now == ar_payload)) begin
        fail($sformatf("read address withdrawn or changed before arready: %016h to %016h", ar_payload,
                       ar_payload_now));
      end
      ar_held = axi_arvalid && !axi_arready;
      ar_payload = ar_payload_now;

      // protection of every request
      if (axi_arvalid && axi_arprot !== 3'b010) begin
        fail($sformatf("read request with prot %03b, expected 010", axi_arprot));
      end

      if (axi_arvalid && axi_arready) begin
        if (axi_arid != 0 || axi_arlen != 3 || axi_arsize != 5 || axi_arburst != 2'b01 || axi_arlock != 0 ||
            axi_arcache != 4'b0010) begin
          fail($sformatf("read request fields id %0d len %0d size %0d burst %0d lock %0d cache %04b",
                         axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_arcache));
        end
        if (axi_araddr[6:0] != 0) begin
          fail($sformatf("read address %010h is not vector aligned", axi_araddr));
        end
        if (requests == 0) begin
          first_request_cycle = cycle;
        end
        requests++;
        outstanding++;
        if (outstanding > 32) begin
          fail($sformatf("%0d reads outstanding", outstanding));
        end
        reads.push_back('{address: axi_araddr, due: cycle + longint'(latency), failed: 0});
        model.read_issued(axi_araddr);
      end
      axi_arready <= chance(ar_ready_percent);

      // data channel, in order and with rid 0
      if (axi_rvalid && axi_rready && !fresh) begin
        if (reads.size() == 0) begin
          fail("read data taken with no read outstanding");
        end
        if (beats == 0) begin
          first_beat_cycle = cycle;
        end
        beats++;
        last_beat_cycle = cycle;
        if (axi_rresp[1]) begin
          reads[0].failed = 1;
        end
        if (axi_rlast) begin
          if (reads[0].failed) begin
            error_reads++;
          end
          void'(reads.pop_front());
          outstanding--;
          beat = 0;
        end else begin
          beat++;
        end
      end
      if (fresh || !axi_rvalid || axi_rready) begin
        fresh = 0;
        if (reads.size() > 0 && cycle + 1 >= reads[0].due && chance(r_valid_percent)) begin
          axi_rvalid <= 1;
          axi_rid <= '0;
          axi_rdata <= memory.beat(reads[0].address, beat);
          axi_rresp <= memory.response(reads[0].address, beat);
          axi_rlast <= beat == 3;
        end else begin
          axi_rvalid <= 0;
        end
      end
    end
  end

endmodule
