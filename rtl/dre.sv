// Hureaulite-DRE top level

module dre
  import dre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // input stream
  input  logic in_valid,
  input  logic in_last,
  input  logic [IN_BEAT_BITS-1:0] in_data,
  output logic in_ready,

  // output stream
  output logic out_valid,
  output logic out_first,
  output logic out_last,
  output logic [OUT_BEAT_BITS-1:0] out_data,
  output logic [2:0] out_tile,
  input  logic out_ready,

  // register port
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_wdata,
  output logic cfg_ack,
  output logic [CFG_DATA_BITS-1:0] cfg_rdata,

  // scan, stitched by the flow
  input  logic scan_en,
  input  logic [SCAN_CHAINS_TOP-1:0] scan_in,
  output logic [SCAN_CHAINS_TOP-1:0] scan_out
);

  localparam int COLUMNS = TILES / 2;
  localparam int BANKS = 2 * TILES;

  if (!dre_pkg::WIDTH_LEGAL) begin : g_bad_width
    $fatal(1, "BLOCK_WIDTH must be 48, 56 or 64");
  end

  logic rst_sync_n;
  logic rst_root_n;
  logic [TILES-1:0] rst_tile_n;
  logic [COLUMNS-1:0] rst_column_n;
  logic rst_feeder_n;
  logic rst_collector_n;
  logic rst_regs_n;
  logic cfg_rst_sync_n;

  logic [TILES-1:0] load_ready;
  logic [TILES-1:0] load_done;
  logic [COLUMNS-1:0][THRESH_BITS-1:0] set_thresh;
  logic [COLUMNS-1:0][STEP_SEL_BITS-1:0] set_step;
  logic [COLUMNS-1:0] set_bypass;
  logic [TILES-1:0] feed_ce;
  logic [COLUMNS-1:0][BANK_ADDR_BITS-1:0] feed_addr;
  logic [COLUMNS-1:0][WORD_BITS-1:0] feed_wdata;

  logic [BANKS-1:0] tile_ce;
  logic [BANKS-1:0] tile_we;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] tile_addr;
  logic [BANKS-1:0][WORD_BITS-1:0] tile_wdata;
  logic [BANKS-1:0] sram_ce;
  logic [BANKS-1:0] sram_we;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] sram_addr;
  logic [BANKS-1:0][WORD_BITS-1:0] sram_wdata;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_rdata;

  logic [TILES-1:0] col_valid;
  logic [TILES-1:0] col_first;
  logic [TILES-1:0] col_last;
  logic [TILES-1:0][OUT_BEAT_BITS-1:0] col_data;
  logic [TILES-1:0] col_credit;

  logic [THRESH_BITS-1:0] reg_thresh;
  logic [STEP_SEL_BITS-1:0] reg_step;
  logic reg_bypass;
  logic [TILES-1:0] status_ready;
  logic status_discarding;
  logic drop_pulse;
  logic [CFG_DATA_BITS-1:0] blocks;

  logic xreq;
  logic xack;
  logic hold_we;
  logic [CFG_ADDR_BITS-1:0] hold_addr;
  logic [CFG_DATA_BITS-1:0] hold_wdata;
  logic [CFG_DATA_BITS-1:0] hold_rdata;

  logic [TILES-1:0][SCAN_CHAINS_TILE-1:0] tile_scan_in;
  logic [TILES-1:0][SCAN_CHAINS_TILE-1:0] tile_scan_out;
  logic unused_scan;

  // Chain k runs from scan_in[k] through two chains of tile k/2 to
  // scan_out[k]. The flow stitches the top's own flops in ahead of
  // scan_out[k], and chain 16 holds only the cfg_clk flops.
  for (genvar chain = 0; chain < 2 * TILES; chain++) begin : g_chain
    localparam int TILE = chain / 2;
    localparam int FIRST = 2 * (chain % 2);
    assign tile_scan_in[TILE][FIRST] = scan_in[chain];
    assign tile_scan_in[TILE][FIRST + 1] = tile_scan_out[TILE][FIRST];
    assign scan_out[chain] = tile_scan_out[TILE][FIRST + 1];
  end
  assign scan_out[SCAN_CHAINS_TOP-1] = 1'b0;
  assign unused_scan = scan_in[SCAN_CHAINS_TOP-1];

  // synchronize both resets
  dre_reset_sync u_rst_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (rst_sync_n)
  );

  dre_reset_sync u_cfg_rst_sync (
    .clk         (cfg_clk),
    .rst_async_n (cfg_rst_n),
    .rst_sync_n  (cfg_rst_sync_n)
  );

  // Distribute the clk reset through a root and one flop per leaf, so every
  // unit leaves reset in the same cycle. The keep attribute stops synthesis
  // from merging the equal leaf flops back into one net.
  always_ff @(posedge clk) begin
    rst_root_n <= rst_sync_n;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_rst_tile
    logic leaf_n;

    (* keep *) always_ff @(posedge clk) begin
      leaf_n <= rst_root_n;
    end

    assign rst_tile_n[t] = leaf_n;
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_rst_column
    logic leaf_n;

    (* keep *) always_ff @(posedge clk) begin
      leaf_n <= rst_root_n;
    end

    assign rst_column_n[c] = leaf_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    rst_feeder_n <= rst_root_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    rst_collector_n <= rst_root_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    rst_regs_n <= rst_root_n;
  end

  // input feeder and word bus
  dre_feeder u_feeder (
    .clk          (clk),
    .rst_n        (rst_feeder_n),
    .in_valid     (in_valid),
    .in_last      (in_last),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .reg_thresh   (reg_thresh),
    .reg_step     (reg_step),
    .reg_bypass   (reg_bypass),
    .load_ready   (load_ready),
    .load_done    (load_done),
    .bank_ce      (feed_ce),
    .bank_addr    (feed_addr),
    .bank_wdata   (feed_wdata),
    .set_thresh   (set_thresh),
    .set_step     (set_step),
    .set_bypass   (set_bypass),
    .ready_seen   (status_ready),
    .discarding   (status_discarding),
    .drop_pulse   (drop_pulse)
  );

  // tile 0, column 0
  dre_tile u_tile_0 (
    .clk          (clk),
    .rst_n        (rst_tile_n[0]),
    .set_thresh   (set_thresh[0]),
    .set_step     (set_step[0]),
    .set_bypass   (set_bypass[0]),
    .load_ready   (load_ready[0]),
    .load_done    (load_done[0]),
    .bank0_ce     (tile_ce[0]),
    .bank0_we     (tile_we[0]),
    .bank0_addr   (tile_addr[0]),
    .bank0_wdata  (tile_wdata[0]),
    .bank0_rdata  (bank_rdata[0]),
    .bank1_ce     (tile_ce[1]),
    .bank1_we     (tile_we[1]),
    .bank1_addr   (tile_addr[1]),
    .bank1_wdata  (tile_wdata[1]),
    .bank1_rdata  (bank_rdata[1]),
    .col_valid    (col_valid[0]),
    .col_first    (col_first[0]),
    .col_last     (col_last[0]),
    .col_data     (col_data[0]),
    .col_credit   (col_credit[0]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[0]),
    .scan_out     (tile_scan_out[0])
  );

  // tile 0 bank 0
  dre_bank_front u_bank_0 (
    .clk         (clk),
    .rst_n       (rst_column_n[0]),
    .tile_ce     (tile_ce[0]),
    .tile_we     (tile_we[0]),
    .tile_addr   (tile_addr[0]),
    .tile_wdata  (tile_wdata[0]),
    .feed_ce     (feed_ce[0]),
    .feed_addr   (feed_addr[0]),
    .feed_wdata  (feed_wdata[0]),
    .sram_ce     (sram_ce[0]),
    .sram_we     (sram_we[0]),
    .sram_addr   (sram_addr[0]),
    .sram_wdata  (sram_wdata[0])
  );

  dre_sram_256x128 u_sram_0 (
    .clk    (clk),
    .ce     (sram_ce[0]),
    .we     (sram_we[0]),
    .addr   (sram_addr[0]),
    .wdata  (sram_wdata[0]),
    .rdata  (bank_rdata[0])
  );

  // tile 0 bank 1
  dre_bank_front u_bank_1 (
    .clk         (clk),
    .rst_n       (rst_column_n[0]),
    .tile_ce     (tile_ce[1]),
    .tile_we     (tile_we[1]),
    .tile_addr   (tile_addr[1]),
    .tile_wdata  (tile_wdata[1]),
    .feed_ce     (1'b0),
    .feed_addr   ('0),
    .feed_wdata  ('0),
    .sram_ce     (sram_ce[1]),
    .sram_we     (sram_we[1]),
    .sram_addr   (sram_addr[1]),
    .sram_wdata  (sram_wdata[1])
  );

  dre_sram_256x128 u_sram_1 (
    .clk    (clk),
    .ce     (sram_ce[1]),
    .we     (sram_we[1]),
    .addr   (sram_addr[1]),
    .wdata  (sram_wdata[1]),
    .rdata  (bank_rdata[1])
  );

  // tile 1, column 1
  dre_tile u_tile_1 (
    .clk          (clk),
    .rst_n        (rst_tile_n[1]),
    .set_thresh   (set_thresh[1]),
    .set_step     (set_step[1]),
    .set_bypass   (set_bypass[1]),
    .load_ready   (load_ready[1]),
    .load_done    (load_done[1]),
    .bank0_ce     (tile_ce[2]),
    .bank0_we     (tile_we[2]),
    .bank0_addr   (tile_addr[2]),
    .bank0_wdata  (tile_wdata[2]),
    .bank0_rdata  (bank_rdata[2]),
    .bank1_ce     (tile_ce[3]),
    .bank1_we     (tile_we[3]),
    .bank1_addr   (tile_addr[3]),
    .bank1_wdata  (tile_wdata[3]),
    .bank1_rdata  (bank_rdata[3]),
    .col_valid    (col_valid[1]),
    .col_first    (col_first[1]),
    .col_last     (col_last[1]),
    .col_data     (col_data[1]),
    .col_credit   (col_credit[1]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[1]),
    .scan_out     (tile_scan_out[1])
  );

  // tile 1 bank 0
  dre_bank_front u_bank_2 (
    .clk         (clk),
    .rst_n       (rst_column_n[1]),
    .tile_ce     (tile_ce[2]),
    .tile_we     (tile_we[2]),
    .tile_addr   (tile_addr[2]),
    .tile_wdata  (tile_wdata[2]),
    .feed_ce     (feed_ce[1]),
    .feed_addr   (feed_addr[1]),
    .feed_wdata  (feed_wdata[1]),
    .sram_ce     (sram_ce[2]),
    .sram_we     (sram_we[2]),
    .sram_addr   (sram_addr[2]),
    .sram_wdata  (sram_wdata[2])
  );

  dre_sram_256x128 u_sram_2 (
    .clk    (clk),
    .ce     (sram_ce[2]),
    .we     (sram_we[2]),
    .addr   (sram_addr[2]),
    .wdata  (sram_wdata[2]),
    .rdata  (bank_rdata[2])
  );

  // tile 1 bank 1
  dre_bank_front u_bank_3 (
    .clk         (clk),
    .rst_n       (rst_column_n[1]),
    .tile_ce     (tile_ce[3]),
    .tile_we     (tile_we[3]),
    .tile_addr   (tile_addr[3]),
    .tile_wdata  (tile_wdata[3]),
    .feed_ce     (1'b0),
    .feed_addr   ('0),
    .feed_wdata  ('0),
    .sram_ce     (sram_ce[3]),
    .sram_we     (sram_we[3]),
    .sram_addr   (sram_addr[3]),
    .sram_wdata  (sram_wdata[3])
  );

  dre_sram_256x128 u_sram_3 (
    .clk    (clk),
    .ce     (sram_ce[3]),
    .we     (sram_we[3]),
    .addr   (sram_addr[3]),
    .wdata  (sram_wdata[3]),
    .rdata  (bank_rdata[3])
  );

  // tile 2, column 2
  dre_tile u_tile_2 (
    .clk          (clk),
    .rst_n        (rst_tile_n[2]),
    .set_thresh   (set_thresh[2]),
    .set_step     (set_step[2]),
    .set_bypass   (set_bypass[2]),
    .load_ready   (load_ready[2]),
    .load_done    (load_done[2]),
    .bank0_ce     (tile_ce[4]),
    .bank0_we     (tile_we[4]),
    .bank0_addr   (tile_addr[4]),
    .bank0_wdata  (tile_wdata[4]),
    .bank0_rdata  (bank_rdata[4]),
    .bank1_ce     (tile_ce[5]),
    .bank1_we     (tile_we[5]),
    .bank1_addr   (tile_addr[5]),
    .bank1_wdata  (tile_wdata[5]),
    .bank1_rdata  (bank_rdata[5]),
    .col_valid    (col_valid[2]),
    .col_first    (col_first[2]),
    .col_last     (col_last[2]),
    .col_data     (col_data[2]),
    .col_credit   (col_credit[2]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[2]),
    .scan_out     (tile_scan_out[2])
  );

  // tile 2 bank 0
  dre_bank_front u_bank_4 (
    .clk         (clk),
    .rst_n       (rst_column_n[2]),
    .tile_ce     (tile_ce[4]),
    .tile_we     (tile_we[4]),
    .tile_addr   (tile_addr[4]),
    .tile_wdata  (tile_wdata[4]),
    .feed_ce     (feed_ce[2]),
    .feed_addr   (feed_addr[2]),
    .feed_wdata  (feed_wdata[2]),
    .sram_ce     (sram_ce[4]),
    .sram_we     (sram_we[4]),
    .sram_addr   (sram_addr[4]),
    .sram_wdata  (sram_wdata[4])
  );

  dre_sram_256x128 u_sram_4 (
    .clk    (clk),
    .ce     (sram_ce[4]),
    .we     (sram_we[4]),
    .addr   (sram_addr[4]),
    .wdata  (sram_wdata[4]),
    .rdata  (bank_rdata[4])
  );

  // tile 2 bank 1
  dre_bank_front u_bank_5 (
    .clk         (clk),
    .rst_n       (rst_column_n[2]),
    .tile_ce     (tile_ce[5]),
    .tile_we     (tile_we[5]),
    .tile_addr   (tile_addr[5]),
    .tile_wdata  (tile_wdata[5]),
    .feed_ce     (1'b0),
    .feed_addr   ('0),
    .feed_wdata  ('0),
    .sram_ce     (sram_ce[5]),
    .sram_we     (sram_we[5]),
    .sram_addr   (sram_addr[5]),
    .sram_wdata  (sram_wdata[5])
  );

  dre_sram_256x128 u_sram_5 (
    .clk    (clk),
    .ce     (sram_ce[5]),
    .we     (sram_we[5]),
    .addr   (sram_addr[5]),
    .wdata  (sram_wdata[5]),
    .rdata  (bank_rdata[5])
  );

  // tile 3, column 3
  dre_tile u_tile_3 (
    .clk          (clk),
    .rst_n        (rst_tile_n[3]),
    .set_thresh   (set_thresh[3]),
    .set_step     (set_step[3]),
    .set_bypass   (set_bypass[3]),
    .load_ready   (load_ready[3]),
    .load_done    (load_done[3]),
    .bank0_ce     (tile_ce[6]),
    .bank0_we     (tile_we[6]),
    .bank0_addr   (tile_addr[6]),
    .bank0_wdata  (tile_wdata[6]),
    .bank0_rdata  (bank_rdata[6]),
    .bank1_ce     (tile_ce[7]),
    .bank1_we     (tile_we[7]),
    .bank1_addr   (tile_addr[7]),
    .bank1_wdata  (tile_wdata[7]),
    .bank1_rdata  (bank_rdata[7]),
    .col_valid    (col_valid[3]),
    .col_first    (col_first[3]),
    .col_last     (col_last[3]),
    .col_data     (col_data[3]),
    .col_credit   (col_credit[3]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[3]),
    .scan_out     (tile_scan_out[3])
  );

  // tile 3 bank 0
  dre_bank_front u_bank_6 (
    .clk         (clk),
    .rst_n       (rst_column_n[3]),
    .tile_ce     (tile_ce[6]),
    .tile_we     (tile_we[6]),
    .tile_addr   (tile_addr[6]),
    .tile_wdata  (tile_wdata[6]),
    .feed_ce     (feed_ce[3]),
    .feed_addr   (feed_addr[3]),
    .feed_wdata  (feed_wdata[3]),
    .sram_ce     (sram_ce[6]),
    .sram_we     (sram_we[6]),
    .sram_addr   (sram_addr[6]),
    .sram_wdata  (sram_wdata[6])
  );

  dre_sram_256x128 u_sram_6 (
    .clk    (clk),
    .ce     (sram_ce[6]),
    .we     (sram_we[6]),
    .addr   (sram_addr[6]),
    .wdata  (sram_wdata[6]),
    .rdata  (bank_rdata[6])
  );

  // tile 3 bank 1
  dre_bank_front u_bank_7 (
    .clk         (clk),
    .rst_n       (rst_column_n[3]),
    .tile_ce     (tile_ce[7]),
    .tile_we     (tile_we[7]),
    .tile_addr   (tile_addr[7]),
    .tile_wdata  (tile_wdata[7]),
    .feed_ce     (1'b0),
    .feed_addr   ('0),
    .feed_wdata  ('0),
    .sram_ce     (sram_ce[7]),
    .sram_we     (sram_we[7]),
    .sram_addr   (sram_addr[7]),
    .sram_wdata  (sram_wdata[7])
  );

  dre_sram_256x128 u_sram_7 (
    .clk    (clk),
    .ce     (sram_ce[7]),
    .we     (sram_we[7]),
    .addr   (sram_addr[7]),
    .wdata  (sram_wdata[7]),
    .rdata  (bank_rdata[7])
  );

  // tile 4, column 0
  dre_tile u_tile_4 (
    .clk          (clk),
    .rst_n        (rst_tile_n[4]),
    .set_thresh   (set_thresh[0]),
    .set_step     (set_step[0]),
    .set_bypass   (set_bypass[0]),
    .load_ready   (load_ready[4]),
    .load_done    (load_done[4]),
    .bank0_ce     (tile_ce[8]),
    .bank0_we     (tile_we[8]),
    .bank0_addr   (tile_addr[8]),
    .bank0_wdata  (tile_wdata[8]),
    .bank0_rdata  (bank_rdata[8]),
    .bank1_ce     (tile_ce[9]),
    .bank1_we     (tile_we[9]),
    .bank1_addr   (tile_addr[9]),
    .bank1_wdata  (tile_wdata[9]),
    .bank1_rdata  (bank_rdata[9]),
    .col_valid    (col_valid[4]),
    .col_first    (col_first[4]),
    .col_last     (col_last[4]),
    .col_data     (col_data[4]),
    .col_credit   (col_credit[4]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[4]),
    .scan_out     (tile_scan_out[4])
  );

  // tile 4 bank 0
  dre_bank_front u_bank_8 (
    .clk         (clk),
    .rst_n       (rst_column_n[0]),
    .tile_ce     (tile_ce[8]),
    .tile_we     (tile_we[8]),
    .tile_addr   (tile_addr[8]),
    .tile_wdata  (tile_wdata[8]),
    .feed_ce     (feed_ce[4]),
    .feed_addr   (feed_addr[0]),
    .feed_wdata  (feed_wdata[0]),
    .sram_ce     (sram_ce[8]),
    .sram_we     (sram_we[8]),
    .sram_addr   (sram_addr[8]),
    .sram_wdata  (sram_wdata[8])
  );

  dre_sram_256x128 u_sram_8 (
    .clk    (clk),
    .ce     (sram_ce[8]),
    .we     (sram_we[8]),
    .addr   (sram_addr[8]),
    .wdata  (sram_wdata[8]),
    .rdata  (bank_rdata[8])
  );

  // tile 4 bank 1
  dre_bank_front u_bank_9 (
    .clk         (clk),
    .rst_n       (rst_column_n[0]),
    .tile_ce     (tile_ce[9]),
    .tile_we     (tile_we[9]),
    .tile_addr   (tile_addr[9]),
    .tile_wdata  (tile_wdata[9]),
    .feed_ce     (1'b0),
    .feed_addr   ('0),
    .feed_wdata  ('0),
    .sram_ce     (sram_ce[9]),
    .sram_we     (sram_we[9]),
    .sram_addr   (sram_addr[9]),
    .sram_wdata  (sram_wdata[9])
  );

  dre_sram_256x128 u_sram_9 (
    .clk    (clk),
    .ce     (sram_ce[9]),
    .we     (sram_we[9]),
    .addr   (sram_addr[9]),
    .wdata  (sram_wdata[9]),
    .rdata  (bank_rdata[9])
  );

  // tile 5, column 1
  dre_tile u_tile_5 (
    .clk          (clk),
    .rst_n        (rst_tile_n[5]),
    .set_thresh   (set_thresh[1]),
    .set_step     (set_step[1]),
    .set_bypass   (set_bypass[1]),
    .load_ready   (load_ready[5]),
    .load_done    (load_done[5]),
    .bank0_ce     (tile_ce[10]),
    .bank0_we     (tile_we[10]),
    .bank0_addr   (tile_addr[10]),
    .bank0_wdata  (tile_wdata[10]),
    .bank0_rdata  (bank_rdata[10]),
    .bank1_ce     (tile_ce[11]),
    .bank1_we     (tile_we[11]),
    .bank1_addr   (tile_addr[11]),
    .bank1_wdata  (tile_wdata[11]),
    .bank1_rdata  (bank_rdata[11]),
    .col_valid    (col_valid[5]),
    .col_first    (col_first[5]),
    .col_last     (col_last[5]),
    .col_data     (col_data[5]),
    .col_credit   (col_credit[5]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[5]),
    .scan_out     (tile_scan_out[5])
  );

  // tile 5 bank 0
  dre_bank_front u_bank_10 (
    .clk         (clk),
    .rst_n       (rst_column_n[1]),
    .tile_ce     (tile_ce[10]),
    .tile_we     (tile_we[10]),
    .tile_addr   (tile_addr[10]),
    .tile_wdata  (tile_wdata[10]),
    .feed_ce     (feed_ce[5]),
    .feed_addr   (feed_addr[1]),
    .feed_wdata  (feed_wdata[1]),
    .sram_ce     (sram_ce[10]),
    .sram_we     (sram_we[10]),
    .sram_addr   (sram_addr[10]),
    .sram_wdata  (sram_wdata[10])
  );

  dre_sram_256x128 u_sram_10 (
    .clk    (clk),
    .ce     (sram_ce[10]),
    .we     (sram_we[10]),
    .addr   (sram_addr[10]),
    .wdata  (sram_wdata[10]),
    .rdata  (bank_rdata[10])
  );

  // tile 5 bank 1
  dre_bank_front u_bank_11 (
    .clk         (clk),
    .rst_n       (rst_column_n[1]),
    .tile_ce     (tile_ce[11]),
    .tile_we     (tile_we[11]),
    .tile_addr   (tile_addr[11]),
    .tile_wdata  (tile_wdata[11]),
    .feed_ce     (1'b0),
    .feed_addr   ('0),
    .feed_wdata  ('0),
    .sram_ce     (sram_ce[11]),
    .sram_we     (sram_we[11]),
    .sram_addr   (sram_addr[11]),
    .sram_wdata  (sram_wdata[11])
  );

  dre_sram_256x128 u_sram_11 (
    .clk    (clk),
    .ce     (sram_ce[11]),
    .we     (sram_we[11]),
    .addr   (sram_addr[11]),
    .wdata  (sram_wdata[11]),
    .rdata  (bank_rdata[11])
  );

  // tile 6, column 2
  dre_tile u_tile_6 (
    .clk          (clk),
    .rst_n        (rst_tile_n[6]),
    .set_thresh   (set_thresh[2]),
    .set_step     (set_step[2]),
    .set_bypass   (set_bypass[2]),
    .load_ready   (load_ready[6]),
    .load_done    (load_done[6]),
    .bank0_ce     (tile_ce[12]),
    .bank0_we     (tile_we[12]),
    .bank0_addr   (tile_addr[12]),
    .bank0_wdata  (tile_wdata[12]),
    .bank0_rdata  (bank_rdata[12]),
    .bank1_ce     (tile_ce[13]),
    .bank1_we     (tile_we[13]),
    .bank1_addr   (tile_addr[13]),
    .bank1_wdata  (tile_wdata[13]),
    .bank1_rdata  (bank_rdata[13]),
    .col_valid    (col_valid[6]),
    .col_first    (col_first[6]),
    .col_last     (col_last[6]),
    .col_data     (col_data[6]),
    .col_credit   (col_credit[6]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[6]),
    .scan_out     (tile_scan_out[6])
  );

  // tile 6 bank 0
  dre_bank_front u_bank_12 (
    .clk         (clk),
    .rst_n       (rst_column_n[2]),
    .tile_ce     (tile_ce[12]),
    .tile_we     (tile_we[12]),
    .tile_addr   (tile_addr[12]),
    .tile_wdata  (tile_wdata[12]),
    .feed_ce     (feed_ce[6]),
    .feed_addr   (feed_addr[2]),
    .feed_wdata  (feed_wdata[2]),
    .sram_ce     (sram_ce[12]),
    .sram_we     (sram_we[12]),
    .sram_addr   (sram_addr[12]),
    .sram_wdata  (sram_wdata[12])
  );

  dre_sram_256x128 u_sram_12 (
    .clk    (clk),
    .ce     (sram_ce[12]),
    .we     (sram_we[12]),
    .addr   (sram_addr[12]),
    .wdata  (sram_wdata[12]),
    .rdata  (bank_rdata[12])
  );

  // tile 6 bank 1
  dre_bank_front u_bank_13 (
    .clk         (clk),
    .rst_n       (rst_column_n[2]),
    .tile_ce     (tile_ce[13]),
    .tile_we     (tile_we[13]),
    .tile_addr   (tile_addr[13]),
    .tile_wdata  (tile_wdata[13]),
    .feed_ce     (1'b0),
    .feed_addr   ('0),
    .feed_wdata  ('0),
    .sram_ce     (sram_ce[13]),
    .sram_we     (sram_we[13]),
    .sram_addr   (sram_addr[13]),
    .sram_wdata  (sram_wdata[13])
  );

  dre_sram_256x128 u_sram_13 (
    .clk    (clk),
    .ce     (sram_ce[13]),
    .we     (sram_we[13]),
    .addr   (sram_addr[13]),
    .wdata  (sram_wdata[13]),
    .rdata  (bank_rdata[13])
  );

  // tile 7, column 3
  dre_tile u_tile_7 (
    .clk          (clk),
    .rst_n        (rst_tile_n[7]),
    .set_thresh   (set_thresh[3]),
    .set_step     (set_step[3]),
    .set_bypass   (set_bypass[3]),
    .load_ready   (load_ready[7]),
    .load_done    (load_done[7]),
    .bank0_ce     (tile_ce[14]),
    .bank0_we     (tile_we[14]),
    .bank0_addr   (tile_addr[14]),
    .bank0_wdata  (tile_wdata[14]),
    .bank0_rdata  (bank_rdata[14]),
    .bank1_ce     (tile_ce[15]),
    .bank1_we     (tile_we[15]),
    .bank1_addr   (tile_addr[15]),
    .bank1_wdata  (tile_wdata[15]),
    .bank1_rdata  (bank_rdata[15]),
    .col_valid    (col_valid[7]),
    .col_first    (col_first[7]),
    .col_last     (col_last[7]),
    .col_data     (col_data[7]),
    .col_credit   (col_credit[7]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[7]),
    .scan_out     (tile_scan_out[7])
  );

  // tile 7 bank 0
  dre_bank_front u_bank_14 (
    .clk         (clk),
    .rst_n       (rst_column_n[3]),
    .tile_ce     (tile_ce[14]),
    .tile_we     (tile_we[14]),
    .tile_addr   (tile_addr[14]),
    .tile_wdata  (tile_wdata[14]),
    .feed_ce     (feed_ce[7]),
    .feed_addr   (feed_addr[3]),
    .feed_wdata  (feed_wdata[3]),
    .sram_ce     (sram_ce[14]),
    .sram_we     (sram_we[14]),
    .sram_addr   (sram_addr[14]),
    .sram_wdata  (sram_wdata[14])
  );

  dre_sram_256x128 u_sram_14 (
    .clk    (clk),
    .ce     (sram_ce[14]),
    .we     (sram_we[14]),
    .addr   (sram_addr[14]),
    .wdata  (sram_wdata[14]),
    .rdata  (bank_rdata[14])
  );

  // tile 7 bank 1
  dre_bank_front u_bank_15 (
    .clk         (clk),
    .rst_n       (rst_column_n[3]),
    .tile_ce     (tile_ce[15]),
    .tile_we     (tile_we[15]),
    .tile_addr   (tile_addr[15]),
    .tile_wdata  (tile_wdata[15]),
    .feed_ce     (1'b0),
    .feed_addr   ('0),
    .feed_wdata  ('0),
    .sram_ce     (sram_ce[15]),
    .sram_we     (sram_we[15]),
    .sram_addr   (sram_addr[15]),
    .sram_wdata  (sram_wdata[15])
  );

  dre_sram_256x128 u_sram_15 (
    .clk    (clk),
    .ce     (sram_ce[15]),
    .we     (sram_we[15]),
    .addr   (sram_addr[15]),
    .wdata  (sram_wdata[15]),
    .rdata  (bank_rdata[15])
  );

  // output collector
  dre_collector u_collector (
    .clk         (clk),
    .rst_n       (rst_collector_n),
    .scan_en     (scan_en),
    .col_valid   (col_valid),
    .col_first   (col_first),
    .col_last    (col_last),
    .col_data    (col_data),
    .col_credit  (col_credit),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_data    (out_data),
    .out_tile    (out_tile),
    .out_ready   (out_ready)
  );

  // blocks delivered on out_*
  dre_block_count u_block_count (
    .clk        (clk),
    .rst_n      (rst_regs_n),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_last   (out_last),
    .blocks     (blocks)
  );

  // register port and its crossing
  dre_cfg_port u_cfg_port (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_sync_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .xreq        (xreq),
    .hold_we     (hold_we),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .xack        (xack),
    .hold_rdata  (hold_rdata)
  );

  dre_cfg_regs u_cfg_regs (
    .clk                (clk),
    .rst_n              (rst_regs_n),
    .xreq               (xreq),
    .hold_we            (hold_we),
    .hold_addr          (hold_addr),
    .hold_wdata         (hold_wdata),
    .xack               (xack),
    .hold_rdata         (hold_rdata),
    .thresh             (reg_thresh),
    .step               (reg_step),
    .bypass             (reg_bypass),
    .status_ready       (status_ready),
    .status_discarding  (status_discarding),
    .drop_pulse         (drop_pulse),
    .blocks             (blocks)
  );

endmodule
