module tka_regs
  import tka_pkg::*;
(
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 rst_n,

  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hresp,
  output logic                 irq,

  output logic                 cfg_enable,
  output logic [SHARDS_W-1:0]  cfg_shards,
  output logic [DIST_W-1:0]    cfg_step,
  output logic [39:0]          cfg_vec_base,
  input  logic                 enable_seen,
  input  logic                 config_taken,
  input  logic [ERR_FLAGS-1:0] err_flags,

  output logic                 hs_start,
  output logic [4:0]           hs_index,
  output logic                 hs_write,
  output logic [ERR_FLAGS-1:0] hs_clear,
  input  logic                 hs_done,
  input  logic [31:0]          hs_rdata
);

  // register offsets
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_SHARDS = 12'h004;
  localparam logic [11:0] ADDR_STEP = 12'h008;
  localparam logic [11:0] ADDR_VEC_BASE_LO = 12'h00C;
  localparam logic [11:0] ADDR_VEC_BASE_HI = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_ERR_CLEAR = 12'h01C;
  localparam logic [11:0] ADDR_STAT = 12'h040;

  // accesses are taken as 32 bits whatever the size, and htrans[0] only
  // tells a sequential beat from a first one
  logic unused_inputs;

  assign unused_inputs = ^{ahb_hsize, ahb_htrans[0], ahb_haddr[1:0]};

  // address phase
  logic        access_valid;
  logic        access_write;
  logic [11:2] access_addr;

  // the front end takes hresetn itself, whose release is synchronous, so that
  // an access in the first cycle after the release is captured and waits
  // until the register reset leaves its synchronizer
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
    end else if (ahb_hready) begin
      access_valid <= ahb_hsel && ahb_htrans[1];
      access_write <= ahb_hwrite;
      access_addr <= ahb_haddr[11:2];
    end
  end

  // decode
  logic is_stat;
  logic is_err_clear;
  logic needs_transfer;

  assign is_stat = (access_addr[11:6] == ADDR_STAT[11:6]) && (access_addr[5:2] < 4'(STAT_WORDS));
  assign is_err_clear = access_addr == ADDR_ERR_CLEAR[11:2];
  assign needs_transfer = access_valid && ((is_stat && !access_write) || (is_err_clear && access_write));

  // status transfer
  logic transfer_started;

  assign hs_start = needs_transfer && rst_n && !transfer_started;
  assign hs_index = {1'b0, access_addr[5:2]};
  assign hs_write = access_write;
  assign hs_clear = ahb_hwdata[ERR_FLAGS-1:0];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      transfer_started <= 1'b0;
    end else if (hs_done) begin
      transfer_started <= 1'b0;
    end else if (hs_start) begin
      transfer_started <= 1'b1;
    end
  end

  // wait states
  logic wait_registers;
  logic wait_transfer;

  assign wait_registers = access_valid && !rst_n;
  assign wait_transfer = needs_transfer && !hs_done;
  assign ahb_hreadyout = !hresetn || !(wait_registers || wait_transfer);
  assign ahb_hresp = 1'b0;

  // register file
  logic                 ctrl_enable;
  logic [SHARDS_W-1:0]  shards;
  logic [DIST_W-1:0]    step;
  logic [31:7]          vec_base_lo;
  logic [39:32]         vec_base_hi;
  logic [ERR_FLAGS-1:0] irq_enable;
  logic                 config_open;
  logic                 write_enable;
  logic [SHARDS_W-1:0]  shards_clamped;

  assign config_open = !ctrl_enable && !enable_seen;
  assign write_enable = access_valid && access_write;

  always_comb begin
    if (ahb_hwdata == '0) begin
      shards_clamped = SHARDS_W'(1);
    end else if (ahb_hwdata > 32'd64) begin
      shards_clamped = SHARDS_W'(64);
    end else begin
      shards_clamped = ahb_hwdata[SHARDS_W-1:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      shards <= SHARDS_W'(1);
      step <= '0;
      vec_base_lo <= '0;
      vec_base_hi <= '0;
      irq_enable <= '0;
    end else if (write_enable) begin
      case (access_addr)
        ADDR_CTRL[11:2]: begin
          ctrl_enable <= ahb_hwdata[0];
        end
        ADDR_SHARDS[11:2]: begin
          if (config_open) begin
            shards <= shards_clamped;
          end
        end
        ADDR_STEP[11:2]: begin
          if (config_open) begin
            step <= ahb_hwdata[DIST_W-1:0];
          end
        end
        ADDR_VEC_BASE_LO[11:2]: begin
          if (config_open) begin
            vec_base_lo <= ahb_hwdata[31:7];
          end
        end
        ADDR_VEC_BASE_HI[11:2]: begin
          if (config_open) begin
            vec_base_hi <= ahb_hwdata[7:0];
          end
        end
        ADDR_IRQ_ENABLE[11:2]: begin
          irq_enable <= ahb_hwdata[ERR_FLAGS-1:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign cfg_enable = ctrl_enable;
  assign cfg_shards = shards;
  assign cfg_step = step;
  assign cfg_vec_base = {vec_base_hi, vec_base_lo, 7'b0};

  // interrupt
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(err_flags & irq_enable);
    end
  end

  // read data
  always_comb begin
    ahb_hrdata = '0;
    case (access_addr)
      ADDR_CTRL[11:2]: ahb_hrdata[0] = ctrl_enable;
      ADDR_SHARDS[11:2]: ahb_hrdata[SHARDS_W-1:0] = shards;
      ADDR_STEP[11:2]: ahb_hrdata[DIST_W-1:0] = step;
      ADDR_VEC_BASE_LO[11:2]: ahb_hrdata[31:7] = vec_base_lo;
      ADDR_VEC_BASE_HI[11:2]: ahb_hrdata[7:0] = vec_base_hi;
      ADDR_IRQ_ENABLE[11:2]: ahb_hrdata[ERR_FLAGS-1:0] = irq_enable;
      ADDR_STATUS[11:2]: begin
        ahb_hrdata[0] = enable_seen;
        ahb_hrdata[1] = config_taken;
        ahb_hrdata[2] = irq;
        ahb_hrdata[8 +: ERR_FLAGS] = err_flags;
      end
      default: begin
        if (is_stat) begin
          ahb_hrdata = hs_rdata;
        end
      end
    endcase
  end

endmodule
