// Input feeder

module dre_feeder
  import dre_pkg::*;
#(
  localparam int COLUMNS = TILES / 2,
  localparam int COUNT_BITS = BANK_ADDR_BITS + 1,
  localparam int TILE_BITS = 3
)
(
  input  logic clk,
  input  logic rst_n,

  // input stream
  input  logic in_valid,
  input  logic in_last,
  input  logic [IN_BEAT_BITS-1:0] in_data,
  output logic in_ready,

  // settings registers
  input  logic [THRESH_BITS-1:0] reg_thresh,
  input  logic [STEP_SEL_BITS-1:0] reg_step,
  input  logic reg_bypass,

  // load handshake, tile t sits in column t mod COLUMNS
  input  logic [TILES-1:0] load_ready,
  output logic [TILES-1:0] load_done,

  // bank 0 writes, one strobe per tile, address and data per column
  output logic [TILES-1:0] bank_ce,
  output logic [COLUMNS-1:0][BANK_ADDR_BITS-1:0] bank_addr,
  output logic [COLUMNS-1:0][WORD_BITS-1:0] bank_wdata,

  // block settings per column, valid with load_done
  output logic [COLUMNS-1:0][THRESH_BITS-1:0] set_thresh,
  output logic [COLUMNS-1:0][STEP_SEL_BITS-1:0] set_step,
  output logic [COLUMNS-1:0] set_bypass,

  // status
  output logic [TILES-1:0] ready_seen,
  output logic discarding,
  output logic drop_pulse
);

  localparam int HALF_BITS = WORD_BITS / 2;
  localparam int SET_BITS = THRESH_BITS + STEP_SEL_BITS + 1;
  localparam logic [COUNT_BITS-1:0] LAST_BEAT = COUNT_BITS'(BEATS_PER_BLOCK - 1);

  logic beat_offered;
  logic beat_last;
  logic [IN_BEAT_BITS-1:0] beat_data;
  logic ready_sampled;
  logic beat_valid;
  logic [SET_BITS-1:0] reg_settings;
  logic [SET_BITS-1:0] block_settings;

  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;
  logic [TILE_BITS-1:0] tile_q;
  logic [TILE_BITS-1:0] tile_next;
  logic [TILE_BITS-1:0] tile_after;
  logic discard_next;
  logic word_write;
  logic block_done;
  logic drop;
  logic first_beat;
  logic odd_beat;
  logic at_end;
  logic in_ready_next;
  logic [HALF_BITS-1:0] low_half;

  logic [TILES-1:0] word_hit;
  logic word_last;
  logic [BANK_ADDR_BITS-1:0] word_addr;
  logic [WORD_BITS-1:0] word_data;
  logic [SET_BITS-1:0] word_settings;

  // Widen four input pixels to bank pixels, iterate = luma x 4
  function automatic logic [HALF_BITS-1:0] widen(input logic [IN_BEAT_BITS-1:0] beat);
    logic [HALF_BITS-1:0] half;
    for (int i = 0; i < BEAT_PIXELS; i++) begin
      half[i*BANK_PIXEL_BITS +: BANK_PIXEL_BITS] = {beat[i*IN_PIXEL_BITS+LUMA_BITS +: WEIGHT_BITS],
                                                    beat[i*IN_PIXEL_BITS +: LUMA_BITS],
                                                    2'b00};
    end
    return half;
  endfunction

  // Register the input pins. in_valid, in_last and in_data enter flops without
  // logic, so a beat is taken from the registers with the ready of its cycle.
  always_ff @(posedge clk) begin
    beat_offered <= in_valid;
    beat_last <= in_last;
    beat_data <= in_data;
    reg_settings <= {reg_bypass, reg_step, reg_thresh};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_sampled <= 1'b0;
    end else begin
      ready_sampled <= in_ready;
    end
  end

  assign beat_valid = beat_offered & ready_sampled;

  // Count beats and handle malformed blocks
  assign odd_beat = count_q[0];

  always_comb begin
    count_next = count_q;
    tile_next = tile_q;
    discard_next = discarding;
    word_write = 1'b0;
    block_done = 1'b0;
    drop = 1'b0;
    first_beat = 1'b0;
    if (beat_valid) begin
      if (discarding) begin
        discard_next = !beat_last;
      end else begin
        first_beat = count_q == '0;
        word_write = odd_beat;
        if (count_q == LAST_BEAT) begin
          count_next = '0;
          if (beat_last) begin
            block_done = 1'b1;
            tile_next = tile_q + 1'b1;
          end else begin
            drop = 1'b1;
            discard_next = 1'b1;
          end
        end else if (beat_last) begin
          count_next = '0;
          drop = 1'b1;
        end else begin
          count_next = count_q + 1'b1;
        end
      end
    end
  end

  // A beat may still be taken at the coming edge, unseen when in_ready is
  // computed, and the block may end with it. Ready then also needs the next
  // tile. While in_ready is 0 no beat is taken at that edge.
  assign at_end = in_ready && !discard_next && (count_next == LAST_BEAT);
  assign tile_after = tile_next + 1'b1;
  assign in_ready_next = discard_next || (ready_seen[tile_next] && (!at_end || ready_seen[tile_after]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      tile_q <= '0;
      discarding <= 1'b0;
      in_ready <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      count_q <= count_next;
      tile_q <= tile_next;
      discarding <= discard_next;
      in_ready <= in_ready_next;
      drop_pulse <= drop;
    end
  end

  // Latch the settings at the first beat of a block
  always_ff @(posedge clk) begin
    if (first_beat) begin
      block_settings <= reg_settings;
    end
  end

  // Pack two beats into a word
  always_ff @(posedge clk) begin
    if (beat_valid && !discarding && !odd_beat) begin
      low_half <= widen(beat_data);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_hit <= '0;
    end else begin
      word_hit <= word_write ? TILES'(1) << tile_q : '0;
    end
  end

  always_ff @(posedge clk) begin
    word_last <= block_done;
    word_addr <= count_q[COUNT_BITS-1:1];
    word_data <= {widen(beat_data), low_half};
    if (block_done) begin
      word_settings <= block_settings;
    end
  end

  // Spine stages, one per tile column
  for (genvar c = 0; c < COLUMNS; c++) begin : g_spine
    logic [TILES-1:0] hit_in;
    logic last_in;
    logic [BANK_ADDR_BITS-1:0] addr_in;
    logic [WORD_BITS-1:0] data_in;
    logic [SET_BITS-1:0] settings_in;
    logic [TILES-1:0] hit;
    logic [BANK_ADDR_BITS-1:0] addr;
    logic [WORD_BITS-1:0] data;
    logic [SET_BITS-1:0] settings;

    if (c == 0) begin : g_head
      assign hit_in = word_hit;
      assign last_in = word_last;
      assign addr_in = word_addr;
      assign data_in = word_data;
      assign settings_in = word_settings;
    end else begin : g_chain
      assign hit_in = g_spine[c-1].hit;
      assign last_in = g_spine[c-1].g_forward.last;
      assign addr_in = g_spine[c-1].addr;
      assign data_in = g_spine[c-1].data;
      assign settings_in = g_spine[c-1].settings;
    end

    // Send load_done with the block's last word. The tile's first read then
    // reaches the SRAM two edges after that word is written.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit <= '0;
        load_done[c] <= 1'b0;
        load_done[c+COLUMNS] <= 1'b0;
      end else begin
        hit <= hit_in;
        load_done[c] <= hit_in[c] & last_in;
        load_done[c+COLUMNS] <= hit_in[c+COLUMNS] & last_in;
      end
    end

    // The settings stay on the column bus until the next block completes,
    // so they are stable in the cycle of load_done.
    always_ff @(posedge clk) begin
      addr <= addr_in;
      data <= data_in;
      if ((|hit_in) && last_in) begin
        settings <= settings_in;
      end
    end

    // forward the block end to the next column
    if (c < COLUMNS - 1) begin : g_forward
      logic last;

      always_ff @(posedge clk) begin
        last <= last_in;
      end
    end

    assign bank_ce[c] = hit[c];
    assign bank_ce[c+COLUMNS] = hit[c+COLUMNS];
    assign bank_addr[c] = addr;
    assign bank_wdata[c] = data;
    assign {set_bypass[c], set_step[c], set_thresh[c]} = settings;
  end

  // Return load_ready along the spine
  for (genvar c = 0; c < COLUMNS; c++) begin : g_ready
    logic [TILES-1:0] upstream;
    logic [TILES-1:0] ready;

    if (c == COLUMNS - 1) begin : g_end
      assign upstream = '0;
    end else begin : g_chain
      assign upstream = g_ready[c+1].ready;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready <= '0;
      end else begin
        for (int t = 0; t < TILES; t++) begin
          ready[t] <= (t % COLUMNS == c) ? load_ready[t] : upstream[t];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
    end else begin
      ready_seen <= g_ready[0].ready;
    end
  end

endmodule
