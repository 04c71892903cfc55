// Register port, cfg_clk side

module dre_cfg_port
  import dre_pkg::*;
(
  input  logic cfg_clk,
  input  logic cfg_rst_n,

  // four-phase port
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_wdata,
  output logic cfg_ack,
  output logic [CFG_DATA_BITS-1:0] cfg_rdata,

  // crossing to the clk side
  output logic xreq,
  output logic hold_we,
  output logic [CFG_ADDR_BITS-1:0] hold_addr,
  output logic [CFG_DATA_BITS-1:0] hold_wdata,
  input  logic xack,
  input  logic [CFG_DATA_BITS-1:0] hold_rdata
);

  logic xack_sync;
  logic loaded;
  logic held;
  logic start;

  dre_sync u_xack_sync (
    .clk      (cfg_clk),
    .data_in  (xack),
    .data_out (xack_sync)
  );

  // Start only when the previous handshake has fully returned to zero, so
  // the hold registers never change while the clk side may sample them.
  assign start = cfg_req && !cfg_ack && !loaded && !xreq && !xack_sync;

  // load the hold registers
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      hold_we <= cfg_we;
      hold_addr <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
  end

  // Raise xreq a cycle after the load and finish on xack. Acknowledge only
  // while the request that started the crossing is still held, because the
  // top's cfg_rst_n reaches this port two edges late and a request dropped for
  // it in that time must not pass its ack to the next request.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      loaded <= 1'b0;
      held <= 1'b0;
      xreq <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      loaded <= start;
      held <= start || (held && cfg_req);
      if (loaded) begin
        xreq <= 1'b1;
      end else if (xreq && xack_sync) begin
        xreq <= 1'b0;
        if (held && cfg_req) begin
          cfg_ack <= 1'b1;
          cfg_rdata <= hold_rdata;
        end
      end else if (cfg_ack && !cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

endmodule
