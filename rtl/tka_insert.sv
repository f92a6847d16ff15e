module tka_insert
  import tka_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                op_valid,
  input  op_t                 op,
  output logic                op_pop,
  input  logic                bubble,
  output logic                id_rd,
  output logic [7:0]          id_rd_addr,
  output logic                id_rd_half,
  input  logic [127:0]        id_rd_data,
  output logic                id_wr,
  output logic [7:0]          id_wr_addr,
  output logic                id_wr_half,
  output logic [127:0]        id_wr_data,
  output logic                upd_valid,
  output logic [SLOT_W-1:0]   upd_slot,
  output logic [DIST_W-1:0]   upd_bound,
  output logic                upd_complete,
  output logic                cmp_valid,
  output logic [SLOT_W-1:0]   cmp_slot,
  output logic [FILL_W-1:0]   cmp_fill,
  input  logic                err_clear,
  output logic                err_done,
  output logic [31:0]         cnt_inserted,
  output logic [31:0]         cnt_late,
  output logic [31:0]         cnt_done_errors
);

  localparam int ROW_W = 256;
  localparam int HALF = LEAVES / 2;
  localparam int BITMAP_W = 64;
  localparam int META_W = ROW_BITMAP_LSB + BITMAP_W;
  localparam int LANES_PER_WORD = 4;

  // node n (1 to 31, children 2n and 2n+1, leaf i below as 32+i) keeps
  // its winner at bits 5(n-1)+4:5(n-1) of the index row
  typedef logic [LEAVES-1:0][DIST_W-1:0] dist_row_t;
  typedef logic [LEAVES-1:1][LEAF_W-1:0] node_row_t;

  function automatic int node_height(input int node);
    int height;
    height = 0;
    for (int span = node; span < LEAVES; span = span * 2) begin
      height = height + 1;
    end
    return height;
  endfunction

  function automatic node_row_t empty_nodes();
    node_row_t nodes;
    for (int node = 1; node < LEAVES; node++) begin
      nodes[node] = LEAF_W'((node << node_height(node)) - LEAVES);
    end
    return nodes;
  endfunction

  // outer wins a tie when its subtree holds the lower leaf indices
  function automatic logic beats(
    input logic [DIST_W-1:0] inner,
    input logic [DIST_W-1:0] outer,
    input logic              outer_lower
  );
    return (inner > outer) || ((inner == outer) && !outer_lower);
  endfunction

  localparam dist_row_t EMPTY_DIST = {LEAVES{DIST_EMPTY}};
  localparam node_row_t EMPTY_NODES = empty_nodes();

  // issue
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage1_forward;
  op_t  stage1_op;
  logic start;

  // held from cycle 1 to the write in cycle 3
  dist_row_t                stage2_dist;
  node_row_t                stage2_node;
  logic [FILL_W-1:0]        stage2_fill;
  logic [SHARDS_W-1:0]      stage2_done_count;
  logic [SHARDS_W-1:0]      stage2_shards;
  logic [BITMAP_W-1:0]      stage2_bitmap;
  logic [SLOT_W-1:0]        stage2_slot;
  logic [LEAF_W-1:0]        stage2_leaf;
  logic [DIST_W-1:0]        stage2_root_dist;
  logic [DIST_W-1:0]        stage2_cand_dist;
  logic [VID_W-1:0]         stage2_vid;
  logic                     stage2_init;
  logic                     stage2_accept;
  logic                     stage2_done_ok;
  logic                     stage2_done_error;
  logic                     stage2_complete;
  logic                     stage2_late;
  logic [LEAF_W-1:0]        stage2_level1_leaf;
  logic [LEAF_W-1:0]        stage2_level2_leaf;
  logic [DIST_W-1:0]        stage2_level2_dist;
  logic [5:3][DIST_W-1:0]   stage2_sib_dist;
  logic [5:3][LEAF_W-1:0]   stage2_sib_leaf;

  // replay levels 3 to 5
  logic [5:3][LEAF_W-1:0]   stage3_level_leaf;

  assign start = op_valid && !bubble && !stage1_valid && !stage3_valid;
  assign op_pop = start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= start;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // an operation that starts two cycles after one on the same slot reads
  // the macros before that write, so it takes the forwarded row instead
  always_ff @(posedge clk) begin
    if (start) begin
      stage1_op <= op;
      stage1_forward <= stage2_valid && (stage2_slot == op.slot);
    end
  end

  // row after the operation, written in cycle 3 and forwarded
  logic [LEAF_W:1][LEAF_W-1:0] path_leaf;
  dist_row_t                   new_dist;
  node_row_t                   new_node;
  logic [ROW_W-1:0]            new_meta;

  assign path_leaf = {stage3_level_leaf, stage2_level2_leaf, stage2_level1_leaf};

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_new_dist
    assign new_dist[leaf] = (stage2_accept && (stage2_leaf == leaf)) ? stage2_cand_dist : stage2_dist[leaf];
  end

  for (genvar node = 1; node < LEAVES; node++) begin : g_new_node
    localparam int HEIGHT = node_height(node);
    logic [LEAF_W:0] path_node;
    assign path_node = {1'b1, stage2_leaf} >> HEIGHT;
    assign new_node[node] = (stage2_accept && (path_node == node)) ? path_leaf[HEIGHT] : stage2_node[node];
  end

  assign new_meta = {
    {(ROW_W - META_W){1'b0}},
    stage2_bitmap,
    stage2_shards,
    stage2_done_count,
    cmp_fill,
    new_node
  };

  // tree macros
  logic [ROW_W-1:0]  dist0_rdata;
  logic [ROW_W-1:0]  dist1_rdata;
  logic [ROW_W-1:0]  node_rdata;
  logic              write_dist0;
  logic              write_dist1;
  logic              write_node;
  logic [SLOT_W-1:0] macro_addr;

  assign write_dist0 = stage3_valid && (stage2_init || (stage2_accept && !stage2_leaf[LEAF_W-1]));
  assign write_dist1 = stage3_valid && (stage2_init || (stage2_accept && stage2_leaf[LEAF_W-1]));
  assign write_node = stage3_valid && (stage2_init || stage2_accept || stage2_done_ok);
  assign macro_addr = stage3_valid ? stage2_slot : op.slot;

  tka_sram_64x256 u_dist0 (
    .clk   (clk),
    .ce    (start || write_dist0),
    .we    (write_dist0),
    .addr  (macro_addr),
    .wdata (new_dist[HALF-1:0]),
    .rdata (dist0_rdata)
  );

  tka_sram_64x256 u_dist1 (
    .clk   (clk),
    .ce    (start || write_dist1),
    .we    (write_dist1),
    .addr  (macro_addr),
    .wdata (new_dist[LEAVES-1:HALF]),
    .rdata (dist1_rdata)
  );

  tka_sram_64x256 u_node (
    .clk   (clk),
    .ce    (start || write_node),
    .we    (write_node),
    .addr  (macro_addr),
    .wdata (new_meta),
    .rdata (node_rdata)
  );

  // cycle 1: row
  dist_row_t           row_dist;
  logic [META_W-1:0]   row_meta;
  node_row_t           row_node;
  logic [FILL_W-1:0]   row_fill;
  logic [SHARDS_W-1:0] row_done_count;
  logic [SHARDS_W-1:0] row_shards;
  logic [BITMAP_W-1:0] row_bitmap;
  logic [LEAF_W-1:0]   worst_leaf;

  assign row_dist = stage1_forward ? new_dist : {dist1_rdata, dist0_rdata};
  assign row_meta = stage1_forward ? new_meta[META_W-1:0] : node_rdata[META_W-1:0];
  assign row_node = row_meta[NODE_BITS-1:0];
  assign row_fill = row_meta[ROW_FILL_LSB +: FILL_W];
  assign row_done_count = row_meta[ROW_DONE_CNT_LSB +: SHARDS_W];
  assign row_shards = row_meta[ROW_SHARDS_LSB +: SHARDS_W];
  assign row_bitmap = row_meta[ROW_BITMAP_LSB +: BITMAP_W];
  assign worst_leaf = row_node[1];

  // distance of every node's winner, looked up within its own subtree
  logic [LEAVES-1:1][DIST_W-1:0] node_dist;

  for (genvar node = 1; node < LEAVES; node++) begin : g_node_dist
    localparam int HEIGHT = node_height(node);
    localparam int FIRST_LEAF = (node << HEIGHT) - LEAVES;
    logic [(1 << HEIGHT)-1:0][DIST_W-1:0] subtree;
    assign subtree = row_dist[FIRST_LEAF +: (1 << HEIGHT)];
    assign node_dist[node] = subtree[row_node[node][HEIGHT-1:0]];
  end

  // siblings along the worst leaf's path
  logic [5:1][DIST_W-1:0] sib_dist;
  logic [5:1][LEAF_W-1:0] sib_leaf;

  assign sib_leaf[1] = worst_leaf ^ LEAF_W'(1);
  assign sib_dist[1] = row_dist[sib_leaf[1]];

  for (genvar level = 2; level <= LEAF_W; level++) begin : g_sibling
    localparam int HEIGHT = level - 1;
    localparam int COUNT = LEAVES >> HEIGHT;
    logic [COUNT-1:0][DIST_W-1:0] level_dist;
    logic [COUNT-1:0][LEAF_W-1:0] level_leaf;
    logic [LEAF_W-HEIGHT-1:0]     position;
    assign level_dist = node_dist[COUNT +: COUNT];
    assign level_leaf = row_node[COUNT +: COUNT];
    assign position = worst_leaf[LEAF_W-1:HEIGHT] ^ (LEAF_W-HEIGHT)'(1);
    assign sib_dist[level] = level_dist[position];
    assign sib_leaf[level] = level_leaf[position];
  end

  // cycle 1: accept, shard done, late
  logic [DIST_W-1:0] root_dist;
  logic              late;
  logic              accept;
  logic              shard_seen;
  logic              shard_in_range;
  logic              done_ok;
  logic              done_error;
  logic              complete;

  assign root_dist = node_dist[1];
  assign late = !stage1_op.init && (row_done_count == row_shards);
  assign accept = stage1_op.cand && !late && (stage1_op.distance < root_dist);
  assign shard_seen = row_bitmap[stage1_op.shard];
  assign shard_in_range = {1'b0, stage1_op.shard} < row_shards;
  assign done_ok = stage1_op.done && !late && !shard_seen && shard_in_range;
  assign done_error = stage1_op.done && !late && (shard_seen || !shard_in_range);
  assign complete = done_ok && ((row_done_count + 1'b1) == row_shards);

  // replay levels 1 and 2, with the three compares side by side
  logic              beat01;
  logic              beat02;
  logic              beat12;
  logic              keep2;
  logic [LEAF_W-1:0] level1_leaf;
  logic [DIST_W-1:0] level1_dist;
  logic [LEAF_W-1:0] level2_leaf;
  logic [DIST_W-1:0] level2_dist;

  assign beat01 = beats(stage1_op.distance, sib_dist[1], worst_leaf[0]);
  assign beat02 = beats(stage1_op.distance, sib_dist[2], worst_leaf[1]);
  assign beat12 = beats(sib_dist[1], sib_dist[2], worst_leaf[1]);
  assign level1_leaf = beat01 ? worst_leaf : sib_leaf[1];
  assign level1_dist = beat01 ? stage1_op.distance : sib_dist[1];
  assign keep2 = beat01 ? beat02 : beat12;
  assign level2_leaf = keep2 ? level1_leaf : sib_leaf[2];
  assign level2_dist = keep2 ? level1_dist : sib_dist[2];

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_dist <= stage1_op.init ? EMPTY_DIST : row_dist;
      stage2_node <= stage1_op.init ? EMPTY_NODES : row_node;
      stage2_fill <= stage1_op.init ? '0 : row_fill;
      stage2_done_count <= stage1_op.init ? '0 : row_done_count + SHARDS_W'(done_ok);
      stage2_shards <= stage1_op.init ? stage1_op.shards : row_shards;
      stage2_bitmap <= stage1_op.init ? '0 : row_bitmap | (BITMAP_W'(done_ok) << stage1_op.shard);
      stage2_slot <= stage1_op.slot;
      stage2_leaf <= worst_leaf;
      stage2_root_dist <= root_dist;
      stage2_cand_dist <= stage1_op.distance;
      stage2_vid <= stage1_op.vid;
      stage2_init <= stage1_op.init;
      stage2_accept <= accept;
      stage2_done_ok <= done_ok;
      stage2_done_error <= done_error;
      stage2_complete <= complete;
      stage2_late <= late;
      stage2_level1_leaf <= level1_leaf;
      stage2_level2_leaf <= level2_leaf;
      stage2_level2_dist <= level2_dist;
      stage2_sib_dist <= sib_dist[5:3];
      stage2_sib_leaf <= sib_leaf[5:3];
    end
  end

  // vector ID word of the worst leaf
  assign id_rd = stage1_valid && stage1_op.cand;
  assign id_rd_addr = {stage1_op.slot, worst_leaf[4:3]};
  assign id_rd_half = id_macro(stage1_op.slot, worst_leaf[2]);

  // cycle 2: replay levels 3 to 5 from six side-by-side compares
  logic              path3;
  logic              path4;
  logic              path5;
  logic              sib34;
  logic              sib35;
  logic              sib45;
  logic              from_path4;
  logic              from_sib3;
  logic              beats5;
  logic [LEAF_W-1:0] level3_leaf;
  logic [LEAF_W-1:0] level4_leaf;
  logic [DIST_W-1:0] level4_dist;
  logic [LEAF_W-1:0] level5_leaf;
  logic [DIST_W-1:0] level5_dist;

  assign path3 = beats(stage2_level2_dist, stage2_sib_dist[3], stage2_leaf[2]);
  assign path4 = beats(stage2_level2_dist, stage2_sib_dist[4], stage2_leaf[3]);
  assign path5 = beats(stage2_level2_dist, stage2_sib_dist[5], stage2_leaf[4]);
  assign sib34 = beats(stage2_sib_dist[3], stage2_sib_dist[4], stage2_leaf[3]);
  assign sib35 = beats(stage2_sib_dist[3], stage2_sib_dist[5], stage2_leaf[4]);
  assign sib45 = beats(stage2_sib_dist[4], stage2_sib_dist[5], stage2_leaf[4]);

  assign level3_leaf = path3 ? stage2_level2_leaf : stage2_sib_leaf[3];
  assign from_path4 = path3 && path4;
  assign from_sib3 = !path3 && sib34;

  always_comb begin
    if (from_path4) begin
      level4_leaf = stage2_level2_leaf;
      level4_dist = stage2_level2_dist;
      beats5 = path5;
    end else if (from_sib3) begin
      level4_leaf = stage2_sib_leaf[3];
      level4_dist = stage2_sib_dist[3];
      beats5 = sib35;
    end else begin
      level4_leaf = stage2_sib_leaf[4];
      level4_dist = stage2_sib_dist[4];
      beats5 = sib45;
    end
  end

  assign level5_leaf = beats5 ? level4_leaf : stage2_sib_leaf[5];
  assign level5_dist = beats5 ? level4_dist : stage2_sib_dist[5];

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_level_leaf <= {level5_leaf, level4_leaf, level3_leaf};
    end
  end

  // cycle 2: vector ID write
  logic [LANES_PER_WORD-1:0][VID_W-1:0] id_word;

  always_comb begin
    id_word = id_rd_data;
    id_word[stage2_leaf[1:0]] = stage2_vid;
  end

  assign id_wr = stage2_valid && stage2_accept;
  assign id_wr_addr = {stage2_slot, stage2_leaf[4:3]};
  assign id_wr_half = id_macro(stage2_slot, stage2_leaf[2]);
  assign id_wr_data = id_word;

  // cycle 3: bound and completion
  logic update_valid;
  logic update_complete;
  logic bound_moves;

  // the worst leaf moves down only if every other leaf is below it, and
  // this also covers the cycle in which the tree becomes full
  assign bound_moves = (stage2_level2_dist < stage2_root_dist) &&
                       (stage2_sib_dist[3] < stage2_root_dist) &&
                       (stage2_sib_dist[4] < stage2_root_dist) &&
                       (stage2_sib_dist[5] < stage2_root_dist);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_complete <= 1'b0;
    end else begin
      update_valid <= stage2_valid && ((stage2_accept && bound_moves) || stage2_complete);
      update_complete <= stage2_valid && stage2_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      upd_slot <= stage2_slot;
      upd_bound <= level5_dist;
      cmp_fill <= stage2_fill + FILL_W'(stage2_accept && (stage2_fill != FILL_W'(LEAVES)));
    end
  end

  assign upd_valid = update_valid;
  assign upd_complete = update_complete;
  assign cmp_valid = update_complete;
  assign cmp_slot = upd_slot;

  // counters and error flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_inserted <= '0;
      cnt_late <= '0;
      cnt_done_errors <= '0;
      err_done <= 1'b0;
    end else begin
      if (stage2_valid && stage2_accept) begin
        cnt_inserted <= cnt_inserted + 1'b1;
      end
      if (stage2_valid && stage2_late) begin
        cnt_late <= cnt_late + 1'b1;
      end
      if (stage2_valid && stage2_done_error) begin
        cnt_done_errors <= cnt_done_errors + 1'b1;
      end
      err_done <= (err_done && !err_clear) || (stage2_valid && stage2_done_error);
    end
  end

endmodule
