// DRE top-level testbench

`timescale 1ns / 1ps

module dre_tb;

  import dre_pkg::*;
  import dre_tb_model::*;
  import dre_tb_board::*;

  localparam logic [15:0] ID_VALUE = 16'hd4e1;
  localparam logic [15:0] GEOMETRY_VALUE = {8'(BLOCK_HEIGHT), 8'(BLOCK_WIDTH)};
  localparam logic [15:0] STATUS_IDLE = 16'h00ff;

  // limits of the specification
  localparam int TILE_CYCLES_LIMIT = 4300;
  localparam real RATE_LIMIT = 2.5;
  localparam int RESET_MIN_CLK_CYCLES = 64;
  localparam int RESET_MIN_CFG_CYCLES = 10;
  localparam real CFG_PERIOD_NS = 5.0;

  // The reset synchronizer and pipeline must act well inside the minimum reset of 64 cycles,
  // so the ports are judged from cycle 32 of a reset on.
  localparam int RESET_SETTLE_CYCLES = 32;
  localparam int CFG_RESET_SETTLE_CYCLES = 5;

  // A clk-side reset clears a pending acknowledge long before the minimum reset length.
  localparam real ACK_IN_RESET_NS = 55.0;

  // register access inside a long rst_n
  localparam int LONG_RESET_CYCLES = 200;
  localparam int LONG_RESET_REQUEST_CYCLES = 80;
  localparam int ACK_HOLD_CLK_CYCLES = 4;
  localparam int ACK_HOLD_CFG_EDGES = 2;

  // A request reaches clk and its answer returns through a two-flop synchronizer
  // each way, so cfg_ack rises no sooner than the fourth edge that samples cfg_req at 1.
  localparam int ACK_MIN_REQ_EDGES = 4;

  // bench limits
  localparam int CFG_TIMEOUT_CYCLES = 400;
  localparam int WATCHDOG_CYCLES = 250000;
  // rst_n falls once a tile's block has sent this many beats at the ports
  localparam int OUTPUT_RESET_BEAT = 100;
  localparam int OUTPUT_RESET_TIMEOUT = 30000;

  // While the feeder loads a block its tile is free, and every beat after the block's first
  // is taken within this many clk cycles of being offered. Only a last beat offered after a
  // cycle with in_valid at 0 may wait, for one cycle.
  localparam int LOADING_BEAT_CYCLES = 1;

  // cases written by the reference model
  localparam int CASE_COUNT = 17;
  localparam int CASE_DEFAULTS = 0;
  localparam int CASE_THRESH0 = 1;
  localparam int CASE_WEIGHT0 = 3;
  localparam int CASE_STEP1 = 6;
  localparam int CASE_STEP2 = 7;
  localparam int CASE_STEP3 = 8;
  localparam int CASE_BYPASS_RANDOM = 10;
  localparam int CASE_CHECKER = 13;
  localparam int CASE_TIES = 14;
  localparam int CASE_NOISE = 15;

  string case_names [CASE_COUNT] = '{
    "defaults", "thresh0", "thresh_max", "weight0", "weight15", "step0", "step1", "step2", "step3",
    "bypass", "bypass_random", "extremes", "extremes_step3", "checker", "ties", "noise", "flat"};
  int case_thresholds [CASE_COUNT] = '{32, 0, 4095, 4095, 4095, 40, 40, 40, 40, 4095, 32, 4095, 100, 4095, 64, 4095, 4095};
  int case_steps [CASE_COUNT] = '{0, 0, 0, 0, 0, 0, 1, 2, 3, 0, 2, 0, 3, 0, 1, 2, 0};
  int case_bypasses [CASE_COUNT] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0};
  block_data case_beats [CASE_COUNT];

  // ports and design
  logic out_ready = 1'b0;
  `include "tb/dre_tb_dut.svh"

  // run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.941;
  realtime clk_high = 0.47;
  realtime clk_low = 0.471;
  realtime cfg_phase = 1.0;
  realtime reset_min_ns = 60.224;
  bit configured = 1'b0;

  // input driver
  typedef struct packed {
    logic [IN_BEAT_BITS-1:0] data;
    logic last;
    logic pause;
  } in_item_t;
  in_item_t in_queue [$];
  int in_gap_percent = 0;

  // output ready driver
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_PATTERN, READY_HELD} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 100;
  int ready_low_cycles = 1;
  int ready_high_cycles = 1;
  int ready_phase = 0;
  bit held_ready = 1'b0;

  // clk-side bookkeeping
  tb_board board = new();
  longint cycle = 0;
  realtime last_clk_edge = 0.0;
  int rst_low_cycles = 0;
  bit core_reset_acted = 1'b0;
  bit core_settled_previous = 1'b0;
  bit rst_n_previous = 1'b0;
  realtime rst_fall_time = 0.0;
  bit stalled_previous = 1'b0;
  logic [OUT_BEAT_BITS+4:0] held_output = '0;
  longint in_stall_cycles = 0;
  longint lost_beats = 0;
  int held_beat_cycles = 0;
  int held_beat_max = 0;
  int held_beats = 0;

  // cfg-side bookkeeping
  int cfg_rst_low_cycles = 0;
  bit cfg_judge = 1'b0;
  bit cfg_settled_previous = 1'b0;
  bit cfg_ack_previous = 1'b0;
  bit cfg_req_previous = 1'b0;
  int cfg_req_edges = 0;
  int acks_this_request = 0;
  int cfg_transfers = 0;

  // access raised inside a long rst_n
  bit long_reset_released = 1'b0;
  bit long_reset_finished = 1'b0;

  // case files
  in_beat_t file_beats [BEATS_PER_BLOCK];
  out_beat_t file_result [OUT_BEATS_PER_BLOCK];
  word_t file_words [BANK_WORDS];

  function automatic void fail(input string message);
    board.fail(message);
  endfunction

  function automatic settings_t case_settings(input int index);
    settings_t settings;
    settings.threshold = THRESH_BITS'(case_thresholds[index]);
    settings.step = STEP_SEL_BITS'(case_steps[index]);
    settings.bypass = case_bypasses[index] != 0;
    return settings;
  endfunction

  // Count the cycles of one reset and tell whether it has lasted long enough to be judged.
  // A register write still pending when either reset is low may not complete.
  function automatic bit count_reset(input logic reset_n, inout int low_cycles, input int settle_cycles);
    if (!reset_n) begin
      low_cycles++;
      if (board.write_pending) begin
        board.pending_disturbed = 1'b1;
      end
    end else begin
      low_cycles = 0;
    end
    return low_cycles >= settle_cycles;
  endfunction

  // clocks
  initial begin
    wait (configured);
    #(0.3);
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  initial begin
    wait (configured);
    #(cfg_phase);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  // watchdog
  initial begin
    wait (configured);
    #(WATCHDOG_CYCLES * period_ns);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // clk-side monitor, scoreboard and drivers
  always @(posedge clk) begin
    bit accepted_in;
    bit core_settled;
    bit reset_window;
    cycle++;
    board.cycle = cycle;
    last_clk_edge = $realtime;

    // follow the core reset
    if (rst_n && rst_low_cycles > 0) begin
      board.core_released(in_valid);
    end
    core_settled = count_reset(rst_n, rst_low_cycles, RESET_SETTLE_CYCLES);
    if (core_settled) begin
      core_reset_acted = 1'b1;
    end
    reset_window = core_settled || core_settled_previous;

    accepted_in = 1'b0;
    if (core_reset_acted) begin
      // check the ports in reset
      if (reset_window && in_ready !== 1'b0) begin
        fail("in_ready is not 0 while the clk domain is in reset");
      end
      if (reset_window && out_valid !== 1'b0) begin
        fail("out_valid is not 0 while the clk domain is in reset");
      end

      // check for unknown outputs
      if (rst_n && !reset_window) begin
        if ($isunknown(in_ready) || $isunknown(out_valid)) begin
          fail("in_ready or out_valid is unknown");
        end else if (out_valid && $isunknown({out_first, out_last, out_tile, out_data})) begin
          fail("out_* is unknown while out_valid is 1");
        end
      end

      // check the output hold under back-pressure
      if (stalled_previous && rst_n && rst_n_previous) begin
        if (out_valid !== 1'b1) begin
          fail("out_valid dropped while out_ready was 0");
        end else if ({out_first, out_last, out_tile, out_data} !== held_output) begin
          fail("out_* changed while out_valid was 1 and out_ready 0");
        end
      end

      // take accepted beats
      if (out_valid === 1'b1 && out_ready && rst_n && !reset_window) begin
        board.score_beat(int'(out_tile), out_first, out_last, out_data);
      end else if (out_valid === 1'b1 && out_ready) begin
        lost_beats++;
      end
      accepted_in = in_valid && in_ready === 1'b1;
      if (accepted_in && rst_n) begin
        board.feed_beat(in_data, in_last);
      end
      if (in_valid && in_ready !== 1'b1) begin
        in_stall_cycles++;
      end

      // check the wait of a beat after the first of the block being loaded
      if (in_valid && in_ready !== 1'b1 && rst_n && board.assembly_count > 0 && !board.discarding) begin
        held_beat_cycles++;
        if (held_beat_cycles == 1) begin
          held_beats++;
        end
        if (held_beat_cycles > held_beat_max) begin
          held_beat_max = held_beat_cycles;
        end
        if (held_beat_cycles == LOADING_BEAT_CYCLES + 1) begin
          fail($sformatf("beat %0d of block %0d offered for %0d cycles without in_ready while its tile loads it",
            board.assembly_count, board.blocks_completed, held_beat_cycles));
        end
      end else begin
        held_beat_cycles = 0;
      end

      // check that the input opens after a reset
      if (board.ready_watch && rst_n) begin
        if (in_ready === 1'b1) begin
          board.ready_watch = 1'b0;
          if (board.offered_at_release) begin
            $display("bench: in_ready rose %0d cycles after rst_n, with a beat offered from the first cycle", cycle - board.release_cycle);
          end else begin
            $display("bench: in_ready rose %0d cycles after rst_n", cycle - board.release_cycle);
          end
        end else if (cycle - board.release_cycle > 200) begin
          board.ready_watch = 1'b0;
          fail("in_ready did not rise within 200 cycles after rst_n");
        end
      end
    end
    stalled_previous = out_valid === 1'b1 && !out_ready;
    held_output = {out_first, out_last, out_tile, out_data};
    core_settled_previous = core_settled;
    rst_n_previous = rst_n;

    // drive the input stream
    if (accepted_in && in_queue.size() != 0) begin
      void'(in_queue.pop_front());
    end
    if (!in_valid || accepted_in) begin
      if (in_queue.size() != 0 && in_queue[0].pause) begin
        // one cycle with in_valid at 0 before this beat
        in_queue[0].pause = 1'b0;
        in_valid <= 1'b0;
        in_last <= 1'b0;
      end else if (in_queue.size() != 0 && tb_random::below(100) >= in_gap_percent) begin
        in_valid <= 1'b1;
        in_data <= in_queue[0].data;
        in_last <= in_queue[0].last;
      end else begin
        in_valid <= 1'b0;
        in_last <= 1'b0;
      end
    end

    // drive out_ready
    case (ready_mode)
      READY_HIGH: out_ready <= 1'b1;
      READY_LOW: out_ready <= 1'b0;
      READY_RANDOM: out_ready <= tb_random::below(100) < ready_percent;
      READY_HELD: out_ready <= held_ready;
      default: begin
        ready_phase = (ready_phase + 1) % (ready_low_cycles + ready_high_cycles);
        out_ready <= ready_phase >= ready_low_cycles;
      end
    endcase
  end

  // cfg-side monitor
  always @(posedge cfg_clk) begin
    bit cfg_settled;
    bit reset_window;
    cfg_settled = count_reset(cfg_rst_n, cfg_rst_low_cycles, CFG_RESET_SETTLE_CYCLES);
    if (cfg_settled) begin
      cfg_judge = 1'b1;
    end
    reset_window = cfg_settled || cfg_settled_previous;

    if (cfg_judge) begin
      // check the acknowledge in reset
      if (reset_window && cfg_ack !== 1'b0) begin
        fail("cfg_ack is not 0 while the cfg_clk domain is in reset");
      end
      if (!reset_window && $isunknown(cfg_ack)) begin
        fail("cfg_ack is unknown");
      end

      // Check the four-phase handshake. cfg_ack rises only for a request that
      // has been held long enough, also while cfg_rst_n is low. A request held
      // through cfg_rst_n is served again after it, so acks are counted only
      // while cfg_rst_n is high.
      if (cfg_ack === 1'b1 && !cfg_ack_previous) begin
        if (!cfg_req_previous) begin
          fail("cfg_ack rose without cfg_req");
        end else if (cfg_req_edges < ACK_MIN_REQ_EDGES) begin
          fail($sformatf("cfg_ack rose at edge %0d of cfg_req, before a round trip of the crossing", cfg_req_edges));
        end
        if (cfg_rst_n) begin
          if (acks_this_request != 0) begin
            fail("one request acknowledged twice");
          end
          if (!rst_n && ($realtime - rst_fall_time) > ACK_IN_RESET_NS) begin
            fail("request acknowledged while the clk domain is in reset");
          end
          if ($isunknown(cfg_rdata)) begin
            fail("cfg_rdata is unknown with cfg_ack");
          end
          acks_this_request++;
        end
      end
      if (cfg_ack !== 1'b1 && cfg_ack_previous && cfg_req_previous && cfg_rst_low_cycles == 0 && cfg_rst_n) begin
        fail("cfg_ack dropped while cfg_req was still 1");
      end
    end
    if (cfg_req && !cfg_req_previous) begin
      acks_this_request = 0;
    end
    cfg_req_edges = cfg_req ? cfg_req_edges + 1 : 0;
    cfg_ack_previous = cfg_ack === 1'b1;
    cfg_req_previous = cfg_req;
    cfg_settled_previous = cfg_settled;
  end

  // register port master
  task automatic cfg_access(input bit write, input logic [3:0] address, input logic [15:0] data, output logic [15:0] read_data, output bit acknowledged);
    int waited;

    // raise the request
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    if (write) begin
      board.begin_write(address, data);
    end
    cfg_transfers++;

    // wait for the acknowledge
    acknowledged = 1'b0;
    read_data = '0;
    waited = 0;
    while (!acknowledged && waited < CFG_TIMEOUT_CYCLES) begin
      @(posedge cfg_clk);
      waited++;
      if (cfg_ack === 1'b1) begin
        acknowledged = 1'b1;
        read_data = cfg_rdata;
      end
    end
    if (!acknowledged) begin
      fail($sformatf("register %0h %s not acknowledged within %0d cfg_clk cycles", address, write ? "write" : "read", CFG_TIMEOUT_CYCLES));
    end

    // finish the handshake
    cfg_req <= 1'b0;
    if (write) begin
      board.end_write();
    end
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT_CYCLES) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack stays 1 after cfg_req dropped");
    end
    if (acknowledged && write && read_data !== 16'h0000) begin
      fail($sformatf("cfg_rdata is %04h for a write, not 0", read_data));
    end
  endtask

  task automatic cfg_write(input logic [3:0] address, input logic [15:0] data);
    logic [15:0] read_data;
    bit acknowledged;
    cfg_access(1'b1, address, data, read_data, acknowledged);
  endtask

  task automatic cfg_read(input logic [3:0] address, output logic [15:0] data);
    bit acknowledged;
    cfg_access(1'b0, address, '0, data, acknowledged);
  endtask

  task automatic cfg_expect(input logic [3:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    cfg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %0h reads %04h, expected %04h", what, address, data, expected));
    end
  endtask

  task automatic cfg_read_setting(input logic [3:0] address, output logic [15:0] data);
    cfg_read(address, data);
    board.readback(address, data);
  endtask

  task automatic read_settings();
    logic [15:0] data;
    cfg_read_setting(ADDR_THRESHOLD, data);
    cfg_read_setting(ADDR_STEP, data);
    cfg_read_setting(ADDR_BYPASS, data);
  endtask

  // read THRESHOLD, which must hold one of two values
  task automatic expect_threshold(input logic [15:0] first, input logic [15:0] second, input string what, output logic [15:0] data);
    cfg_read_setting(ADDR_THRESHOLD, data);
    if (data !== first && data !== second) begin
      if (first == second) begin
        fail($sformatf("THRESHOLD reads %04h %s, expected %04h", data, what, first));
      end else begin
        fail($sformatf("THRESHOLD reads %04h %s, expected %04h or %04h", data, what, first, second));
      end
    end
  endtask

  // write every setting that may differ
  task automatic set_settings(input settings_t settings);
    settings_t current;
    bit known;
    known = board.settings_known(current);
    if (!known || current.threshold != settings.threshold) begin
      cfg_write(ADDR_THRESHOLD, 16'(settings.threshold));
    end
    if (!known || current.step != settings.step) begin
      cfg_write(ADDR_STEP, 16'(settings.step));
    end
    if (!known || current.bypass != settings.bypass) begin
      cfg_write(ADDR_BYPASS, 16'(settings.bypass));
    end
  endtask

  // input stream
  function automatic void send_beats(input block_data beats, input int count, input int last_at);
    in_item_t item;
    for (int beat = 0; beat < count; beat++) begin
      item.data = beats.beat[beat % BEATS_PER_BLOCK];
      item.last = beat == last_at;
      item.pause = 1'b0;
      in_queue.push_back(item);
    end
  endfunction

  // drop the queued beats, except one already offered
  function automatic void truncate_input();
    while (in_queue.size() > (in_valid ? 1 : 0)) begin
      void'(in_queue.pop_back());
    end
  endfunction

  function automatic void send_block(input block_data beats);
    send_beats(beats, BEATS_PER_BLOCK, BEATS_PER_BLOCK - 1);
  endfunction

  // a block whose last beat follows one cycle with in_valid at 0
  function automatic void send_block_paused(input block_data beats);
    send_block(beats);
    in_queue[in_queue.size() - 1].pause = 1'b1;
  endfunction

  function automatic block_data new_block(input pattern_t pattern, input int weight);
    block_data beats;
    beats = new();
    beats.make(pattern, weight);
    return beats;
  endfunction

  function automatic void send_pattern(input pattern_t pattern, input int weight);
    send_block(new_block(pattern, weight));
  endfunction

  // queue blocks of random pixels at odds of one in random_one_in (none at 0), scenes otherwise
  function automatic void send_blocks(input int count, input int random_one_in);
    /* verilator unroll_disable */
    for (int block = 0; block < count; block++) begin
      if (random_one_in > 0 && tb_random::below(random_one_in) == 0) begin
        send_pattern(PATTERN_RANDOM, -1);
      end else begin
        send_pattern(PATTERN_SCENE, -1);
      end
    end
  endfunction

  // set out_ready and the input gaps of a test
  function automatic void set_traffic(input ready_mode_t mode, input int percent, input int gap_percent);
    ready_mode = mode;
    ready_percent = percent;
    in_gap_percent = gap_percent;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_input_idle(input int timeout);
    int waited;
    waited = 0;
    while ((in_queue.size() != 0 || in_valid) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (in_queue.size() != 0 || in_valid) begin
      fail($sformatf("input stream stalled with %0d beats left (in_ready %0d)", in_queue.size(), in_ready));
      truncate_input();
    end
  endtask

  task automatic wait_drained(input int timeout);
    int waited;
    wait_input_idle(timeout);
    waited = 0;
    while (board.outstanding_blocks() != 0 && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (board.outstanding_blocks() != 0) begin
      board.report_undelivered();
    end
  endtask

  task automatic wait_until_loading(input int low, input int high, input int timeout);
    int waited;
    waited = 0;
    while (!(board.assembly_count >= low && board.assembly_count <= high) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_blocks(input int count, input int timeout);
    int waited;
    waited = 0;
    while (board.blocks_completed < count && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (board.blocks_completed < count) begin
      fail($sformatf("only %0d of %0d blocks accepted in time", board.blocks_completed, count));
    end
  endtask

  // place an asynchronous edge away from the clk edges
  task automatic avoid_clk_edge();
    realtime since;
    since = $realtime - last_clk_edge;
    if (since < 0.05 || since > period_ns - 0.05) begin
      #(0.1);
    end
  endtask

  task automatic core_reset_pulse(input realtime length);
    avoid_clk_edge();
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input realtime length);
    cfg_rst_n = 1'b0;
    #(length);
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(input realtime length);
    avoid_clk_edge();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rst_fall_time = $realtime;
    #(length);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // minimum reset of rst_n (kind 0), cfg_rst_n (1) or both (2)
  task automatic reset_pulse(input int kind);
    case (kind)
      0: core_reset_pulse(reset_min_ns);
      1: cfg_reset_pulse(reset_min_ns);
      default: both_reset_pulse(reset_min_ns);
    endcase
  endtask

  // start at a random point inside a cfg_clk cycle
  task automatic cfg_cycle_offset();
    #(0.4 + 0.001 * tb_random::below(4200));
  endtask

  // reference model against the case files
  function automatic void fail_case(input int index, input int mismatches, input string what);
    if (mismatches != 0) begin
      fail($sformatf("case %s: %0d %s differ from the case file", case_names[index], mismatches, what));
    end
  endfunction

  task automatic check_cases();
    expected_block model;
    int mismatches;

    // Loops that call tasks carry unroll_disable, so Verilator does not copy each body.
    /* verilator unroll_disable */
    for (int index = 0; index < CASE_COUNT; index++) begin
      string folder;
      folder = $sformatf("tests/cases/w%0d/", BLOCK_WIDTH);
      for (int beat = 0; beat < BEATS_PER_BLOCK; beat++) begin
        file_beats[beat] = '1;
      end
      for (int beat = 0; beat < OUT_BEATS_PER_BLOCK; beat++) begin
        file_result[beat] = '1;
      end
      for (int word = 0; word < BANK_WORDS; word++) begin
        file_words[word] = '1;
      end
      $readmemh({folder, case_names[index], ".in.hex"}, file_beats);
      $readmemh({folder, case_names[index], ".out.hex"}, file_result);
      $readmemh({folder, case_names[index], ".words.hex"}, file_words);
      case_beats[index] = new();
      for (int beat = 0; beat < BEATS_PER_BLOCK; beat++) begin
        case_beats[index].beat[beat] = file_beats[beat];
      end

      // compare the words and the result
      model = new();
      model.add_candidate(case_beats[index], case_settings(index));
      mismatches = 0;
      for (int word = 0; word < BANK_WORDS; word++) begin
        if (case_beats[index].word(word) !== file_words[word]) begin
          mismatches++;
        end
      end
      fail_case(index, mismatches, "bank words");
      mismatches = 0;
      for (int beat = 0; beat < OUT_BEATS_PER_BLOCK; beat++) begin
        if (model.image[0][beat] !== file_result[beat]) begin
          if (mismatches == 0) begin
            $display("bench: case %s beat %0d: model %s, case file %s", case_names[index], beat, beat_text(model.image[0][beat]), beat_text(file_result[beat]));
          end
          mismatches++;
        end
      end
      fail_case(index, mismatches, "output beats of the bench model");
    end
    $display("bench: reference model checked against %0d cases in tests/cases/w%0d", CASE_COUNT, BLOCK_WIDTH);
  endtask

  // send one case with its settings
  task automatic send_case(input int index);
    wait_input_idle(20000);
    set_settings(case_settings(index));
    send_block(case_beats[index]);
  endtask

  // figures of the sustained workload
  task automatic test_workload();
    localparam int BLOCKS = 3 * TILES + 1;
    real rate;
    $display("workload: %0d blocks with in_valid and out_ready held high", BLOCKS);
    set_traffic(READY_HIGH, 100, 0);
    board.window_start_block = TILES;
    board.window_end_block = 3 * TILES;
    send_block(case_beats[CASE_DEFAULTS]);
    send_blocks(BLOCKS - 1, 0);
    wait_drained(30000);
    $display("workload: %0d blocks checked, %0d input stall cycles", board.blocks_checked, in_stall_cycles);

    // The start of iteration 1 is not visible at the ports, so tile_cycles counts from the
    // acceptance of the block's last input beat, an upper bound of the tile's own time.
    $display("FIGURE tile_cycles %0d", board.tile_cycles_max);
    if (board.tile_cycles_max > TILE_CYCLES_LIMIT) begin
      fail($sformatf("tile_cycles %0d exceeds %0d", board.tile_cycles_max, TILE_CYCLES_LIMIT));
    end
    if (!board.window_closed) begin
      fail("workload: the rate window did not close");
    end else begin
      rate = real'(board.window_beats * BEAT_PIXELS) / real'(board.window_end_cycle - board.window_start_cycle);
      $display("workload: window of blocks %0d to %0d, %0d beats in %0d cycles", board.window_start_block, board.window_end_block - 1, board.window_beats, board.window_end_cycle - board.window_start_cycle);
      $display("FIGURE output_pixels_per_clock %0.4f", rate);
      if (rate < RATE_LIMIT) begin
        fail($sformatf("output rate %0.4f pixels per clock is below %0.1f", rate, RATE_LIMIT));
      end
    end
  endtask

  // random gaps and random out_ready
  task automatic shuffle_traffic();
    int choice;
    choice = tb_random::below(6);
    in_gap_percent = (tb_random::below(3) == 0) ? 0 : tb_random::range(5, 70);
    case (choice)
      0: ready_mode = READY_HIGH;
      1, 2: begin
        ready_mode = READY_RANDOM;
        ready_percent = tb_random::range(30, 95);
      end
      3: begin
        ready_mode = READY_PATTERN;
        ready_low_cycles = tb_random::range(1, 4);
        ready_high_cycles = tb_random::range(1, 4);
      end
      default: begin
        ready_mode = READY_PATTERN;
        ready_low_cycles = tb_random::range(5, 16);
        ready_high_cycles = tb_random::range(4, 12);
      end
    endcase
  endtask

  task automatic run_shuffled(input int timeout);
    int waited;
    waited = 0;
    while ((in_queue.size() != 0 || in_valid || board.outstanding_blocks() != 0) && waited < timeout) begin
      shuffle_traffic();
      wait_cycles(600);
      waited += 600;
    end
    ready_mode = READY_HIGH;
    wait_drained(20000);
  endtask

  task automatic test_random();
    $display("random: input gaps and out_ready patterns, settings of case ties");
    send_case(CASE_TIES);
    send_blocks(7, 2);
    run_shuffled(60000);
    $display("random: %0d blocks checked, settings of case noise", board.blocks_checked);
    send_case(CASE_NOISE);
    send_blocks(7, 2);
    run_shuffled(60000);
    $display("random: %0d blocks checked", board.blocks_checked);
  endtask

  // out_ready low for thousands of cycles with two tiles in iteration 4
  task automatic test_stall();
    int waited;
    write_under_stall();
    $display("stall: long out_ready stalls with two tiles mid-block");
    set_traffic(READY_HIGH, 100, 0);
    send_case(CASE_STEP3);
    send_blocks(19, 0);
    /* verilator unroll_disable */
    for (int stall = 0; stall < 2; stall++) begin
      waited = 0;
      while (board.tiles_mid_block() < 2 && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (board.tiles_mid_block() < 2) begin
        fail("stall: two tiles never were mid-block at once");
      end
      $display("stall: out_ready low for %0d cycles from cycle %0d, %0d tiles mid-block", 2400 - 300 * stall, cycle, board.tiles_mid_block());
      ready_mode = READY_LOW;
      wait_cycles(2400 - 300 * stall);
      if (out_valid !== 1'b1) begin
        fail("stall: no beat waiting at the end of the stall");
      end
      $display("stall: %0d tiles mid-block at the end of the stall", board.tiles_mid_block());
      ready_mode = READY_HIGH;
      wait_cycles(1200);
    end

    // exercise the credit loop with short patterns
    /* verilator unroll_disable */
    for (int pattern = 0; pattern < 6; pattern++) begin
      ready_mode = READY_PATTERN;
      ready_low_cycles = (pattern < 3) ? pattern + 1 : 3 * pattern;
      ready_high_cycles = (pattern % 2 == 0) ? 1 : 3;
      wait_cycles(700);
    end
    ready_mode = READY_HIGH;
    wait_drained(30000);
    $display("stall: %0d blocks checked", board.blocks_checked);
  endtask

  // From reset on with out_ready low, fill every tile and then every bank 0, so that eight
  // blocks wait for iteration 1: each tile loads block b, stalls in iteration 4 and then loads
  // block b + 8. Each last beat follows one cycle with in_valid at 0 and is taken while its
  // tile is free. The first beat of block 2 * TILES then waits for tile 0 with in_ready at 0.
  // A write made then must not reach any of the sixteen blocks, and that block takes it.
  task automatic write_under_stall();
    localparam int BLOCKS = 2 * TILES;
    localparam int HOLD_CYCLES = 200;
    settings_t old_settings;
    settings_t new_settings;
    int first_block;
    int checked;
    int rises;
    logic [15:0] data;
    old_settings = '{threshold: 12'd40, step: 2'd3, bypass: 1'b0};
    new_settings = '{threshold: 12'd300, step: 2'd0, bypass: 1'b0};
    ready_mode = READY_LOW;
    wait_input_idle(20000);
    set_settings(old_settings);
    first_block = board.blocks_completed;
    checked = board.blocks_checked;
    $display("stall: %0d blocks with out_ready low, a cycle with in_valid at 0 before each last beat, then a THRESHOLD and STEP write", BLOCKS + 1);
    /* verilator unroll_disable */
    for (int block = 0; block <= BLOCKS; block++) begin
      send_block_paused(new_block(PATTERN_RANDOM, -1));
    end
    wait_blocks(first_block + BLOCKS, 20000);

    // the next block waits for tile 0
    rises = 0;
    repeat (HOLD_CYCLES) begin
      @(posedge clk);
      if (in_ready === 1'b1) begin
        rises++;
      end
    end
    cfg_read(ADDR_STATUS, data);
    if (data !== 16'h0000) begin
      fail($sformatf("stall: STATUS reads %04h with a block waiting in every bank 0", data));
    end
    if (rises != 0 || !in_valid || board.blocks_completed != first_block + BLOCKS || board.assembly_count != 0) begin
      fail($sformatf("stall: %0d blocks and %0d beats accepted, in_ready 1 in %0d of %0d cycles with the next block offered",
        board.blocks_completed - first_block, board.assembly_count, rises, HOLD_CYCLES));
    end
    if (board.blocks_checked != checked || out_ready !== 1'b0) begin
      fail("stall: output moved before the write");
    end
    $display("stall: %0d blocks accepted, %0d beats waited after the first of their block, at most %0d cycles",
      board.blocks_completed - first_block, held_beats, held_beat_max);

    // write, then release the output
    set_settings(new_settings);
    $display("stall: write acknowledged at cycle %0d, releasing out_ready", cycle);
    wait_cycles(100);
    ready_mode = READY_HIGH;
    wait_drained(30000);
    /* verilator unroll_disable */
    for (int block = 0; block < BLOCKS; block++) begin
      check_block_settings(first_block + block, old_settings, "stall");
    end
    check_block_settings(first_block + BLOCKS, new_settings, "stall");
    $display("stall: %0d blocks checked", board.blocks_checked);
  endtask

  // two different blocks back to back into each tile's bank 0
  task automatic test_banks();
    block_data first;
    block_data second;
    block_data beats;
    $display("banks: blocks b and b+8 are complements of each other");
    set_traffic(READY_HIGH, 100, 0);
    wait_input_idle(100);
    set_settings(case_settings(CASE_NOISE));
    first = new_block(PATTERN_SCENE, -1);
    second = case_beats[CASE_NOISE];
    send_block(first);
    send_block(second);
    send_blocks(TILES - 2, 1);
    beats = new();
    beats.complement(first);
    send_block(beats);
    beats.complement(second);
    send_block(beats);
    send_blocks(TILES - 2, 0);
    send_block(first);
    send_block(second);
    wait_drained(30000);
    $display("banks: %0d blocks checked", board.blocks_checked);
  endtask

  // settings written during traffic
  task automatic random_setting_write();
    settings_t current;
    int choice;
    logic [15:0] data;
    choice = tb_random::below(10);
    void'(board.settings_known(current));
    data = 16'(tb_random::word()) & 16'hf000;
    if (choice < 5) begin
      case (tb_random::below(4))
        0: data[11:0] = 12'(tb_random::below(8));
        1: data[11:0] = 12'(tb_random::range(8, 300));
        2: data[11:0] = 12'hfff;
        default: data[11:0] = 12'(tb_random::word());
      endcase
      cfg_write(ADDR_THRESHOLD, data);
    end else if (choice < 8) begin
      data[1:0] = 2'(tb_random::word());
      data[11:2] = 10'(tb_random::word());
      cfg_write(ADDR_STEP, data);
    end else begin
      data[0] = !current.bypass;
      data[11:1] = 11'(tb_random::word());
      cfg_write(ADDR_BYPASS, data);
    end
  endtask

  task automatic test_settings();
    localparam int BLOCKS = 24;
    int writes;
    int mid_load;
    int boundary;
    logic [15:0] data;
    $display("settings: writes during traffic, %0d blocks", BLOCKS);
    set_traffic(READY_RANDOM, 85, 10);
    send_case(CASE_STEP1);
    send_blocks(BLOCKS - 1, 3);
    writes = 0;
    mid_load = 0;
    boundary = 0;
    while (board.blocks_completed < BLOCKS - 1 && writes < 60) begin
      case (tb_random::below(6))
        0: wait_cycles(tb_random::range(20, 400));
        1, 2: begin
          wait_until_loading(32, BEATS_PER_BLOCK - 200, 8000);
          mid_load++;
        end
        3, 4: begin
          wait_until_loading(BEATS_PER_BLOCK - tb_random::range(1, 48), BEATS_PER_BLOCK - 1, 8000);
          boundary++;
        end
        default: begin
          wait_cycles(tb_random::range(20, 200));
          cfg_read_setting(4'(tb_random::below(3)), data);
        end
      endcase
      random_setting_write();
      writes++;
    end
    $display("settings: %0d writes (%0d inside a load, %0d near a block start)", writes, mid_load, boundary);
    ready_mode = READY_HIGH;
    wait_drained(30000);
    read_settings();
    $display("settings: %0d blocks checked, %0d of them with either setting", board.blocks_checked, board.ambiguous_blocks);
    settings_per_block();
  endtask

  // wait for the first beat of a block
  task automatic wait_block_started(input int number, input int timeout);
    int waited;
    waited = 0;
    while (!(board.blocks_completed == number && board.assembly_count > 0) && board.blocks_completed <= number && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (board.blocks_completed != number || board.assembly_count == 0) begin
      fail($sformatf("block %0d did not start loading in time (%0d blocks accepted)", number, board.blocks_completed));
    end
  endtask

  // check that each block was taken with exactly its own settings
  task automatic check_block_settings(input int number, input settings_t expected, input string what);
    if (!board.accepted_candidates.exists(number)) begin
      fail($sformatf("%s: block %0d was never accepted", what, number));
    end else if (board.accepted_candidates[number] != 1 || board.accepted_settings[number] != expected) begin
      fail($sformatf("%s: block %0d is scored with %0d candidates (%s), not only with %s", what, number,
        board.accepted_candidates[number], settings_text(board.accepted_settings[number]), settings_text(expected)));
    end
  endtask

  // Blocks b and b + 8 go to the same tile, and each block has settings of its own. The
  // writes for a block run while the block before it loads, so in_valid never drops and every
  // write has been acknowledged before the first beat of its block is offered. The output
  // is held until block 8 starts and then runs at half rate to stretch iteration 4, so block
  // b + 8 reaches bank 0 while block b still runs iteration 4.
  task automatic settings_per_block();
    localparam int BLOCKS = 2 * TILES;
    localparam int OVERLAP_MIN_CYCLES = 100;
    localparam int BYPASS_PICKS = 4;

    // bypass on one block of each tile pair at most
    int bypass_blocks [BYPASS_PICKS] = '{2, 5, 11, 14};
    settings_t plan [BLOCKS];
    int first_block;
    int tile;
    int overlap_best [TILES];
    int overlap_min;

    // choose settings that differ from the previous block and from the block before on the tile
    /* verilator unroll_disable */
    for (int k = 0; k < BLOCKS; k++) begin
      settings_t previous;
      settings_t same_tile;
      previous = (k == 0) ? board.settings_candidates[0] : plan[k - 1];
      same_tile = (k < TILES) ? previous : plan[k - TILES];
      do begin
        plan[k].step = STEP_SEL_BITS'(tb_random::below(4));
      end while (plan[k].step == previous.step || plan[k].step == same_tile.step);
      do begin
        plan[k].threshold = THRESH_BITS'(tb_random::range(8, 400));
      end while (plan[k].threshold == previous.threshold || plan[k].threshold == same_tile.threshold);
      plan[k].bypass = 1'b0;
      foreach (bypass_blocks[i]) begin
        if (bypass_blocks[i] == k) begin
          plan[k].bypass = 1'b1;
        end
      end
    end

    $display("settings: %0d blocks back to back from cycle %0d, new settings before each block", BLOCKS, cycle);
    ready_mode = READY_LOW;
    ready_low_cycles = 1;
    ready_high_cycles = 1;
    in_gap_percent = 0;
    wait_input_idle(20000);
    first_block = board.blocks_completed;
    set_settings(plan[0]);
    send_pattern(PATTERN_SCENE, -1);

    // write the settings of the next block while this one loads
    /* verilator unroll_disable */
    for (int k = 0; k < BLOCKS; k++) begin
      wait_block_started(first_block + k, 20000);
      if (k == TILES) begin
        ready_mode = READY_PATTERN;
      end
      if (k + 1 < BLOCKS) begin
        set_settings(plan[k + 1]);
        if (board.blocks_completed != first_block + k || in_queue.size() < 2) begin
          fail($sformatf("settings: the writes for block %0d outlasted the load of block %0d", first_block + k + 1, first_block + k));
        end
        send_pattern(PATTERN_SCENE, -1);
      end
    end
    wait_drained(30000);

    // check the settings, and that every tile loaded while running iteration 4
    for (int t = 0; t < TILES; t++) begin
      overlap_best[t] = -1;
    end
    /* verilator unroll_disable */
    for (int k = 0; k < BLOCKS; k++) begin
      check_block_settings(first_block + k, plan[k], "settings per block");
      if (k + TILES < BLOCKS && board.successor_overlap.exists(first_block + k)) begin
        tile = (first_block + k) % TILES;
        if (board.successor_overlap[first_block + k] > overlap_best[tile]) begin
          overlap_best[tile] = board.successor_overlap[first_block + k];
        end
      end
    end
    overlap_min = overlap_best[0];
    for (int t = 1; t < TILES; t++) begin
      if (overlap_best[t] < overlap_min) begin
        overlap_min = overlap_best[t];
      end
    end
    $display("settings: on every tile block b + 8 was loaded at least %0d cycles before block b ended", overlap_min);
    if (overlap_min < OVERLAP_MIN_CYCLES) begin
      fail($sformatf("settings: a tile did not load its next block %0d cycles before the end of the current one", OVERLAP_MIN_CYCLES));
    end
    ready_mode = READY_HIGH;
  endtask

  // settings and pixel extremes
  task automatic send_with_settings(input pattern_t pattern, input int weight, input int threshold, input int step, input bit bypass);
    settings_t settings;
    settings.threshold = THRESH_BITS'(threshold);
    settings.step = STEP_SEL_BITS'(step);
    settings.bypass = bypass;
    wait_input_idle(20000);
    set_settings(settings);
    send_pattern(pattern, weight);
  endtask

  task automatic test_extremes();
    $display("extremes: %0d cases and saturating patterns", CASE_COUNT);
    set_traffic(READY_HIGH, 100, 0);
    /* verilator unroll_disable */
    for (int index = 0; index < CASE_COUNT; index++) begin
      send_case(index);
    end
    /* verilator unroll_disable */
    for (int step = 0; step < 4; step++) begin
      send_with_settings(PATTERN_ROW_STRIPES, 15, 4095, step, 1'b0);
    end
    send_with_settings(PATTERN_COLUMN_STRIPES, 15, 4095, 0, 1'b0);
    send_with_settings(PATTERN_FLAT_HIGH, 15, 4095, 0, 1'b0);
    send_with_settings(PATTERN_FLAT_LOW, 15, 4095, 0, 1'b0);
    send_with_settings(PATTERN_IMPULSES, -1, 1, 1, 1'b0);
    send_with_settings(PATTERN_RANDOM, 15, 4094, 0, 1'b0);
    send_with_settings(PATTERN_CHECKER, -1, 4095, 0, 1'b1);
    send_with_settings(PATTERN_RAMP, 7, 2048, 1, 1'b0);
    wait_drained(30000);
    $display("extremes: %0d blocks checked", board.blocks_checked);
  endtask

  // malformed blocks
  task automatic read_when_idle(input logic [3:0] address, output logic [15:0] data);
    wait_input_idle(20000);
    wait_cycles(20);
    cfg_read(address, data);
  endtask

  task automatic check_errors(input string what);
    logic [15:0] data;
    read_when_idle(ADDR_ERRORS, data);
    if (data !== 16'(board.errors_model)) begin
      fail($sformatf("%s: ERRORS reads %0d, expected %0d", what, data, board.errors_model));
    end else begin
      $display("bench: %s, ERRORS reads %0d", what, data);
    end
  endtask

  // Read BLOCKS while traffic may run. The value must lie between the
  // scoreboard's counts at the request and at the acknowledge.
  task automatic read_blocks(input string what, output logic [15:0] data);
    int low;
    int high;
    bit acknowledged;
    low = board.blocks_model;
    cfg_access(1'b0, ADDR_BLOCKS, '0, data, acknowledged);
    high = board.blocks_model;
    if (!acknowledged) begin
      return;
    end
    if (16'(data - 16'(low)) > 16'(high - low)) begin
      if (low == high) begin
        fail($sformatf("%s: BLOCKS reads %0d, expected %0d", what, data, low));
      end else begin
        fail($sformatf("%s: BLOCKS reads %0d, expected %0d to %0d", what, data, low, high));
      end
    end
  endtask

  // BLOCKS once every accepted block has left, against the feeder model too
  task automatic check_blocks(input string what);
    logic [15:0] data;
    int accepted;
    wait_drained(30000);
    wait_cycles(20);
    accepted = (board.blocks_completed - board.completed_at_release) % 65536;
    if (board.blocks_model != accepted) begin
      fail($sformatf("bench: %s, the scoreboard counts %0d blocks delivered and the feeder model %0d accepted", what, board.blocks_model, accepted));
    end
    read_blocks(what, data);
    $display("bench: %s, BLOCKS reads %0d", what, data);
  endtask

  task automatic check_discarding(input bit expected);
    logic [15:0] data;
    read_when_idle(ADDR_STATUS, data);
    if (data[8] !== expected || data[15:9] !== 7'd0) begin
      fail($sformatf("STATUS reads %04h, discarding bit expected %0d", data, expected));
    end
  endtask

  // Drop a block a few clk cycles after an ERRORS write was performed, while
  // its handshake still runs. The clk side performs a write once, at most four
  // clk cycles after xreq rises, so the count must keep the drop.
  task automatic drop_after_clear();
    block_data beats;
    beats = new_block(PATTERN_RANDOM, -1);
    /* verilator unroll_disable */
    for (int offset = 4; offset <= 8; offset++) begin
      send_beats(beats, 5, -1);
      wait_input_idle(2000);
      fork
        cfg_write(ADDR_ERRORS, 16'h0000);
        begin
          // cfg_req at the first cfg_clk edge, hold registers at the second, xreq at the third
          repeat (3) @(posedge cfg_clk);
          repeat (offset) @(posedge clk);
          send_beats(beats, 1, 0);
        end
      join
      board.errors_model = 1;
      check_errors($sformatf("after a block dropped %0d clk cycles into an ERRORS write", offset));
    end
  endtask

  task automatic test_malformed();
    block_data beats;
    int expected_blocks;
    $display("malformed: early, late and missing in_last");
    set_traffic(READY_RANDOM, 80, 5);
    beats = new_block(PATTERN_RANDOM, -1);

    // early in_last
    send_block(case_beats[CASE_DEFAULTS]);
    send_beats(beats, 100, 99);
    send_pattern(PATTERN_SCENE, -1);
    send_beats(beats, 1, 0);
    send_beats(beats, BEATS_PER_BLOCK - 1, BEATS_PER_BLOCK - 2);
    send_pattern(PATTERN_SCENE, -1);
    check_errors("after three early in_last");

    // late in_last, paused while the feeder discards
    send_beats(beats, BEATS_PER_BLOCK + 10, -1);
    check_discarding(1'b1);
    send_beats(beats, 27, 26);
    check_discarding(1'b0);
    send_pattern(PATTERN_SCENE, -1);

    // missing in_last swallows the next block
    send_beats(beats, BEATS_PER_BLOCK, -1);
    send_pattern(PATTERN_SCENE, -1);
    send_pattern(PATTERN_SCENE, -1);
    send_beats(beats, BEATS_PER_BLOCK + 1, BEATS_PER_BLOCK);
    send_pattern(PATTERN_SCENE, -1);
    ready_mode = READY_HIGH;
    wait_drained(30000);
    expected_blocks = 6;
    if (board.blocks_completed != expected_blocks || board.errors_model != 6 || board.next_tile != expected_blocks) begin
      fail($sformatf("bench: feeder model counts %0d blocks and %0d errors", board.blocks_completed, board.errors_model));
    end
    check_errors("after six malformed blocks");
    check_blocks("after six malformed and six well-formed blocks");
    cfg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS when idle");

    // clear the count and drop one more
    cfg_write(ADDR_ERRORS, 16'ha5a5);
    check_errors("after a write to ERRORS");
    send_beats(beats, 5, 4);
    send_pattern(PATTERN_SCENE, -1);
    wait_drained(30000);
    check_errors("after one more early in_last");
    drop_after_clear();

    // let any output of the dropped blocks appear
    wait_cycles(4500);
    $display("malformed: %0d blocks checked, %0d dropped", board.blocks_checked, board.drops_total);
  endtask

  // ERRORS saturates at ffff
  task automatic test_saturation();
    block_data beats;
    in_item_t item;
    $display("saturation: 65537 one-beat blocks");
    set_traffic(READY_HIGH, 100, 0);
    beats = new_block(PATTERN_RANDOM, -1);
    item.data = beats.beat[0];
    item.last = 1'b1;
    item.pause = 1'b0;
    for (int beat = 0; beat < 65537; beat++) begin
      in_queue.push_back(item);
    end
    wait_input_idle(200000);
    check_errors("after 65537 one-beat blocks");
    send_block(case_beats[CASE_DEFAULTS]);
    wait_drained(30000);
    check_errors("after a well-formed block");
  endtask

  // Step the output one beat at a time until a last beat waits on out_* with
  // out_ready low. Each step is decided at a falling clk edge and passed on
  // by the driver at the next rising edge, because Verilator can let a task's
  // nonblocking assignment made at a rising edge reach the design at that
  // same edge.
  task automatic hold_last_beat(input int timeout);
    int waited;
    held_ready = 1'b0;
    ready_mode = READY_HELD;
    waited = 0;
    while (waited < timeout) begin
      @(negedge clk);
      waited++;
      if (out_ready) begin
        held_ready = 1'b0;
      end else if (out_valid === 1'b1 && out_last === 1'b1) begin
        break;
      end else begin
        held_ready = out_valid === 1'b1;
      end
    end
    if (waited >= timeout) begin
      fail($sformatf("blocks: no last beat reached out_* within %0d cycles", timeout));
    end
  endtask

  // tell whether a time ahead of now falls at least 100 ps from every clk edge
  function automatic bit clear_of_clk(input realtime ahead);
    realtime phase;
    phase = $realtime + ahead - last_clk_edge;
    phase = phase - period_ns * $floor(phase / period_ns);
    return phase > 0.1 && phase < period_ns - 0.1;
  endfunction

  // Read BLOCKS with the held last beat transferred at a given clk edge from the
  // edge that performs the read. The request rises at cfg_clk edge C0, the port
  // loads its hold registers at C1 and raises xreq at C2, the synchronizer
  // passes it at the first and second clk edges after C2, and the read-data
  // hold register is loaded at the third (edge 0 here).
  task automatic read_at_last_beat(input int offset);
    logic [15:0] data;
    logic [15:0] count_before;
    logic [15:0] expected;
    bit acknowledged;
    realtime xreq_time;
    realtime rise_time;
    int rise_index;

    // let the port return to idle, then place C2 clear of the clk edges
    repeat (4) @(posedge cfg_clk);
    while (!clear_of_clk(3 * CFG_PERIOD_NS)) begin
      @(posedge cfg_clk);
    end
    count_before = 16'(board.blocks_model);

    // From C1 on, number each rising clk edge from C2 and hold out_ready high
    // for the one cycle that ends at edge offset.
    fork
      cfg_access(1'b0, ADDR_BLOCKS, '0, data, acknowledged);
      begin
        repeat (2) @(posedge cfg_clk);
        xreq_time = $realtime + CFG_PERIOD_NS;
        do begin
          @(negedge clk);
          rise_time = $realtime + clk_low;
          if (rise_time > xreq_time) begin
            rise_index = int'($floor((rise_time - xreq_time) / period_ns)) - 2;
            if (rise_index == -2 && rise_time - xreq_time < 0.1) begin
              fail("blocks: a clk edge falls within 100 ps of xreq");
            end
          end else begin
            rise_index = -3 - int'($floor((xreq_time - rise_time) / period_ns));
            if (rise_index == -3 && xreq_time - rise_time < 0.1) begin
              fail("blocks: a clk edge falls within 100 ps of xreq");
            end
          end
          held_ready = rise_index == offset - 1;
        end while (rise_index < offset);
      end
    join

    // Counted if transferred two or more edges before the read, not otherwise
    expected = (offset <= -2) ? count_before + 16'd1 : count_before;
    if (16'(board.blocks_model) != count_before + 16'd1) begin
      fail($sformatf("blocks: the held last beat was not transferred at edge %0d of the read", offset));
    end
    if (!acknowledged || data !== expected) begin
      fail($sformatf("blocks: last beat transferred at edge %0d of the read, BLOCKS reads %0d, expected %0d", offset, data, expected));
    end else begin
      $display("blocks: last beat transferred at edge %0d of the read, BLOCKS reads %0d (%0d before the transfer)", offset, data, count_before);
    end
  endtask

  // BLOCKS after blocks, dropped blocks, each reset alone, and reads timed
  // against the transfer of a last beat
  task automatic test_blocks();
    localparam int RUN_BLOCKS = 10;
    localparam int HELD_BLOCKS = 6;
    int offsets [5] = '{0, -2, -1, 0, 1};
    int expected;
    int delivered;
    int waited;
    block_data beats;
    logic [15:0] data;
    $display("blocks: a run, malformed blocks, each reset alone and timed reads");

    // a run of blocks, read while it runs
    set_traffic(READY_RANDOM, 75, 10);
    send_blocks(RUN_BLOCKS, 2);
    /* verilator unroll_disable */
    for (int read = 0; read < 8; read++) begin
      wait_cycles(tb_random::range(400, 1200));
      read_blocks("during a run of blocks", data);
    end
    expected = RUN_BLOCKS;
    check_blocks($sformatf("after a run of %0d blocks", RUN_BLOCKS));
    if (board.blocks_model != expected) begin
      fail($sformatf("blocks: the scoreboard counts %0d blocks, the test sent %0d", board.blocks_model, expected));
    end

    // well-formed blocks between dropped ones
    beats = new_block(PATTERN_RANDOM, -1);
    send_pattern(PATTERN_SCENE, -1);
    send_beats(beats, 200, 199);
    send_pattern(PATTERN_SCENE, -1);
    send_beats(beats, BEATS_PER_BLOCK, -1);
    send_pattern(PATTERN_SCENE, -1);
    send_pattern(PATTERN_SCENE, -1);
    /* verilator unroll_disable */
    for (int drop = 0; drop < 3; drop++) begin
      send_beats(beats, 1, 0);
    end
    send_pattern(PATTERN_SCENE, -1);
    expected += 4;
    check_blocks("after 4 well-formed blocks among 5 dropped ones");
    check_errors("after 5 dropped blocks");
    if (board.blocks_model != expected || board.errors_model != 5) begin
      fail($sformatf("blocks: the scoreboard counts %0d blocks and %0d drops, the test sent %0d and 5", board.blocks_model, board.errors_model, expected));
    end

    // writes leave the count alone
    cfg_write(ADDR_BLOCKS, 16'h0000);
    cfg_write(ADDR_BLOCKS, 16'hffff);
    check_blocks("after writes of 0000 and ffff to BLOCKS");

    // cfg_rst_n alone, idle, then with a read held through it in traffic
    $display("blocks: cfg_rst_n alone with BLOCKS at %0d", board.blocks_model);
    cfg_reset_pulse(reset_min_ns);
    check_blocks("after cfg_rst_n alone");
    set_traffic(READY_RANDOM, 75, 10);
    send_blocks(4, 0);
    wait_blocks(board.blocks_completed + 3, 20000);
    wait_cycles(tb_random::range(1500, 2500));
    fork
      read_blocks("read held through cfg_rst_n", data);
      begin
        repeat (3) @(posedge cfg_clk);
        cfg_cycle_offset();
        cfg_reset_pulse(reset_min_ns + 20.0);
      end
    join
    $display("blocks: read held through cfg_rst_n returns %0d", data);
    expected += 4;
    check_blocks("after cfg_rst_n in traffic");

    // reads timed against the transfer of a held last beat
    set_traffic(READY_HIGH, 100, 0);
    send_blocks(HELD_BLOCKS, 0);
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++) begin
      hold_last_beat(20000);
      read_at_last_beat(offsets[i]);
    end
    ready_mode = READY_HIGH;
    expected += HELD_BLOCKS;
    check_blocks("after the timed reads");
    if (board.blocks_model != expected) begin
      fail($sformatf("blocks: the scoreboard counts %0d blocks, the test sent %0d", board.blocks_model, expected));
    end

    // rst_n alone while blocks leave, right after a last beat
    set_traffic(READY_RANDOM, 80, 0);
    send_blocks(10, 0);
    wait_blocks(board.blocks_completed + 6, 20000);
    delivered = board.blocks_model;
    waited = 0;
    while (board.blocks_model == delivered && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (board.blocks_model == delivered) begin
      fail("blocks: no block left the design before rst_n");
    end
    $display("blocks: rst_n alone at cycle %0d with BLOCKS at %0d, right after a last beat", cycle, board.blocks_model);
    core_reset_pulse(reset_min_ns);
    wait_cycles(2);
    read_blocks("right after rst_n alone", data);
    if (data !== 16'h0000) begin
      fail($sformatf("blocks: BLOCKS reads %0d after rst_n, expected 0", data));
    end
    ready_mode = READY_HIGH;
    check_blocks("after rst_n alone and the blocks that followed it");
    $display("blocks: %0d blocks accepted and counted after rst_n", board.blocks_completed - board.completed_at_release);
  endtask

  // rst_n while a tile is part way through the beats of a block. The tile's
  // beat count must start again at the reset: its next block has to begin
  // with out_first and end with out_last, which the scoreboard checks on
  // every beat.
  task automatic reset_during_output();
    int tile;
    int beat;
    int waited;
    int checked_before;
    tile = -1;
    beat = 0;
    ready_mode = READY_HIGH;
    send_blocks(TILES, 0);
    waited = 0;
    while (tile < 0 && waited < OUTPUT_RESET_TIMEOUT) begin
      @(negedge clk);
      waited++;
      for (int t = 0; t < TILES; t++) begin
        if (tile < 0 && board.expected_queue[t].size() != 0 &&
            board.expected_queue[t][0].next_beat >= OUTPUT_RESET_BEAT) begin
          tile = t;
          beat = board.expected_queue[t][0].next_beat;
        end
      end
    end
    if (tile < 0) begin
      fail($sformatf("reset: no tile sent beat %0d of a block within %0d cycles", OUTPUT_RESET_BEAT, OUTPUT_RESET_TIMEOUT));
      return;
    end
    $display("reset: rst_n after beat %0d of %0d of a block on tile %0d", beat, OUT_BEATS_PER_BLOCK, tile);
    core_reset_pulse(100 * period_ns);
    // after the reset the feeder fills tiles 0, 1, ... in turn
    checked_before = board.tile_blocks_checked[tile];
    send_blocks(tile + 1, 0);
    wait_drained(30000);
    if (board.tile_blocks_checked[tile] == checked_before) begin
      fail($sformatf("reset: no block of tile %0d was checked after the rst_n during its output", tile));
    end else begin
      $display("reset: blocks of tile %0d checked whole after the rst_n during its output: %0d",
        tile, board.tile_blocks_checked[tile] - checked_before);
    end
  endtask

  // each reset alone in mid-traffic
  task automatic test_reset();
    logic [15:0] data;
    logic [15:0] old_threshold;
    logic [15:0] new_threshold;
    logic [15:0] count;
    $display("reset: rst_n and cfg_rst_n alone in mid-traffic");
    set_traffic(READY_RANDOM, 80, 0);
    send_case(CASE_STEP2);
    send_blocks(7, 0);

    // rst_n with a write in flight
    wait_blocks(4, 20000);
    wait_until_loading(100, 300, 8000);
    $display("reset: rst_n during a THRESHOLD write, at cycle %0d of a load", board.assembly_count);
    fork
      cfg_write(ADDR_THRESHOLD, 16'h02aa);
      begin
        repeat (2) @(posedge cfg_clk);
        cfg_cycle_offset();
        core_reset_pulse(150 * period_ns);
      end
    join
    expect_threshold(16'h0020, 16'h02aa, "after rst_n during a write", data);
    read_blocks("after rst_n during a write", count);
    cfg_expect(ADDR_STEP, 16'h0000, "STEP after rst_n");
    cfg_expect(ADDR_BYPASS, 16'h0000, "BYPASS after rst_n");
    while (board.errors_model == 0 && in_queue.size() != 0) begin
      @(posedge clk);
    end
    if (board.errors_model != 1) begin
      fail("bench: the resumed stream was not dropped by the feeder model");
    end
    cfg_expect(ADDR_ERRORS, 16'h0001, "ERRORS after the stream resumed mid-block");
    send_blocks(6, 0);

    // rst_n alone, then a read in the first cfg_clk cycle
    cfg_write(ADDR_STEP, 16'h0003);
    wait_blocks(board.blocks_completed + 2, 20000);
    wait_until_loading(200, 400, 8000);
    $display("reset: rst_n alone at cycle %0d of a load, read right after it", board.assembly_count);
    cfg_cycle_offset();
    core_reset_pulse(100 * period_ns);
    cfg_expect(ADDR_STEP, 16'h0000, "STEP read in the first cfg_clk cycle after rst_n");
    read_blocks("after rst_n alone", count);

    // cfg_rst_n while a write waits, request held
    send_blocks(8, 0);
    wait_blocks(board.blocks_completed + 2, 20000);
    cfg_read_setting(ADDR_THRESHOLD, old_threshold);
    new_threshold = ~old_threshold & 16'h0fff;
    $display("reset: cfg_rst_n during a THRESHOLD write with cfg_req held");
    fork
      cfg_write(ADDR_THRESHOLD, new_threshold);
      begin
        repeat (3) @(posedge cfg_clk);
        cfg_cycle_offset();
        cfg_reset_pulse(reset_min_ns + 20.0);
      end
    join
    expect_threshold(new_threshold, new_threshold, "after a held write through cfg_rst_n", data);

    // cfg_rst_n while a write is in flight, request dropped
    old_threshold = data;
    new_threshold = 16'h0555;
    $display("reset: cfg_rst_n during a THRESHOLD write with cfg_req dropped");
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= 1'b1;
    cfg_addr <= ADDR_THRESHOLD;
    cfg_wdata <= new_threshold;
    board.begin_write(ADDR_THRESHOLD, new_threshold);
    repeat (3) @(posedge cfg_clk);
    cfg_cycle_offset();
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    board.pending_disturbed = 1'b1;
    board.end_write();
    #(reset_min_ns + 10.0);
    cfg_rst_n = 1'b1;
    expect_threshold(old_threshold, new_threshold, "after cfg_rst_n", data);
    $display("reset: THRESHOLD reads %04h after the interrupted write", data);

    ready_mode = READY_HIGH;
    wait_drained(30000);
    check_errors("after both rst_n pulses");

    // register access raised well inside a long rst_n
    $display("reset: THRESHOLD write %0d cycles into a reset of %0d cycles", LONG_RESET_REQUEST_CYCLES, LONG_RESET_CYCLES);
    cfg_write(ADDR_THRESHOLD, 16'h0abc);
    cfg_write(ADDR_STEP, 16'h0002);
    access_in_long_reset(1'b1, ADDR_THRESHOLD, 16'h0133, data);
    expect_threshold(16'h0133, 16'h0133, "after a write raised inside rst_n", data);
    cfg_expect(ADDR_STEP, 16'h0000, "STEP after a write raised inside rst_n");
    cfg_expect(ADDR_ERRORS, 16'h0000, "ERRORS after a write raised inside rst_n");

    $display("reset: THRESHOLD read %0d cycles into a reset of %0d cycles", LONG_RESET_REQUEST_CYCLES, LONG_RESET_CYCLES);
    cfg_write(ADDR_STEP, 16'h0001);
    access_in_long_reset(1'b0, ADDR_THRESHOLD, 16'h0000, data);
    if (data !== 16'h0020) begin
      fail($sformatf("THRESHOLD read raised inside rst_n returns %04h, expected the reset value 0020", data));
    end
    cfg_expect(ADDR_STEP, 16'h0000, "STEP after a read raised inside rst_n");

    // cfg_rst_n over a read that the requester drops
    abandoned_read_sweep();

    // rst_n in the middle of a block's output
    reset_during_output();
    $display("reset: %0d blocks checked", board.blocks_checked);
  endtask

  // watch cfg_ack for some edges of one clock after rst_n rises
  task automatic watch_ack_low(input bit on_cfg_clk, input int edges);
    int after;
    after = 0;
    while (after < edges && !long_reset_finished) begin
      if (on_cfg_clk) begin
        @(posedge cfg_clk);
      end else begin
        @(posedge clk);
      end
      if (cfg_ack === 1'b1) begin
        if (long_reset_released) begin
          fail($sformatf("cfg_ack is 1 at %s edge %0d after rst_n rose (request raised inside the reset)", on_cfg_clk ? "cfg_clk" : "clk", after + 1));
        end else begin
          fail("cfg_ack is 1 while rst_n is low (request raised inside the reset)");
        end
        break;
      end
      if (long_reset_released) begin
        after++;
      end
    end
  endtask

  // Hold rst_n low with cfg_rst_n high and raise one access well inside the reset. cfg_ack
  // changes only on cfg_clk, and xack cannot rise before rst_n does, so cfg_ack must still
  // read 0 at the second cfg_clk edge after the release (and for a few clk cycles).
  task automatic access_in_long_reset(input bit write, input logic [3:0] address, input logic [15:0] data, output logic [15:0] read_data);
    realtime release_time;
    bit acknowledged;
    long_reset_released = 1'b0;
    long_reset_finished = 1'b0;
    wait_input_idle(20000);
    avoid_clk_edge();
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    fork
      begin
        wait_cycles(LONG_RESET_CYCLES);
        avoid_clk_edge();
        rst_n = 1'b1;
        release_time = $realtime;
        long_reset_released = 1'b1;
      end
      begin
        wait_cycles(LONG_RESET_REQUEST_CYCLES);
        cfg_access(write, address, data, read_data, acknowledged);
        long_reset_finished = 1'b1;
      end
      watch_ack_low(1'b0, ACK_HOLD_CLK_CYCLES);
      watch_ack_low(1'b1, ACK_HOLD_CFG_EDGES);
    join
    if (acknowledged && long_reset_released) begin
      $display("reset: handshake done %0.1f ns after rst_n rose", $realtime - release_time);
    end
  endtask

  // Raise a read of ID after cfg_clk edge 0 and let cfg_rst_n fall between edges
  // fall_edge and fall_edge + 1. The requester drops the read with the fall or
  // after the next edge. At the edge where it first samples cfg_ack at 0 after
  // the drop (delay 1) or one edge later (delay 2) it raises a THRESHOLD access,
  // which it holds through the reset. The requester samples at the rising edge
  // and drives 1 ns after it, as a cfg_clk register would, because Verilator can
  // let a nonblocking assignment made at an edge reach the design at that edge.
  task automatic abandon_read(input int fall_edge, input realtime offset, input bit write, input bit drop_at_fall, input int delay, inout logic [15:0] threshold);
    logic [15:0] value;
    logic [15:0] data;
    bit acknowledged;
    bit released;
    bit reading;
    int held_edge;
    int waited;
    string dropped;
    string access;
    string what;
    value = 16'h0000;
    access = "read";
    if (write) begin
      value = (threshold == 16'h07da) ? 16'h0ffd : 16'h07da;
      access = "write";
    end
    dropped = "after the next edge";
    if (drop_at_fall) begin
      dropped = "with the fall";
    end
    what = $sformatf("cfg_rst_n %0.1f ns after edge %0d of an ID read dropped %s, THRESHOLD %s raised with delay %0d",
      offset, fall_edge, dropped, access, delay);
    acknowledged = 1'b0;
    released = 1'b0;
    held_edge = fall_edge + 2;

    // raise the read
    @(posedge cfg_clk);
    #(1.0);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = ADDR_ID;
    cfg_transfers++;
    reading = 1'b1;

    fork
      begin
        repeat (fall_edge) @(posedge cfg_clk);
        #(offset);
        cfg_rst_n = 1'b0;
        if (drop_at_fall && reading) begin
          cfg_req = 1'b0;
          held_edge = fall_edge;
          reading = 1'b0;
        end
        #(reset_min_ns);
        cfg_rst_n = 1'b1;
        released = 1'b1;
      end

      // requester
      begin
        // hold the read until cfg_rst_n falls or cfg_ack comes, then drop it
        waited = 0;
        do begin
          @(posedge cfg_clk);
          waited++;
        end while (cfg_rst_n && cfg_ack !== 1'b1);
        if (cfg_ack === 1'b1 && cfg_rdata !== ID_VALUE) begin
          fail($sformatf("%s: the read was acknowledged with %04h, not ID", what, cfg_rdata));
        end
        if (reading) begin
          held_edge = waited;
          reading = 1'b0;
          #(1.0);
          cfg_req = 1'b0;
          @(posedge cfg_clk);
        end

        // raise the held access once cfg_ack is 0
        while (cfg_ack !== 1'b0) begin
          @(posedge cfg_clk);
        end
        repeat (delay - 1) @(posedge cfg_clk);
        #(1.0);
        cfg_req = 1'b1;
        cfg_we = write;
        cfg_addr = ADDR_THRESHOLD;
        cfg_wdata = value;
        if (write) begin
          board.begin_write(ADDR_THRESHOLD, value);
        end
        cfg_transfers++;

        // take its acknowledge and finish the handshake
        waited = 0;
        do begin
          @(posedge cfg_clk);
          waited++;
        end while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT_CYCLES);
        acknowledged = cfg_ack === 1'b1;
        data = cfg_rdata;
        #(1.0);
        cfg_req = 1'b0;
        if (write) begin
          board.end_write();
        end
        waited = 0;
        do begin
          @(posedge cfg_clk);
          waited++;
        end while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT_CYCLES);
      end

      // A rise of cfg_ack before the reset ends belongs to the read only if the
      // read was still held at that edge.
      begin
        bit previous;
        previous = 1'b0;
        for (int edge_index = 1; !released; edge_index++) begin
          @(posedge cfg_clk);
          if (cfg_ack === 1'b1 && !previous && edge_index - 1 > held_edge) begin
            fail($sformatf("%s: cfg_ack rose at edge %0d inside the reset, and the read was last held at edge %0d",
              what, edge_index - 1, held_edge));
          end
          previous = cfg_ack === 1'b1;
        end
      end
    join

    // check the held access
    if (!acknowledged) begin
      fail($sformatf("%s: the held access was not acknowledged within %0d cfg_clk cycles", what, CFG_TIMEOUT_CYCLES));
    end else if (write) begin
      if (data !== 16'h0000) begin
        fail($sformatf("%s: cfg_rdata is %04h for the held write, not 0", what, data));
      end
      expect_threshold(value, value, $sformatf("after %s", what), data);
      threshold = data;
    end else if (data !== threshold) begin
      fail($sformatf("%s: the held read returns %04h, expected THRESHOLD %04h", what, data, threshold));
    end
  endtask

  // place the fall of cfg_rst_n at five cycles around the ack of the read, for
  // each kind of requester
  task automatic abandoned_read_sweep();
    logic [15:0] threshold;
    int steps;
    $display("reset: cfg_rst_n over a dropped ID read, THRESHOLD write or read held through it");
    threshold = 16'h07da;
    cfg_write(ADDR_THRESHOLD, threshold);
    steps = 0;
    /* verilator unroll_disable */
    for (int fall_edge = 1; fall_edge <= 5; fall_edge++) begin
      /* verilator unroll_disable */
      for (int variant = 0; variant < 8; variant++) begin
        abandon_read(fall_edge, 0.4 + 1.4 * ((fall_edge + variant) % 4), variant[0], variant[1], 1 + variant[2], threshold);
        steps++;
      end
    end
    $display("reset: %0d dropped reads checked, THRESHOLD ends at %04h", steps, threshold);
  endtask

  // minimum resets from a random state and across one transfer
  task automatic reset_into_transfer(input int kind, input int offset);
    @(posedge cfg_clk);
    repeat (offset) @(posedge cfg_clk);
    cfg_cycle_offset();
    reset_pulse(kind);
  endtask

  task automatic sweep_step(input int kind, input int offset, input logic [15:0] old_value, input logic [15:0] new_value, output logic [15:0] final_value);
    logic [15:0] data;
    fork
      cfg_write(ADDR_THRESHOLD, new_value);
      reset_into_transfer(kind, offset);
    join
    // a write held through cfg_rst_n alone is performed after it
    expect_threshold(kind == 1 ? new_value : old_value, new_value,
      $sformatf("after reset kind %0d at cycle %0d of a write", kind, offset), data);
    final_value = data;
  endtask

  // read ID across a reset, after a read that left another value behind
  task automatic sweep_read_step(input int kind, input int offset);
    logic [15:0] data;
    bit acknowledged;
    cfg_expect(ADDR_GEOMETRY, GEOMETRY_VALUE, "GEOMETRY before a read across a reset");
    fork
      cfg_access(1'b0, ADDR_ID, '0, data, acknowledged);
      reset_into_transfer(kind, offset);
    join
    if (acknowledged && data !== ID_VALUE) begin
      fail($sformatf("reset kind %0d at cycle %0d of a read: ID reads %04h, expected %04h", kind, offset, data, ID_VALUE));
    end
  endtask

  task automatic test_minreset();
    logic [15:0] data;
    logic [15:0] current;
    int transfer_cycles;
    logic [15:0] new_value;
    $display("minreset: resets of %0.2f ns (64 clk and at least 10 cfg_clk cycles)", reset_min_ns);

    // random traffic, then each reset
    set_traffic(READY_RANDOM, 70, 20);
    send_case(CASE_BYPASS_RANDOM);
    send_blocks(24, 1);
    /* verilator unroll_disable */
    for (int kind = 0; kind < 3; kind++) begin
      fork
        wait_cycles(1200 + tb_random::below(600));
        begin
          wait_cycles(tb_random::below(400));
          random_setting_write();
        end
      join
      shuffle_traffic();
      fork
        random_setting_write();
        begin
          repeat (tb_random::below(6)) @(posedge cfg_clk);
          cfg_cycle_offset();
          $display("minreset: reset kind %0d at cycle %0d in traffic", kind, cycle);
          reset_pulse(kind);
        end
      join
      read_settings();
    end
    truncate_input();
    ready_mode = READY_HIGH;
    wait_cycles(8);
    wait_drained(30000);

    // measure one transfer
    cfg_read_setting(ADDR_THRESHOLD, current);
    transfer_cycles = 0;
    fork
      cfg_write(ADDR_THRESHOLD, 16'h0020);
      begin
        @(posedge cfg_clk);
        @(posedge cfg_clk);
        transfer_cycles = 1;
        while (cfg_req || cfg_ack) begin
          @(posedge cfg_clk);
          transfer_cycles++;
        end
      end
    join
    current = 16'h0020;
    $display("minreset: one write takes %0d cfg_clk cycles, sweeping resets over %0d cycles", transfer_cycles, transfer_cycles + 4);

    // sweep every reset over every cycle of a write
    /* verilator unroll_disable */
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < transfer_cycles + 4; offset++) begin
        if (kind != 1 && current != 16'h0020) begin
          cfg_write(ADDR_THRESHOLD, 16'h0020);
          current = 16'h0020;
        end
        new_value = (current == 16'h0020) ? 16'h0fdf : 16'h0020;
        sweep_step(kind, offset, current, new_value, data);
        current = data;
      end
    end
    $display("minreset: %0d reset positions checked", 3 * (transfer_cycles + 4));

    // sweep every reset over every cycle of a read
    /* verilator unroll_disable */
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < transfer_cycles + 4; offset++) begin
        sweep_read_step(kind, offset);
      end
    end
    $display("minreset: %0d read reset positions checked", 3 * (transfer_cycles + 4));

    // the block must work normally afterwards
    cfg_write(ADDR_ERRORS, 16'h0000);
    send_case(CASE_DEFAULTS);
    send_pattern(PATTERN_SCENE, -1);
    wait_drained(30000);
    check_errors("after the reset sweep");
    $display("minreset: %0d blocks checked, %0d core resets", board.blocks_checked, board.core_resets);
  endtask

  // register map
  function automatic logic [15:0] register_mask(input logic [3:0] address);
    case (address)
      ADDR_THRESHOLD: return 16'h0fff;
      ADDR_STEP: return 16'h0003;
      ADDR_BYPASS: return 16'h0001;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] fixed_value(input logic [3:0] address);
    case (address)
      ADDR_STATUS: return STATUS_IDLE;
      ADDR_GEOMETRY: return GEOMETRY_VALUE;
      ADDR_BLOCKS: return 16'(board.blocks_model);
      ADDR_ID: return ID_VALUE;
      default: return 16'h0000;
    endcase
  endfunction

  // Iterations 1 to 3 take at least 84 rows at two pixels per clock, so every tile of a
  // back-to-back burst still holds its bank 0 when the burst has been loaded.
  task automatic check_status_busy(input int count);
    logic [15:0] expected;
    expected = STATUS_IDLE;
    /* verilator unroll_disable */
    for (int block = 0; block < count; block++) begin
      expected[(board.next_tile + block) % TILES] = 1'b0;
      send_pattern(PATTERN_SCENE, -1);
    end
    wait_input_idle(20000);
    wait_cycles(60);
    cfg_expect(ADDR_STATUS, expected, $sformatf("STATUS after a burst of %0d blocks", count));
    wait_drained(30000);
    cfg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after the burst");
  endtask

  task automatic test_regs();
    logic [15:0] data;
    logic [15:0] values [3];
    $display("regs: reset values, masks, read-only and unmapped addresses");

    // reset values
    cfg_expect(ADDR_THRESHOLD, 16'h0020, "THRESHOLD reset value");
    cfg_expect(ADDR_STEP, 16'h0000, "STEP reset value");
    cfg_expect(ADDR_BYPASS, 16'h0000, "BYPASS reset value");
    cfg_expect(ADDR_ERRORS, 16'h0000, "ERRORS reset value");
    /* verilator unroll_disable */
    for (int address = 3; address < 16; address++) begin
      if (4'(address) != ADDR_ERRORS) begin
        cfg_expect(4'(address), fixed_value(4'(address)), "read-only or unmapped after reset");
      end
    end

    // all ones, then zeros
    /* verilator unroll_disable */
    for (int address = 0; address < 16; address++) begin
      cfg_write(4'(address), 16'hffff);
    end
    /* verilator unroll_disable */
    for (int address = 0; address < 16; address++) begin
      cfg_expect(4'(address), register_mask(4'(address)) | fixed_value(4'(address)), "after writing ffff everywhere");
    end
    /* verilator unroll_disable */
    for (int address = 0; address < 3; address++) begin
      cfg_write(4'(address), 16'h0000);
      cfg_expect(4'(address), 16'h0000, "after writing 0");
    end

    // walking ones
    /* verilator unroll_disable */
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      /* verilator unroll_disable */
      for (int address = 0; address < 3; address++) begin
        cfg_write(4'(address), 16'h0001 << bit_index);
        cfg_expect(4'(address), (16'h0001 << bit_index) & register_mask(4'(address)), "walking one");
      end
    end

    // no aliasing from other addresses
    values[0] = 16'h0a5c;
    values[1] = 16'h0002;
    values[2] = 16'h0001;
    /* verilator unroll_disable */
    for (int address = 0; address < 3; address++) begin
      cfg_write(4'(address), values[address]);
    end
    /* verilator unroll_disable */
    for (int address = 3; address < 16; address++) begin
      if (4'(address) != ADDR_ERRORS) begin
        cfg_write(4'(address), 16'(tb_random::word()));
      end
    end
    /* verilator unroll_disable */
    for (int address = 0; address < 3; address++) begin
      cfg_expect(4'(address), values[address], "after writes to other addresses");
    end
    /* verilator unroll_disable */
    for (int address = 3; address < 16; address++) begin
      cfg_expect(4'(address), fixed_value(4'(address)), "read-only or unmapped after writes");
    end

    // settings reach the blocks, STATUS follows a busy tile
    ready_mode = READY_HIGH;
    send_case(CASE_THRESH0);
    wait_input_idle(20000);
    wait_cycles(60);
    cfg_expect(ADDR_STATUS, STATUS_IDLE & ~16'h0001, "STATUS with tile 0 busy");
    wait_drained(20000);
    cfg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after the block");
    send_case(CASE_BYPASS_RANDOM);
    send_case(CASE_WEIGHT0);
    send_case(CASE_CHECKER);
    wait_drained(20000);
    cfg_read_setting(ADDR_THRESHOLD, data);
    check_status_busy(3);
    check_status_busy(5);
    $display("regs: %0d transfers, %0d blocks checked", cfg_transfers, board.blocks_checked);
  endtask

  // final drain and verdict
  task automatic finish_run();
    ready_mode = READY_HIGH;
    wait_drained(30000);
    wait_cycles(300);
    if (board.outstanding_blocks() != 0) begin
      fail("blocks left in the scoreboard at the end");
    end
    check_blocks("at the end of the run");
    $display("bench: %0d blocks and %0d beats checked, %0d register transfers, %0d dropped blocks, %0d beats taken during reset",
      board.blocks_checked, board.beats_checked, cfg_transfers, board.drops_total, lost_beats);
    if (held_beats != 0) begin
      $display("bench: %0d beats after the first of their block waited, at most %0d cycles (bound %0d)",
        held_beats, held_beat_max, LOADING_BEAT_CYCLES);
    end
    if (bank_reads_checked + bank_reads_skipped != 0) begin
      $display("bench: %0d bank reads captured %0d cycles after their request, %0d near a reset not judged",
        bank_reads_checked, BANK_READ_CYCLES, bank_reads_skipped);
    end
    if (board.failures + monitor_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures in test %s", board.failures + monitor_failures, test_name);
    end
    $finish;
  endtask

  // main sequence
  initial begin
    realtime release_time;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    tb_random::seed(seed);
    // the stall run starts with out_ready at 0 from reset on
    if (test_name == "stall") begin
      ready_mode = READY_LOW;
    end
    clk_high = $floor(period_ns * 500.0) / 1000.0;
    clk_low = period_ns - clk_high;
    cfg_phase = 0.2 + 0.001 * tb_random::below(4600);
    reset_min_ns = RESET_MIN_CLK_CYCLES * period_ns;
    if (reset_min_ns < RESET_MIN_CFG_CYCLES * CFG_PERIOD_NS) begin
      reset_min_ns = RESET_MIN_CFG_CYCLES * CFG_PERIOD_NS;
    end
    configured = 1'b1;
    $display("bench: test %s, seed %0d, clk %0.3f ns, cfg_clk %0.1f ns, block %0dx%0d", test_name, seed, period_ns, CFG_PERIOD_NS, BLOCK_WIDTH, BLOCK_HEIGHT);
    check_cases();

    // hold both resets, then release them and access the register port at once
    release_time = (test_name == "minreset") ? reset_min_ns : 120 * period_ns;
    #(release_time);
    avoid_clk_edge();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_expect(ADDR_ID, ID_VALUE, "ID read in the first cfg_clk cycle after reset");
    cfg_expect(ADDR_GEOMETRY, GEOMETRY_VALUE, "GEOMETRY");

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "stall": test_stall();
      "banks": test_banks();
      "settings": test_settings();
      "extremes": test_extremes();
      "malformed": test_malformed();
      "reset": test_reset();
      "minreset": test_minreset();
      "regs": test_regs();
      "saturation": test_saturation();
      "blocks": test_blocks();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
