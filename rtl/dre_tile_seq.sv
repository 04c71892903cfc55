// Tile sequencer

module dre_tile_seq
  import dre_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic [THRESH_BITS-1:0]        set_thresh,
  input  logic [STEP_SEL_BITS-1:0]      set_step,
  input  logic                          set_bypass,
  input  logic                          load_done,
  output logic                          load_ready,
  output logic                          read_launch,
  output logic                          read_bank,
  output logic [BANK_ADDR_BITS-1:0]     read_address,
  output logic                          write_launch,
  output logic                          write_bank,
  output logic [BANK_ADDR_BITS-1:0]     write_address,
  output logic [3:0]                    piece_enable,
  output logic                          word_load,
  output logic [3:0]                    word_pair_select,
  output logic                          rf_write_valid,
  output logic [2:0]                    rf_write_slot,
  output logic [WORDS_PER_ROW-1:0]      rf_write_group,
  output logic [WORDS_PER_ROW-1:0]      read_group_start,
  output logic [2:0]                    center_slot,
  output logic [2:0]                    up_slot,
  output logic [2:0]                    down_slot,
  output logic [THRESH_BITS-1:0]        threshold,
  output logic [THRESH_BITS:0]          threshold_negative,
  output logic [STEP_SEL_BITS-1:0]      step_select,
  output logic                          bypass,
  output logic                          result_valid,
  output logic [3:0]                    result_pair,
  output logic                          reserve,
  output logic                          reserve_single,
  input  logic                          room_ok
);

  localparam int LANE_DEPTH = 8;
  localparam int BANK_DELAY = 4;
  localparam int DRAIN_CYCLES = 12;
  localparam int PRELOAD_WORDS = 3 * WORDS_PER_ROW;
  localparam int ROW_BITS = 5;

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    PRELOAD,
    SETTLE,
    RUN,
    DRAIN
  } state_t;

  state_t                       state_q;
  logic [3:0]                   phase_q;
  logic [1:0]                   iteration_q;
  logic                         out_mode;
  logic [BANK_ADDR_BITS-1:0]    base_q;
  logic [BANK_ADDR_BITS-1:0]    ahead_address_q;
  logic [BANK_ADDR_BITS-1:0]    reread_address_q;
  logic [BANK_ADDR_BITS-1:0]    write_address_q;
  logic [ROW_BITS-1:0]          preload_count_q;
  logic [1:0]                   settle_count_q;
  logic [3:0]                   drain_count_q;
  logic [ROW_BITS-1:0]          rows_left_q;
  logic [WORDS_PER_ROW-1:0]     group_q;
  logic [2:0]                   row_slot_q;
  logic                         decide;
  logic                         last_group;
  logic                         decided_q;
  logic                         decided_ahead_q;
  logic                         issue_q;
  logic                         issue_ahead_q;
  logic                         ahead_launch;
  logic                         reread_launch;
  logic [BANK_DELAY-1:0]        ahead_line_q;
  logic [BANK_DELAY-1:0]        reread_line_q;
  logic [LANE_DEPTH:1]          lane_valid_q;
  logic                         read_bank_q;
  logic                         load_done_q;
  logic [THRESH_BITS-1:0]       set_thresh_q;
  logic [STEP_SEL_BITS-1:0]     set_step_q;
  logic                         set_bypass_q;
  logic                         pending_q;
  logic [THRESH_BITS-1:0]       pending_thresh_q;
  logic [STEP_SEL_BITS-1:0]     pending_step_q;
  logic                         pending_bypass_q;

  // sample the load inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      load_done_q <= 1'b0;
    end else begin
      load_done_q <= load_done;
    end
  end

  always_ff @(posedge clk) begin
    set_thresh_q <= set_thresh;
    set_step_q <= set_step;
    set_bypass_q <= set_bypass;
  end

  // store the settings with the pending block
  always_ff @(posedge clk) begin
    if (load_done_q) begin
      pending_thresh_q <= set_thresh_q;
      pending_step_q <= set_step_q;
      pending_bypass_q <= set_bypass_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
    end else if (load_done_q) begin
      pending_q <= 1'b1;
    end else if (state_q == IDLE) begin
      pending_q <= 1'b0;
    end
  end

  // apply them for the whole block
  always_ff @(posedge clk) begin
    if (state_q == IDLE && pending_q) begin
      threshold <= pending_thresh_q;
      threshold_negative <= -{1'b0, pending_thresh_q};
      step_select <= pending_step_q;
      bypass <= pending_bypass_q;
    end
  end

  // hand bank 0 to the feeder from the start of iteration 4, or when idle
  always_ff @(posedge clk) begin
    if (reset) begin
      load_ready <= 1'b0;
    end else if (load_done_q) begin
      load_ready <= 1'b0;
    end else if (state_q == INIT && iteration_q == 2'd3) begin
      load_ready <= 1'b1;
    end else if (state_q == IDLE && !pending_q) begin
      load_ready <= 1'b1;
    end
  end

  // count the pixel pair phase
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= 4'b0001;
    end else begin
      phase_q <= {phase_q[2:0], phase_q[3]};
    end
  end

  // issue one column group every four cycles
  assign out_mode = (iteration_q == 2'd3);
  assign decide = (state_q == RUN) && phase_q[2] && (!out_mode || room_ok);
  assign last_group = (rows_left_q == ROW_BITS'(1)) && group_q[WORDS_PER_ROW-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      iteration_q <= 2'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (pending_q) begin
            state_q <= INIT;
            iteration_q <= 2'd0;
          end
        end
        INIT: begin
          state_q <= PRELOAD;
        end
        PRELOAD: begin
          if (preload_count_q == ROW_BITS'(1)) begin
            state_q <= SETTLE;
          end
        end
        SETTLE: begin
          if (settle_count_q == 2'd0) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          if (decide && last_group) begin
            state_q <= DRAIN;
          end
        end
        default: begin
          if (drain_count_q == 4'd0) begin
            if (iteration_q == 2'd3) begin
              state_q <= IDLE;
            end else begin
              state_q <= INIT;
              iteration_q <= iteration_q + 1'b1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state_q)
      INIT: begin
        preload_count_q <= ROW_BITS'(PRELOAD_WORDS);
      end
      PRELOAD: begin
        preload_count_q <= preload_count_q - 1'b1;
        settle_count_q <= 2'd3;
      end
      SETTLE: begin
        settle_count_q <= settle_count_q - 1'b1;
      end
      RUN: begin
        drain_count_q <= 4'(DRAIN_CYCLES);
      end
      DRAIN: begin
        drain_count_q <= drain_count_q - 1'b1;
      end
      default: begin
      end
    endcase
  end

  // set up the rows, slots and addresses of each iteration
  // Iteration k computes rows k .. 31-k and reads rows k-1 .. 32-k, and row r
  // lives in window slot r mod 3.
  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      base_q <= '0;
    end else if (state_q == INIT) begin
      base_q <= base_q + BANK_ADDR_BITS'(WORDS_PER_ROW);
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == INIT) begin
      read_bank_q <= iteration_q[0];
      rows_left_q <= ROW_BITS'(30) - ROW_BITS'({iteration_q, 1'b0});
      group_q <= WORDS_PER_ROW'(1);
      case (iteration_q)
        2'd0: row_slot_q <= 3'b010;
        2'd1: row_slot_q <= 3'b100;
        2'd2: row_slot_q <= 3'b001;
        default: row_slot_q <= 3'b010;
      endcase
    end else if (decide) begin
      group_q <= {group_q[WORDS_PER_ROW-2:0], group_q[WORDS_PER_ROW-1]};
      if (group_q[WORDS_PER_ROW-1]) begin
        rows_left_q <= rows_left_q - 1'b1;
        row_slot_q <= {row_slot_q[1:0], row_slot_q[2]};
      end
    end
  end

  // point the window read at the decided group
  always_ff @(posedge clk) begin
    if (reset) begin
      read_group_start <= '0;
      decided_q <= 1'b0;
    end else begin
      read_group_start <= decide ? group_q : '0;
      decided_q <= decide;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      center_slot <= row_slot_q;
      up_slot <= {row_slot_q[0], row_slot_q[2:1]};
      down_slot <= {row_slot_q[1:0], row_slot_q[2]};
      decided_ahead_q <= (rows_left_q != ROW_BITS'(1));
    end
  end

  assign reserve = decide && out_mode;
  assign reserve_single = group_q[0] | group_q[WORDS_PER_ROW-1];

  // mark the four read cycles of an issued group
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_q <= 1'b0;
    end else if (phase_q[3]) begin
      issue_q <= decided_q;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q[3]) begin
      issue_ahead_q <= decided_ahead_q;
    end
  end

  // read ahead row r+2 and read row r again for its weights
  // The read-ahead of group g lands two cycles after the last window read of
  // group g in row r-1, which shares the slot, so no read waits for a write.
  assign ahead_launch = (state_q == PRELOAD) || (issue_q && issue_ahead_q && phase_q[1]);
  assign reread_launch = issue_q && phase_q[0];
  assign read_launch = ahead_launch || reread_launch;
  assign read_bank = read_bank_q;
  assign read_address = reread_launch ? reread_address_q : ahead_address_q;

  always_ff @(posedge clk) begin
    if (state_q == INIT) begin
      ahead_address_q <= base_q;
      reread_address_q <= base_q + BANK_ADDR_BITS'(WORDS_PER_ROW);
    end else begin
      if (ahead_launch) begin
        ahead_address_q <= ahead_address_q + 1'b1;
      end
      if (reread_launch) begin
        reread_address_q <= reread_address_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ahead_line_q <= '0;
      reread_line_q <= '0;
    end else begin
      ahead_line_q <= {ahead_line_q[BANK_DELAY-2:0], ahead_launch};
      reread_line_q <= {reread_line_q[BANK_DELAY-2:0], reread_launch};
    end
  end

  // write arriving words into the window in row order
  assign rf_write_valid = ahead_line_q[BANK_DELAY-1];

  always_ff @(posedge clk) begin
    if (state_q == INIT) begin
      rf_write_group <= WORDS_PER_ROW'(1);
      case (iteration_q)
        2'd0: rf_write_slot <= 3'b001;
        2'd1: rf_write_slot <= 3'b010;
        2'd2: rf_write_slot <= 3'b100;
        default: rf_write_slot <= 3'b001;
      endcase
    end else if (rf_write_valid) begin
      rf_write_group <= {rf_write_group[WORDS_PER_ROW-2:0], rf_write_group[WORDS_PER_ROW-1]};
      if (rf_write_group[WORDS_PER_ROW-1]) begin
        rf_write_slot <= {rf_write_slot[1:0], rf_write_slot[2]};
      end
    end
  end

  // load the center word for the lanes' late stages
  assign word_load = reread_line_q[BANK_DELAY-1];
  assign word_pair_select = {phase_q[0], phase_q[3], phase_q[2], phase_q[1]};

  // follow the pairs through the lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid_q <= '0;
    end else begin
      lane_valid_q <= {lane_valid_q[LANE_DEPTH-1:1], issue_q};
    end
  end

  // write results back, or send them out in iteration 4
  assign piece_enable = (lane_valid_q[LANE_DEPTH] && !out_mode) ? phase_q : 4'b0000;
  assign write_launch = lane_valid_q[LANE_DEPTH] && !out_mode && phase_q[3];
  assign write_bank = ~read_bank_q;
  assign write_address = write_address_q;
  assign result_valid = lane_valid_q[LANE_DEPTH] && out_mode;
  assign result_pair = phase_q;

  always_ff @(posedge clk) begin
    if (state_q == INIT) begin
      write_address_q <= base_q + BANK_ADDR_BITS'(WORDS_PER_ROW);
    end else if (write_launch) begin
      write_address_q <= write_address_q + 1'b1;
    end
  end

endmodule
