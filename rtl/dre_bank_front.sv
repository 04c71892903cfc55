// Bank request register

module dre_bank_front
  import dre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // tile request
  input  logic tile_ce,
  input  logic tile_we,
  input  logic [BANK_ADDR_BITS-1:0] tile_addr,
  input  logic [WORD_BITS-1:0] tile_wdata,

  // feeder write, tied off on bank 1
  input  logic feed_ce,
  input  logic [BANK_ADDR_BITS-1:0] feed_addr,
  input  logic [WORD_BITS-1:0] feed_wdata,

  // SRAM pins
  output logic sram_ce,
  output logic sram_we,
  output logic [BANK_ADDR_BITS-1:0] sram_addr,
  output logic [WORD_BITS-1:0] sram_wdata
);

  // register the enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
    end else begin
      sram_ce <= feed_ce | tile_ce;
    end
  end

  // Select the feeder when it writes. It only writes while the tile's
  // load_ready is 1, and the tile leaves bank 0 alone then.
  always_ff @(posedge clk) begin
    sram_we <= feed_ce | tile_we;
    sram_addr <= feed_ce ? feed_addr : tile_addr;
    sram_wdata <= feed_ce ? feed_wdata : tile_wdata;
  end

endmodule
