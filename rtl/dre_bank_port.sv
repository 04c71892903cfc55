// Bank request and capture registers

module dre_bank_port
  import dre_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          read_launch,
  input  logic                          read_bank,
  input  logic [BANK_ADDR_BITS-1:0]     read_address,
  input  logic                          write_launch,
  input  logic                          write_bank,
  input  logic [BANK_ADDR_BITS-1:0]     write_address,
  input  logic [3:0]                    piece_enable,
  input  logic [2*BANK_PIXEL_BITS-1:0]  piece_data,
  output logic [WORD_BITS-1:0]          read_data,
  input  logic                          word_load,
  input  logic [3:0]                    word_pair_select,
  output logic [2*BANK_PIXEL_BITS-1:0]  word_pair,
  output logic                          bank0_ce,
  output logic                          bank0_we,
  output logic [BANK_ADDR_BITS-1:0]     bank0_addr,
  output logic [WORD_BITS-1:0]          bank0_wdata,
  input  logic [WORD_BITS-1:0]          bank0_rdata,
  output logic                          bank1_ce,
  output logic                          bank1_we,
  output logic [BANK_ADDR_BITS-1:0]     bank1_addr,
  output logic [WORD_BITS-1:0]          bank1_wdata,
  input  logic [WORD_BITS-1:0]          bank1_rdata
);

  localparam int PIECE_BITS = 2 * BANK_PIXEL_BITS;

  logic                          read0;
  logic                          read1;
  logic                          write0;
  logic                          write1;
  logic [WORD_BITS-1:0]          rdata0_q;
  logic [WORD_BITS-1:0]          rdata1_q;
  logic [WORD_PIXELS-1:0]        select0_q;
  logic [WORD_PIXELS-1:0]        select1_q;
  logic [WORD_BITS-1:0]          word_q;

  assign read0 = read_launch & ~read_bank;
  assign read1 = read_launch & read_bank;
  assign write0 = write_launch & ~write_bank;
  assign write1 = write_launch & write_bank;

  // drive the request registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bank0_ce <= 1'b0;
      bank0_we <= 1'b0;
      bank1_ce <= 1'b0;
      bank1_we <= 1'b0;
    end else begin
      bank0_ce <= read0 | write0;
      bank0_we <= write0;
      bank1_ce <= read1 | write1;
      bank1_we <= write1;
    end
  end

  always_ff @(posedge clk) begin
    if (read0) begin
      bank0_addr <= read_address;
    end else if (write0) begin
      bank0_addr <= write_address;
    end
    if (read1) begin
      bank1_addr <= read_address;
    end else if (write1) begin
      bank1_addr <= write_address;
    end
  end

  // collect the write word two pixels at a time
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (piece_enable[j] && !write_bank) begin
        bank0_wdata[j*PIECE_BITS +: PIECE_BITS] <= piece_data;
      end
      if (piece_enable[j] && write_bank) begin
        bank1_wdata[j*PIECE_BITS +: PIECE_BITS] <= piece_data;
      end
    end
  end

  // capture both banks every cycle
  always_ff @(posedge clk) begin
    rdata0_q <= bank0_rdata;
    rdata1_q <= bank1_rdata;
  end

  // select the read bank, one select copy per pixel
  always_ff @(posedge clk) begin
    select0_q <= {WORD_PIXELS{~read_bank}};
    select1_q <= {WORD_PIXELS{read_bank}};
  end

  always_comb begin
    for (int i = 0; i < WORD_PIXELS; i++) begin
      read_data[i*BANK_PIXEL_BITS +: BANK_PIXEL_BITS] =
          ({BANK_PIXEL_BITS{select0_q[i]}} & rdata0_q[i*BANK_PIXEL_BITS +: BANK_PIXEL_BITS])
        | ({BANK_PIXEL_BITS{select1_q[i]}} & rdata1_q[i*BANK_PIXEL_BITS +: BANK_PIXEL_BITS]);
    end
  end

  // hold the center word for its four pixel pairs
  always_ff @(posedge clk) begin
    if (word_load) begin
      word_q <= read_data;
    end
  end

  always_comb begin
    word_pair = '0;
    for (int j = 0; j < 4; j++) begin
      word_pair |= {PIECE_BITS{word_pair_select[j]}} & word_q[j*PIECE_BITS +: PIECE_BITS];
    end
  end

endmodule
