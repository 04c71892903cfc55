// Output crop, packing and credit control

module dre_out_pack
  import dre_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     result_valid,
  input  logic [3:0]               result_pair,
  input  logic [ITER_BITS-1:0]     result_a,
  input  logic [ITER_BITS-1:0]     result_b,
  input  logic                     reserve,
  input  logic                     reserve_single,
  output logic                     room_ok,
  input  logic                     col_credit,
  output logic                     col_valid,
  output logic                     col_first,
  output logic                     col_last,
  output logic [OUT_BEAT_BITS-1:0] col_data
);

  localparam int FIFO_DEPTH = 8;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int ROOM_BITS = $clog2(CREDITS + FIFO_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int BEAT_COUNT_BITS = $clog2(OUT_BEATS_PER_BLOCK);
  localparam int HALF_BITS = 2 * LUMA_BITS;

  logic [WORDS_PER_ROW-1:0]  group_q;
  logic                      in_crop;
  logic                      hold_q;
  logic                      push_q;
  logic [LUMA_BITS-1:0]      round_a_q;
  logic [LUMA_BITS-1:0]      round_b_q;
  logic [HALF_BITS-1:0]      half_q;
  logic [BEAT_COUNT_BITS-1:0] beat_count_q;
  logic [OUT_BEAT_BITS-1:0]     fifo_q [FIFO_DEPTH];
  logic [POINTER_BITS-1:0]   write_pointer_q;
  logic [POINTER_BITS-1:0]   read_pointer_q;
  logic [POINTER_BITS:0]     fill_q;
  logic                      pop;
  logic                      credit_q;
  logic [CREDIT_BITS-1:0]    credits_q;
  logic [ROOM_BITS-1:0]      room_q;
  logic [OUT_BEAT_BITS-1:0]     head;

  // round half up and saturate to 10 bits
  function automatic logic [LUMA_BITS-1:0] round_pixel(input logic [ITER_BITS-1:0] value);
    logic [ITER_BITS:0] sum;
    sum = {1'b0, value} + 13'd2;
    round_pixel = sum[ITER_BITS] ? {LUMA_BITS{1'b1}} : sum[ITER_BITS-1:2];
  endfunction

  // track the column group of the results
  always_ff @(posedge clk) begin
    if (reset) begin
      group_q <= WORDS_PER_ROW'(1);
    end else if (result_valid && result_pair[3]) begin
      group_q <= {group_q[WORDS_PER_ROW-2:0], group_q[WORDS_PER_ROW-1]};
    end
  end

  // keep columns 4 .. BLOCK_WIDTH-5
  assign in_crop = result_valid
                 & ~(group_q[0] & (result_pair[0] | result_pair[1]))
                 & ~(group_q[WORDS_PER_ROW-1] & (result_pair[2] | result_pair[3]));

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_q <= 1'b0;
      push_q <= 1'b0;
    end else begin
      hold_q <= in_crop & (result_pair[0] | result_pair[2]);
      push_q <= in_crop & (result_pair[1] | result_pair[3]);
    end
  end

  always_ff @(posedge clk) begin
    round_a_q <= round_pixel(result_a);
    round_b_q <= round_pixel(result_b);
  end

  // pair two results into a beat
  always_ff @(posedge clk) begin
    if (hold_q) begin
      half_q <= {round_b_q, round_a_q};
    end
  end

  // queue the beats
  always_ff @(posedge clk) begin
    if (push_q) begin
      fifo_q[write_pointer_q] <= {round_b_q, round_a_q, half_q};
    end
  end

  assign head = fifo_q[read_pointer_q];
  assign pop = (fill_q != '0) && (credits_q != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      fill_q <= '0;
    end else begin
      if (push_q) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      fill_q <= fill_q + (POINTER_BITS + 1)'(push_q) - (POINTER_BITS + 1)'(pop);
    end
  end

  // send a beat only with a credit in hand
  always_ff @(posedge clk) begin
    if (reset) begin
      col_valid <= 1'b0;
    end else begin
      col_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      col_first <= (beat_count_q == '0);
      col_last <= (beat_count_q == BEAT_COUNT_BITS'(OUT_BEATS_PER_BLOCK - 1));
      col_data <= head;
    end
  end

  // count the beats of the block
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count_q <= '0;
    end else if (pop) begin
      if (beat_count_q == BEAT_COUNT_BITS'(OUT_BEATS_PER_BLOCK - 1)) begin
        beat_count_q <= '0;
      end else begin
        beat_count_q <= beat_count_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
      credits_q <= CREDIT_BITS'(CREDITS);
    end else begin
      credit_q <= col_credit;
      credits_q <= credits_q - CREDIT_BITS'(pop) + CREDIT_BITS'(credit_q);
    end
  end

  // reserve room for the beats of every issued group
  // Room counts credits plus free queue entries less the beats still on their
  // way, so a group is issued only when none of its beats can be lost.
  always_ff @(posedge clk) begin
    if (reset) begin
      room_q <= ROOM_BITS'(CREDITS + FIFO_DEPTH);
    end else begin
      room_q <= room_q
              - (reserve ? (reserve_single ? ROOM_BITS'(1) : ROOM_BITS'(2)) : ROOM_BITS'(0))
              + ROOM_BITS'(credit_q);
    end
  end

  assign room_ok = room_q >= ROOM_BITS'(2);

endmodule
