// Delivered block count

module dre_block_count
  import dre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // output stream handshake
  input  logic out_valid,
  input  logic out_ready,
  input  logic out_last,

  output logic [CFG_DATA_BITS-1:0] blocks
);

  logic last_transfer;

  // Register the transfer first, so that out_ready drives one gate more and
  // no wide enable. The pulse has no reset, because the collector drops
  // out_valid at the first reset edge and the pulse is 0 again before the
  // count leaves reset.
  always_ff @(posedge clk) begin
    last_transfer <= out_valid && out_ready && out_last;
  end

  // count, wrapping from ffff to 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks <= '0;
    end else if (last_transfer) begin
      blocks <= blocks + 1'b1;
    end
  end

endmodule
