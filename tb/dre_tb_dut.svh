// DRE ports and instance

// The including bench declares out_ready first, because each bench starts it
// at a value of its own.

logic clk = 1'b0;
logic rst_n = 1'b0;
logic in_valid = 1'b0;
logic in_last = 1'b0;
logic [IN_BEAT_BITS-1:0] in_data = '0;
wire  in_ready;
wire  out_valid;
wire  out_first;
wire  out_last;
wire  [OUT_BEAT_BITS-1:0] out_data;
wire  [2:0] out_tile;
logic cfg_clk = 1'b0;
logic cfg_rst_n = 1'b0;
logic cfg_req = 1'b0;
logic cfg_we = 1'b0;
logic [CFG_ADDR_BITS-1:0] cfg_addr = '0;
logic [CFG_DATA_BITS-1:0] cfg_wdata = '0;
wire  cfg_ack;
wire  [CFG_DATA_BITS-1:0] cfg_rdata;
logic scan_en = 1'b0;
logic [SCAN_CHAINS_TOP-1:0] scan_in = '0;
wire  [SCAN_CHAINS_TOP-1:0] scan_out;

dre dut (.*);
