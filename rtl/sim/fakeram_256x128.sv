// Simulation model of fakeram_256x128

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [127:0] mem [256];

  // A write replaces the whole word, unlike the platform's model, which ORs
  // the new data into the old word. A read in the same cycle as a write to
  // that word returns the old content (read-old). rd_out holds while ce_in is 0.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
