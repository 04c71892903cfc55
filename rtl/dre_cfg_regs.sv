// Settings and status registers

module dre_cfg_regs
  import dre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // crossing from the cfg_clk side
  input  logic xreq,
  input  logic hold_we,
  input  logic [CFG_ADDR_BITS-1:0] hold_addr,
  input  logic [CFG_DATA_BITS-1:0] hold_wdata,
  output logic xack,
  output logic [CFG_DATA_BITS-1:0] hold_rdata,

  // settings
  output logic [THRESH_BITS-1:0] thresh,
  output logic [STEP_SEL_BITS-1:0] step,
  output logic bypass,

  // status and errors from the feeder
  input  logic [TILES-1:0] status_ready,
  input  logic status_discarding,
  input  logic drop_pulse,

  // delivered blocks
  input  logic [CFG_DATA_BITS-1:0] blocks
);

  localparam logic [CFG_ADDR_BITS-1:0] ADDR_THRESHOLD = 4'h0;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_STEP = 4'h1;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_BYPASS = 4'h2;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_STATUS = 4'h3;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_ERRORS = 4'h4;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_GEOMETRY = 4'h5;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_BLOCKS = 4'h6;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_ID = 4'hF;
  localparam logic [CFG_DATA_BITS-1:0] CHIP_ID = 16'hD4E1;
  localparam logic [THRESH_BITS-1:0] THRESH_RESET = 12'h020;

  logic xreq_sync;
  logic perform;
  logic write;
  logic drop_seen;
  logic [CFG_DATA_BITS-1:0] errors;
  logic [CFG_DATA_BITS-1:0] read_value;
  logic unused_wdata;

  dre_sync u_xreq_sync (
    .clk      (clk),
    .data_in  (xreq),
    .data_out (xreq_sync)
  );

  // Perform once per request. After a reset of this side a request still
  // held high is performed again, which the cfg side sees as one ack.
  assign perform = rst_n && xreq_sync && !xack;
  assign unused_wdata = ^hold_wdata[CFG_DATA_BITS-1:THRESH_BITS];
  assign write = perform && hold_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xack <= 1'b0;
    end else if (perform) begin
      xack <= 1'b1;
    end else if (!xreq_sync) begin
      xack <= 1'b0;
    end
  end

  // settings registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thresh <= THRESH_RESET;
      step <= '0;
      bypass <= 1'b0;
    end else if (write) begin
      if (hold_addr == ADDR_THRESHOLD) begin
        thresh <= hold_wdata[THRESH_BITS-1:0];
      end
      if (hold_addr == ADDR_STEP) begin
        step <= hold_wdata[STEP_SEL_BITS-1:0];
      end
      if (hold_addr == ADDR_BYPASS) begin
        bypass <= hold_wdata[0];
      end
    end
  end

  // Count dropped blocks, saturating. A write clears the count but keeps a
  // drop of the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
      errors <= '0;
    end else begin
      drop_seen <= drop_pulse;
      if (write && hold_addr == ADDR_ERRORS) begin
        errors <= CFG_DATA_BITS'(drop_seen);
      end else if (drop_seen && errors != '1) begin
        errors <= errors + 1'b1;
      end
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    case (hold_addr)
      ADDR_THRESHOLD: read_value = CFG_DATA_BITS'(thresh);
      ADDR_STEP: read_value = CFG_DATA_BITS'(step);
      ADDR_BYPASS: read_value = CFG_DATA_BITS'(bypass);
      ADDR_STATUS: read_value = CFG_DATA_BITS'({status_discarding, status_ready});
      ADDR_ERRORS: read_value = errors;
      ADDR_GEOMETRY: read_value = {8'(BLOCK_HEIGHT), 8'(BLOCK_WIDTH)};
      ADDR_BLOCKS: read_value = blocks;
      ADDR_ID: read_value = CHIP_ID;
      default: read_value = '0;
    endcase
  end

  // Load the read-data hold register with the ack. A write returns 0.
  always_ff @(posedge clk) begin
    if (perform) begin
      hold_rdata <= hold_we ? '0 : read_value;
    end
  end

endmodule
