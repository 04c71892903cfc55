// Block counter testbench

`timescale 1ns / 1ps

module dre_block_count_tb;

  import dre_pkg::*;

  localparam int RESET_CYCLES_MIN = 2;
  localparam int LONG_RUN_CYCLES = 160000;
  localparam int LONG_RUN_PERCENT = 85;
  localparam int MAX_FAILURES = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic out_valid = 1'b0;
  logic out_ready = 1'b0;
  logic out_last = 1'b0;
  wire  [CFG_DATA_BITS-1:0] blocks;

  dre_block_count dut (.*);

  // reference: last beats transferred after the last reset edge and before
  // the latest edge, so a read at edge n includes transfers up to edge n - 2
  int unsigned transfers_since_reset = 0;
  logic [CFG_DATA_BITS-1:0] expected = '0;
  logic [CFG_DATA_BITS-1:0] expected_previous = '0;
  bit reset_seen = 1'b0;
  bit in_reset = 1'b1;

  // run figures
  longint cycles = 0;
  longint transfers = 0;
  longint stalled_lasts = 0;
  longint other_beats = 0;
  int wraps = 0;
  int resets = 0;
  int failures = 0;
  int transfer_percent = 50;

  always #0.5 clk = ~clk;

  // follow each rising edge
  always @(posedge clk) begin
    cycles++;
    expected_previous = expected;
    if (!rst_n) begin
      transfers_since_reset = 0;
      reset_seen = 1'b1;
    end
    expected = CFG_DATA_BITS'(transfers_since_reset);
    if (rst_n && out_valid && out_ready && out_last) begin
      transfers_since_reset++;
      transfers++;
    end else if (out_valid && out_last) begin
      stalled_lasts++;
    end else if (out_valid) begin
      other_beats++;
    end
    in_reset = !rst_n;
  end

  // check the count between the edges and drive the next cycle
  always @(negedge clk) begin
    if (reset_seen && blocks !== expected) begin
      failures++;
      if (rst_n && expected == '0 && expected_previous == '1) begin
        $display("count_bench: FAIL at the wrap, cycle %0d: BLOCKS %04h, expected %04h", cycles, blocks, expected);
      end else begin
        $display("count_bench: FAIL cycle %0d: BLOCKS %04h, expected %04h", cycles, blocks, expected);
      end
      if (failures >= MAX_FAILURES) begin
        $display("count_bench: FAIL stopped after %0d mismatches", failures);
        $finish;
      end
    end
    if (reset_seen && rst_n && expected == '0 && expected_previous == '1) begin
      wraps++;
      $display("count_bench: wrapped from ffff to 0000 at cycle %0d, BLOCKS %04h", cycles, blocks);
    end

    // The collector drops out_valid at the first reset edge, so no beat is
    // offered while the reset is held.
    out_valid = !in_reset && ($urandom_range(99) < transfer_percent + 10);
    out_ready = $urandom_range(99) < transfer_percent + 5;
    out_last = $urandom_range(99) < transfer_percent + 5;
  end

  task automatic reset_for(input int count);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (count) @(negedge clk);
    rst_n = 1'b1;
    resets++;
  endtask

  // wait for a last beat's transfer, then reset at once
  task automatic reset_after_transfer(input int count);
    do begin
      @(posedge clk);
    end while (!(out_valid && out_ready && out_last));
    reset_for(count);
    $display("count_bench: reset of %0d cycles right after a transfer, BLOCKS %04h after it", count, blocks);
  endtask

  initial begin
    $display("count_bench: dre_block_count alone, a random handshake on every cycle");
    reset_for(4);

    // short runs cut by resets
    transfer_percent = 50;
    for (int count = RESET_CYCLES_MIN; count < RESET_CYCLES_MIN + 4; count++) begin
      repeat (2000) @(negedge clk);
      reset_after_transfer(count);
    end

    // one long run through the wrap
    transfer_percent = LONG_RUN_PERCENT;
    $display("count_bench: %0d cycles without a reset", LONG_RUN_CYCLES);
    repeat (LONG_RUN_CYCLES) @(negedge clk);

    $display("count_bench: %0d cycles, %0d last-beat transfers, %0d last beats stalled, %0d other beats, %0d resets, the count wrapped %0d times, BLOCKS checked on every cycle",
      cycles, transfers, stalled_lasts, other_beats, resets, wraps);
    if (wraps == 0) begin
      $display("count_bench: FAIL the count never wrapped");
      failures++;
    end
    if (failures == 0) begin
      $display("count_bench: PASS");
    end else begin
      $display("count_bench: FAIL %0d mismatches", failures);
    end
    $finish;
  end

endmodule
