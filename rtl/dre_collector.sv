// Output collector

module dre_collector
  import dre_pkg::*;
#(
  localparam int TILE_BITS = 3
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // tile beats, credit based
  input  logic [TILES-1:0] col_valid,
  input  logic [TILES-1:0] col_first,
  input  logic [TILES-1:0] col_last,
  input  logic [TILES-1:0][OUT_BEAT_BITS-1:0] col_data,
  output logic [TILES-1:0] col_credit,

  // output stream
  output logic out_valid,
  output logic out_first,
  output logic out_last,
  output logic [OUT_BEAT_BITS-1:0] out_data,
  output logic [TILE_BITS-1:0] out_tile,
  input  logic out_ready
);

  localparam int ENTRY_BITS = OUT_BEAT_BITS + 2;
  localparam int FILL_BITS = 4;
  localparam int BEAT_BITS = ENTRY_BITS + TILE_BITS;

  logic [TILES-1:0] nonempty;
  logic [TILES-1:0][ENTRY_BITS-1:0] head;
  logic [TILES-1:0] grant;
  logic [TILES-1:0] pop;
  logic [TILE_BITS-1:0] grant_index;
  logic [ENTRY_BITS-1:0] grant_entry;
  logic [TILE_BITS-1:0] last_grant;
  logic merge_load;
  logic merge_valid;
  logic [BEAT_BITS-1:0] merge_beat;
  logic skid_valid;
  logic [BEAT_BITS-1:0] skid_beat;
  logic merge_fire;
  logic next_valid;
  logic [BEAT_BITS-1:0] next_beat;
  logic keep_valid;
  logic [BEAT_BITS-1:0] keep_beat;
  logic skid_keep;

  // Per tile: spine register, FIFO and credit return. No ready goes back to
  // the tile, the credits keep the FIFO from overflowing.
  for (genvar t = 0; t < TILES; t++) begin : g_lane
    logic beat_valid;
    logic [ENTRY_BITS-1:0] beat_entry;
    logic credit;
    logic [CREDITS-1:0] write_select;
    logic [CREDITS-1:0] read_select;
    logic [FILL_BITS-1:0] fill;
    logic [CREDITS-1:0][ENTRY_BITS-1:0] masked;
    logic [ENTRY_BITS-1:0] head_entry;

    // register the beats on the spine
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_valid <= 1'b0;
      end else begin
        beat_valid <= col_valid[t];
      end
    end

    always_ff @(posedge clk) begin
      beat_entry <= {col_last[t], col_first[t], col_data[t]};
    end

    // Clock each FIFO entry through its own gate. The entries are loaded
    // from one shared bus, so no flop needs a load-enable mux.
    for (genvar e = 0; e < CREDITS; e++) begin : g_entry
      logic entry_clk;
      logic [ENTRY_BITS-1:0] data;

      dre_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_valid & write_select[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= beat_entry;
      end

      assign masked[e] = data & {ENTRY_BITS{read_select[e]}};
    end

    // one-hot pointers and fill count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_select <= CREDITS'(1);
        read_select <= CREDITS'(1);
        fill <= '0;
      end else begin
        if (beat_valid) begin
          write_select <= {write_select[CREDITS-2:0], write_select[CREDITS-1]};
        end
        if (pop[t]) begin
          read_select <= {read_select[CREDITS-2:0], read_select[CREDITS-1]};
        end
        fill <= fill + FILL_BITS'(beat_valid) - FILL_BITS'(pop[t]);
      end
    end

    assign nonempty[t] = fill != '0;

    // read the head through an AND-OR tree
    always_comb begin
      head_entry = '0;
      for (int e = 0; e < CREDITS; e++) begin
        head_entry = head_entry | masked[e];
      end
    end

    assign head[t] = head_entry;

    // return a credit per popped beat
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit <= 1'b0;
      end else begin
        credit <= pop[t];
      end
    end

    assign col_credit[t] = credit;
  end

  // Round-robin grant, starting after the last granted tile
  always_comb begin
    logic [TILE_BITS-1:0] index;
    logic found;
    grant = '0;
    grant_index = last_grant;
    found = 1'b0;
    for (int k = 1; k <= TILES; k++) begin
      index = last_grant + TILE_BITS'(k);
      if (!found && nonempty[index]) begin
        grant[index] = 1'b1;
        grant_index = index;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    grant_entry = '0;
    for (int t = 0; t < TILES; t++) begin
      grant_entry = grant_entry | (head[t] & {ENTRY_BITS{grant[t]}});
    end
  end

  // Merge register, loaded while the skid buffer is empty
  assign merge_fire = merge_valid & !skid_valid;
  assign merge_load = !merge_valid | !skid_valid;
  assign pop = grant & {TILES{merge_load}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      last_grant <= TILE_BITS'(TILES - 1);
    end else if (merge_load) begin
      merge_valid <= |nonempty;
      if (|nonempty) begin
        last_grant <= grant_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_load) begin
      merge_beat <= {grant_index, grant_entry};
    end
  end

  // Output register with skid buffer. The next beat and the beat to keep are
  // formed from flops alone, so out_ready only selects between them at the
  // output and skid flops (the port leaves about 330 ps).
  assign next_valid = skid_valid | merge_fire;
  assign next_beat = skid_valid ? skid_beat : merge_beat;
  assign keep_valid = out_valid | next_valid;
  assign keep_beat = out_valid ? {out_tile, out_last, out_first, out_data} : next_beat;
  assign skid_keep = out_valid & next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= out_ready ? next_valid : keep_valid;
      skid_valid <= out_ready ? 1'b0 : skid_keep;
    end
  end

  // Reset the framing bits only. out_data is qualified by out_valid, and a
  // reset on it would put a gate behind the out_ready select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {out_tile, out_last, out_first} <= '0;
    end else begin
      {out_tile, out_last, out_first} <= out_ready ? next_beat[BEAT_BITS-1:OUT_BEAT_BITS] : keep_beat[BEAT_BITS-1:OUT_BEAT_BITS];
    end
  end

  always_ff @(posedge clk) begin
    out_data <= out_ready ? next_beat[OUT_BEAT_BITS-1:0] : keep_beat[OUT_BEAT_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_beat <= merge_beat;
    end
  end

endmodule
