// Four-state reset testbench

`timescale 1ps/1ps

module reset_x_tb;

  import dre_pkg::*;

  localparam int CLK_PERIOD = 941;
  localparam int CFG_CLK_PERIOD = 5000;
  localparam int RESET_CLK_CYCLES = 64;
  localparam int RESET_CFG_CYCLES = 10;
  localparam int CHECK_CLK_CYCLES = 400;

  // ports and design
  logic out_ready = 1'b1;
  `include "tb/dre_tb_dut.svh"

  // clocks, 941 ps and 5 ns
  always begin
    #(CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
  end

  always #(CFG_CLK_PERIOD / 2) cfg_clk = ~cfg_clk;

  // control outputs, in the order of the report
  localparam int CONTROLS = 6;
  wire [CONTROLS-1:0] control = {cfg_ack, ^out_tile, out_last, out_first, out_valid, in_ready};

  function automatic string control_name(input int index);
    case (index)
      0: return "in_ready";
      1: return "out_valid";
      2: return "out_first";
      3: return "out_last";
      4: return "out_tile";
      default: return "cfg_ack";
    endcase
  endfunction

  time known_since [CONTROLS];
  time first_unknown [CONTROLS];
  logic checking = 1'b0;
  time released;
  int failures = 0;

  // record when each control output settles and any later X or Z
  task automatic sample();
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[i])) begin
        known_since[i] = 0;
        if (checking && first_unknown[i] == 0) begin
          first_unknown[i] = $time;
        end
      end else if (known_since[i] == 0) begin
        known_since[i] = $time;
      end
    end
  endtask

  always @(negedge clk) sample();
  always @(negedge cfg_clk) sample();

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      known_since[i] = 0;
      first_unknown[i] = 0;
    end

    // hold both resets for their minimum length
    $display("reset_x: rst_n and cfg_rst_n asserted for %0d clk and %0d cfg_clk cycles",
             RESET_CLK_CYCLES, RESET_CFG_CYCLES);
    fork
      #(RESET_CLK_CYCLES * CLK_PERIOD);
      #(RESET_CFG_CYCLES * CFG_CLK_PERIOD);
    join
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    released = $time;
    checking = 1'b1;
    $display("reset_x: both resets released at %0t ps, inputs quiet", released);

    // watch the outputs with the clocks running
    repeat (CHECK_CLK_CYCLES) @(posedge clk);
    @(negedge clk);

    $display("reset_x: output     known from (ps)  X or Z after release");
    for (int i = 0; i < CONTROLS; i++) begin
      string settled;
      string unknown;
      settled = "never";
      unknown = "none";
      if (known_since[i] != 0) begin
        settled = $sformatf("%0t", known_since[i]);
      end
      if (first_unknown[i] != 0) begin
        unknown = $sformatf("at %0t ps", first_unknown[i]);
      end
      if (known_since[i] == 0 || known_since[i] > released || first_unknown[i] != 0) begin
        failures++;
        unknown = {unknown, ", FAIL"};
      end
      $display("reset_x: %-10s %15s  %s", control_name(i), settled, unknown);
    end
    $display("reset_x: values %0d cycles after release: in_ready %b, out_valid %b, out_first %b, out_last %b, out_tile %b, cfg_ack %b",
             CHECK_CLK_CYCLES, in_ready, out_valid, out_first, out_last, out_tile, cfg_ack);
    $display("reset_x: data outputs, not checked: out_data %h, cfg_rdata %h", out_data, cfg_rdata);

    if (failures == 0) begin
      $display("reset_x: PASS, every control output is known after reset");
    end else begin
      $display("reset_x: FAIL, %0d control outputs are unknown after reset", failures);
    end
    $finish;
  end

endmodule
