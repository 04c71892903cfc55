// Hureaulite-DRE iteration tile

module dre_tile
  import dre_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [THRESH_BITS-1:0]        set_thresh,
  input  logic [STEP_SEL_BITS-1:0]      set_step,
  input  logic                          set_bypass,
  output logic                          load_ready,
  input  logic                          load_done,
  output logic                          bank0_ce,
  output logic                          bank0_we,
  output logic [BANK_ADDR_BITS-1:0]     bank0_addr,
  output logic [WORD_BITS-1:0]          bank0_wdata,
  input  logic [WORD_BITS-1:0]          bank0_rdata,
  output logic                          bank1_ce,
  output logic                          bank1_we,
  output logic [BANK_ADDR_BITS-1:0]     bank1_addr,
  output logic [WORD_BITS-1:0]          bank1_wdata,
  input  logic [WORD_BITS-1:0]          bank1_rdata,
  output logic                          col_valid,
  output logic                          col_first,
  output logic                          col_last,
  output logic [OUT_BEAT_BITS-1:0]      col_data,
  input  logic                          col_credit,
  input  logic                          scan_en,
  // The scan chains are stitched by the flow, so scan_in stays unread here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS_TILE-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS_TILE-1:0]   scan_out
);

  if (!dre_pkg::WIDTH_LEGAL) begin : g_bad_width
    $fatal(1, "BLOCK_WIDTH must be 48, 56 or 64");
  end

  logic                               reset_q;
  logic                               read_launch;
  logic                               read_bank;
  logic [BANK_ADDR_BITS-1:0]          read_address;
  logic                               write_launch;
  logic                               write_bank;
  logic [BANK_ADDR_BITS-1:0]          write_address;
  logic [3:0]                         piece_enable;
  logic [2*BANK_PIXEL_BITS-1:0]       piece_data;
  logic [WORD_BITS-1:0]               read_data;
  logic                               word_load;
  logic [3:0]                         word_pair_select;
  logic [2*BANK_PIXEL_BITS-1:0]       word_pair;
  logic                               rf_write_valid;
  logic [2:0]                         rf_write_slot;
  logic [WORDS_PER_ROW-1:0]           rf_write_group;
  logic [WORD_PIXELS*ITER_BITS-1:0]   rf_write_data;
  logic [WORDS_PER_ROW-1:0]           read_group_start;
  logic [2:0]                         center_slot;
  logic [2:0]                         up_slot;
  logic [2:0]                         down_slot;
  logic [4*ITER_BITS-1:0]             center_pixels;
  logic [2*ITER_BITS-1:0]             up_pixels;
  logic [2*ITER_BITS-1:0]             down_pixels;
  logic [THRESH_BITS-1:0]             threshold;
  logic [THRESH_BITS:0]               threshold_negative;
  logic [STEP_SEL_BITS-1:0]           step_select;
  logic                               bypass;
  logic [ITER_BITS-1:0]               result_a;
  logic [ITER_BITS-1:0]               result_b;
  logic [WEIGHT_BITS-1:0]             weight_a;
  logic [WEIGHT_BITS-1:0]             weight_b;
  logic                               result_valid;
  logic [3:0]                         result_pair;
  logic                               reserve;
  logic                               reserve_single;
  logic                               room_ok;

  assign scan_out = '0;

  // register the reset from the top's pipeline
  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  dre_tile_seq u_seq (
    .clk(clk),
    .reset(reset_q),
    .set_thresh(set_thresh),
    .set_step(set_step),
    .set_bypass(set_bypass),
    .load_done(load_done),
    .load_ready(load_ready),
    .read_launch(read_launch),
    .read_bank(read_bank),
    .read_address(read_address),
    .write_launch(write_launch),
    .write_bank(write_bank),
    .write_address(write_address),
    .piece_enable(piece_enable),
    .word_load(word_load),
    .word_pair_select(word_pair_select),
    .rf_write_valid(rf_write_valid),
    .rf_write_slot(rf_write_slot),
    .rf_write_group(rf_write_group),
    .read_group_start(read_group_start),
    .center_slot(center_slot),
    .up_slot(up_slot),
    .down_slot(down_slot),
    .threshold(threshold),
    .threshold_negative(threshold_negative),
    .step_select(step_select),
    .bypass(bypass),
    .result_valid(result_valid),
    .result_pair(result_pair),
    .reserve(reserve),
    .reserve_single(reserve_single),
    .room_ok(room_ok)
  );

  dre_bank_port u_bank_port (
    .clk(clk),
    .reset(reset_q),
    .read_launch(read_launch),
    .read_bank(read_bank),
    .read_address(read_address),
    .write_launch(write_launch),
    .write_bank(write_bank),
    .write_address(write_address),
    .piece_enable(piece_enable),
    .piece_data(piece_data),
    .read_data(read_data),
    .word_load(word_load),
    .word_pair_select(word_pair_select),
    .word_pair(word_pair),
    .bank0_ce(bank0_ce),
    .bank0_we(bank0_we),
    .bank0_addr(bank0_addr),
    .bank0_wdata(bank0_wdata),
    .bank0_rdata(bank0_rdata),
    .bank1_ce(bank1_ce),
    .bank1_we(bank1_we),
    .bank1_addr(bank1_addr),
    .bank1_wdata(bank1_wdata),
    .bank1_rdata(bank1_rdata)
  );

  // drop the weights from the window write data
  always_comb begin
    for (int i = 0; i < WORD_PIXELS; i++) begin
      rf_write_data[i*ITER_BITS +: ITER_BITS] = read_data[i*BANK_PIXEL_BITS +: ITER_BITS];
    end
  end

  dre_window_rf u_window (
    .clk(clk),
    .scan_en(scan_en),
    .write_valid(rf_write_valid),
    .write_slot(rf_write_slot),
    .write_group(rf_write_group),
    .write_data(rf_write_data),
    .read_group_start(read_group_start),
    .center_slot(center_slot),
    .up_slot(up_slot),
    .down_slot(down_slot),
    .center_pixels(center_pixels),
    .up_pixels(up_pixels),
    .down_pixels(down_pixels)
  );

  // pixel c
  dre_lane u_lane_a (
    .clk(clk),
    .left_pixel(center_pixels[0*ITER_BITS +: ITER_BITS]),
    .center_pixel(center_pixels[1*ITER_BITS +: ITER_BITS]),
    .right_pixel(center_pixels[2*ITER_BITS +: ITER_BITS]),
    .up_pixel(up_pixels[0*ITER_BITS +: ITER_BITS]),
    .down_pixel(down_pixels[0*ITER_BITS +: ITER_BITS]),
    .threshold(threshold),
    .threshold_negative(threshold_negative),
    .step_select(step_select),
    .bypass(bypass),
    .late_iterate(word_pair[0 +: ITER_BITS]),
    .late_weight(word_pair[ITER_BITS +: WEIGHT_BITS]),
    .result(result_a),
    .result_weight(weight_a)
  );

  // pixel c+1
  dre_lane u_lane_b (
    .clk(clk),
    .left_pixel(center_pixels[1*ITER_BITS +: ITER_BITS]),
    .center_pixel(center_pixels[2*ITER_BITS +: ITER_BITS]),
    .right_pixel(center_pixels[3*ITER_BITS +: ITER_BITS]),
    .up_pixel(up_pixels[1*ITER_BITS +: ITER_BITS]),
    .down_pixel(down_pixels[1*ITER_BITS +: ITER_BITS]),
    .threshold(threshold),
    .threshold_negative(threshold_negative),
    .step_select(step_select),
    .bypass(bypass),
    .late_iterate(word_pair[BANK_PIXEL_BITS +: ITER_BITS]),
    .late_weight(word_pair[BANK_PIXEL_BITS + ITER_BITS +: WEIGHT_BITS]),
    .result(result_b),
    .result_weight(weight_b)
  );

  assign piece_data = {weight_b, result_b, weight_a, result_a};

  dre_out_pack u_out_pack (
    .clk(clk),
    .reset(reset_q),
    .result_valid(result_valid),
    .result_pair(result_pair),
    .result_a(result_a),
    .result_b(result_b),
    .reserve(reserve),
    .reserve_single(reserve_single),
    .room_ok(room_ok),
    .col_credit(col_credit),
    .col_valid(col_valid),
    .col_first(col_first),
    .col_last(col_last),
    .col_data(col_data)
  );

endmodule
