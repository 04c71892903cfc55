// Three-row window register file

module dre_window_rf
  import dre_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                write_valid,
  input  logic [2:0]                          write_slot,
  input  logic [WORDS_PER_ROW-1:0]            write_group,
  input  logic [WORD_PIXELS*ITER_BITS-1:0]    write_data,
  input  logic [WORDS_PER_ROW-1:0]            read_group_start,
  input  logic [2:0]                          center_slot,
  input  logic [2:0]                          up_slot,
  input  logic [2:0]                          down_slot,
  output logic [4*ITER_BITS-1:0]              center_pixels,
  output logic [2*ITER_BITS-1:0]              up_pixels,
  output logic [2*ITER_BITS-1:0]              down_pixels
);

  localparam int PAIRS = BLOCK_WIDTH / 2;
  localparam int GROUP_BITS = WORD_PIXELS * ITER_BITS;

  logic [ITER_BITS-1:0]             slot_pixels [3][BLOCK_WIDTH];
  logic [PAIRS-1:0]                 pair_select_core [3];
  logic [PAIRS-1:0]                 pair_select_side [3];
  logic [ITER_BITS-1:0]             slot_read [3][4];
  logic [2:0]                       center_role_q [4];
  logic [2:0]                       up_role_q [2];
  logic [2:0]                       down_role_q [2];
  logic [4*ITER_BITS-1:0]           center_next;
  logic [2*ITER_BITS-1:0]           up_next;
  logic [2*ITER_BITS-1:0]           down_next;

  // store each 8-pixel group of each slot behind its own clock gate
  for (genvar s = 0; s < 3; s++) begin : g_slot
    for (genvar g = 0; g < WORDS_PER_ROW; g++) begin : g_group
      logic                  gated_clk;
      logic [GROUP_BITS-1:0] group_q;

      dre_clock_gate u_gate (
        .clk(clk),
        .enable(write_valid & write_slot[s] & write_group[g]),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        group_q <= write_data;
      end

      for (genvar i = 0; i < WORD_PIXELS; i++) begin : g_pixel
        assign slot_pixels[s][g*WORD_PIXELS + i] = group_q[i*ITER_BITS +: ITER_BITS];
      end
    end
  end

  // step the one-hot pair selects, two copies per slot
  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (p % 4 == 0) begin
          pair_select_core[s][p] <= read_group_start[p / 4];
          pair_select_side[s][p] <= read_group_start[p / 4];
        end else begin
          pair_select_core[s][p] <= pair_select_core[s][p-1];
          pair_select_side[s][p] <= pair_select_side[s][p-1];
        end
      end
    end
  end

  // read columns c-1 .. c+2 of every slot
  // A read past the block edge returns the edge pixel itself, so the lane
  // sees a zero difference there and needs no edge flag.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < 4; k++) begin
        slot_read[s][k] = '0;
      end
      for (int p = 0; p < PAIRS; p++) begin
        slot_read[s][0] |= {ITER_BITS{pair_select_side[s][p]}}
          & slot_pixels[s][(p == 0) ? 0 : 2*p - 1];
        slot_read[s][1] |= {ITER_BITS{pair_select_core[s][p]}} & slot_pixels[s][2*p];
        slot_read[s][2] |= {ITER_BITS{pair_select_core[s][p]}} & slot_pixels[s][2*p + 1];
        slot_read[s][3] |= {ITER_BITS{pair_select_side[s][p]}}
          & slot_pixels[s][(p == PAIRS - 1) ? BLOCK_WIDTH - 1 : 2*p + 2];
      end
    end
  end

  // register the slot roles, one copy per output pixel
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      center_role_q[i] <= center_slot;
    end
    for (int i = 0; i < 2; i++) begin
      up_role_q[i] <= up_slot;
      down_role_q[i] <= down_slot;
    end
  end

  // steer the slots to the three ports
  always_comb begin
    center_next = '0;
    up_next = '0;
    down_next = '0;
    for (int s = 0; s < 3; s++) begin
      for (int i = 0; i < 4; i++) begin
        center_next[i*ITER_BITS +: ITER_BITS] |= {ITER_BITS{center_role_q[i][s]}} & slot_read[s][i];
      end
      for (int i = 0; i < 2; i++) begin
        up_next[i*ITER_BITS +: ITER_BITS] |= {ITER_BITS{up_role_q[i][s]}} & slot_read[s][i + 1];
        down_next[i*ITER_BITS +: ITER_BITS] |= {ITER_BITS{down_role_q[i][s]}} & slot_read[s][i + 1];
      end
    end
  end

  // capture at the lane edge
  always_ff @(posedge clk) begin
    center_pixels <= center_next;
    up_pixels <= up_next;
    down_pixels <= down_next;
  end

endmodule
