// DRE bank read monitor

// These monitors are bound inside the design, which the sign-off bench must
// not do, so only tb/bank_reads.sh compiles this file with the bench.

// record every read of one SRAM model, with the clk edge that performs it
module dre_tb_sram_reads
  import dre_pkg::*;
  import dre_tb_board::*;
(
  input logic clk,
  input logic read,
  input logic [BANK_ADDR_BITS-1:0] address,
  input logic [WORD_BITS-1:0] word
);

  int bank = -1;
  longint edges = 0;

  always @(posedge clk) begin
    edges++;
    if (edges == 1) begin
      bank = index_after($sformatf("%m"), "u_sram_");
      if (bank >= 0 && bank < 2 * TILES) begin
        bank_recorded[bank] = 1'b1;
      end else begin
        bank = -1;
      end
    end
    if (bank >= 0 && bank_watched[bank] && read === 1'b1) begin
      sram_reads[bank].push_back('{clock_edge: edges, address: address, word: word});
    end
  end

endmodule

// hold every read of one tile bank to the bank timing
// A request that the tile's address register holds after edge E must be read
// by the SRAM and reach the tile's capture register at E+3, within the bound
// of five cycles. Requests near a reset are not judged, because the top's
// front-end registers enter and leave reset a few cycles apart from the tile.
module dre_tb_bank_read
  import dre_pkg::*;
  import dre_tb_model::*;
  import dre_tb_board::*;
(
  input logic clk,
  input logic reset,
  input logic side,
  input logic request,
  input logic [BANK_ADDR_BITS-1:0] address,
  input logic [WORD_BITS-1:0] capture
);

  localparam int RESET_GUARD = 8;
  localparam int HISTORY = 16;

  typedef struct {
    longint clock_edge;
    logic [BANK_ADDR_BITS-1:0] address;
  } request_t;

  int bank = -1;
  int view_delay = 0;
  longint edges = 0;
  longint reset_edge = -1000;
  request_t requests [$];
  word_t captured [HISTORY];

  // +bank_view_delay=N shows the monitor the capture register N cycles late
  initial begin
    if (!$value$plusargs("bank_view_delay=%d", view_delay)) begin
      view_delay = 0;
    end
  end

  // find the SRAM read that serves a request and the cycle it is captured in
  function automatic void judge(input request_t item);
    bank_read_t served;
    bit found;
    int cycles;
    if (!bank_recorded[bank] || reset_edge >= item.clock_edge - RESET_GUARD) begin
      bank_reads_skipped++;
      return;
    end
    found = 1'b0;
    while (sram_reads[bank].size() != 0 && !found) begin
      served = sram_reads[bank].pop_front();
      if (served.clock_edge > item.clock_edge + BANK_READ_BOUND - 1) begin
        sram_reads[bank].push_front(served);
        break;
      end
      found = served.clock_edge > item.clock_edge && served.address == item.address;
    end
    if (!found) begin
      monitor_fail($sformatf("bank %0d: no SRAM read of word %0d within %0d cycles of its request at edge %0d",
        bank, item.address, BANK_READ_BOUND, item.clock_edge));
      return;
    end
    cycles = 0;
    for (longint k = served.clock_edge + 1; k <= item.clock_edge + BANK_READ_BOUND; k++) begin
      if (captured[k % HISTORY] === served.word) begin
        cycles = int'(k - item.clock_edge);
        break;
      end
    end
    if (cycles == 0) begin
      monitor_fail($sformatf("bank %0d: word %0d requested at edge %0d is not in the capture register within %0d cycles",
        bank, item.address, item.clock_edge, BANK_READ_BOUND));
    end else if (cycles != BANK_READ_CYCLES) begin
      monitor_fail($sformatf("bank %0d: word %0d requested at edge %0d reached the capture register after %0d cycles, not %0d",
        bank, item.address, item.clock_edge, cycles, BANK_READ_CYCLES));
    end else begin
      bank_reads_checked++;
    end
  endfunction

  always @(posedge clk) begin
    edges++;
    if (edges == 1) begin
      bank = index_after($sformatf("%m"), "u_tile_");
      if (bank >= 0 && bank < TILES) begin
        bank = 2 * bank + int'(side);
        bank_watched[bank] = 1'b1;
      end else begin
        bank = -1;
      end
    end

    // sample what the previous edge left in the registers
    captured[(edges - 1 + view_delay) % HISTORY] = capture;
    if (reset !== 1'b0) begin
      reset_edge = edges - 1;
    end
    if (bank >= 0 && request === 1'b1) begin
      requests.push_back('{clock_edge: edges - 1, address: address});
    end

    // judge each request once its bound has passed
    while (requests.size() != 0 && requests[0].clock_edge + BANK_READ_BOUND < edges - 1) begin
      judge(requests.pop_front());
    end
  end

endmodule

bind fakeram_256x128 dre_tb_sram_reads u_tb_reads (
  .clk(clk),
  .read(ce_in & ~we_in),
  .address(addr_in),
  .word(mem[addr_in])
);

// both banks of one tile
module dre_tb_tile_reads
  import dre_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic [1:0] request,
  input logic [1:0][BANK_ADDR_BITS-1:0] address,
  input logic [1:0][WORD_BITS-1:0] capture
);

  for (genvar side = 0; side < 2; side++) begin : g_bank
    dre_tb_bank_read u_read (
      .clk(clk),
      .reset(reset),
      .side(1'(side)),
      .request(request[side]),
      .address(address[side]),
      .capture(capture[side])
    );
  end

endmodule

bind dre_bank_port dre_tb_tile_reads u_tb_bank_reads (
  .clk(clk),
  .reset(reset),
  .request({bank1_ce & ~bank1_we, bank0_ce & ~bank0_we}),
  .address({bank1_addr, bank0_addr}),
  .capture({rdata1_q, rdata0_q})
);
