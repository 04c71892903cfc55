// Bank SRAM wrapper

module dre_sram_256x128
  import dre_pkg::*;
(
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [BANK_ADDR_BITS-1:0] addr,
  input  logic [WORD_BITS-1:0] wdata,
  output logic [WORD_BITS-1:0] rdata
);

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
