// Reset synchronizer

module dre_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage_first;
  logic stage_second;

  // Assertion is also taken through both flops, because no flop in the design
  // has an asynchronous reset. The minimum reset length covers the delay.
  always_ff @(posedge clk) begin
    stage_first <= rst_async_n;
    stage_second <= stage_first;
  end

  assign rst_sync_n = stage_second;

endmodule
