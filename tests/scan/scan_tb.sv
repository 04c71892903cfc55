// Scan shift testbench

`timescale 1ps/1ps

module scan_tb;

  `include "chains.svh"

  // Extra cycles past the longest traced chain, so that the stream overlap
  // rules out a chance match of a wrong length.
  localparam int MARGIN = 256;
  localparam int CYCLES = LONGEST + MARGIN;

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "dut.svh"

  always #500 shift_clk = ~shift_clk;

  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];
  logic [31:0] state = 32'h2545F491;
  int failures = 0;

  // find the delay and inversion that map the input stream onto the output
  task automatic align(input int chain, output int length, output int parity);
    length = -1;
    parity = 0;
    for (int delay = 1; delay <= CYCLES - 64 && length < 0; delay++) begin
      for (int invert = 0; invert < 2 && length < 0; invert++) begin
        bit match = 1'b1;
        for (int t = delay; t < CYCLES && match; t++) begin
          match = observed[t][chain] === (pattern[t - delay][chain] ^ invert[0]);
        end
        if (match) begin
          length = delay;
          parity = invert;
        end
      end
    end
  endtask

  initial begin
    $display("scan: %0d chains, shifting %0d cycles with scan_en high", CHAINS, CYCLES);

    // make the pattern (xorshift)
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[t][c] = state[0];
      end
    end

    // shift, driving and sampling on the falling edge
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge shift_clk);
      observed[t] = scan_out;
      scan_in = pattern[t];
      if (t % 500 == 0) begin
        $display("scan: cycle %0d", t);
      end
    end

    // compare each chain with its trace through the database
    $display("scan: chain  length  polarity  database  result");
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      int parity;
      int traced;
      bit pass;
      string measured;
      string polarity;
      string database;
      align(c, length, parity);
      traced = TRACED_LENGTHS[32*c +: 32];
      pass = length > 0 && length == traced && parity == TRACED_PARITY[c];
      if (!pass) begin
        failures++;
      end
      measured = "none";
      polarity = "-";
      database = "broken";
      if (length > 0) begin
        measured = $sformatf("%0d", length);
        polarity = parity ? "inverted" : "direct";
      end
      if (traced > 0) begin
        database = $sformatf("%0d", traced);
      end
      $display("scan: %5d  %6s  %8s  %8s  %s", c, measured, polarity, database, pass ? "pass" : "FAIL");
    end

    if (failures == 0) begin
      $display("scan: PASS, %0d chains shift", CHAINS);
    end else begin
      $display("scan: FAIL, %0d of %0d chains do not shift", failures, CHAINS);
    end
    $finish;
  end

endmodule
