// DRE testbench scoreboard

package dre_tb_board;

  timeunit 1ns;
  timeprecision 1ps;

  import dre_pkg::*;
  import dre_tb_model::*;

  // register map
  localparam logic [3:0] ADDR_THRESHOLD = 4'h0;
  localparam logic [3:0] ADDR_STEP = 4'h1;
  localparam logic [3:0] ADDR_BYPASS = 4'h2;
  localparam logic [3:0] ADDR_STATUS = 4'h3;
  localparam logic [3:0] ADDR_ERRORS = 4'h4;
  localparam logic [3:0] ADDR_GEOMETRY = 4'h5;
  localparam logic [3:0] ADDR_BLOCKS = 4'h6;
  localparam logic [3:0] ADDR_ID = 4'hf;

  localparam int MAX_FAILURES = 20;

  // bank timing of the interface and bound of the specification, in clk cycles
  localparam int BANK_READ_CYCLES = 3;
  localparam int BANK_READ_BOUND = 5;

  // SRAM reads, shared with the bank read monitors of tb/dre_tb_bank_reads.sv
  typedef struct {
    longint clock_edge;
    logic [BANK_ADDR_BITS-1:0] address;
    word_t word;
  } bank_read_t;

  bank_read_t sram_reads [2*TILES][$];
  bit bank_watched [2*TILES] = '{default: 1'b0};
  bit bank_recorded [2*TILES] = '{default: 1'b0};
  longint bank_reads_checked = 0;
  longint bank_reads_skipped = 0;
  int monitor_failures = 0;

  function automatic void monitor_fail(input string message);
    monitor_failures++;
    $display("BENCH FAIL %s (%0t)", message, $realtime);
    if (monitor_failures >= MAX_FAILURES) begin
      $display("BENCH FAIL stopped after %0d monitor failures", monitor_failures);
      $finish;
    end
  endfunction

  // number after a name in a hierarchical path, as 3 in dut.u_tile_3.u_bank_port
  function automatic int index_after(input string path, input string name);
    int value;
    int digits;
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        value = 0;
        digits = 0;
        for (int j = i + name.len(); j < path.len(); j++) begin
          if (path[j] < "0" || path[j] > "9") begin
            break;
          end
          value = value * 10 + int'(path[j] - "0");
          digits++;
        end
        if (digits > 0) begin
          return value;
        end
      end
    end
    return -1;
  endfunction

  // feeder model, settings model and per-tile scoreboard
  class tb_board;
    longint cycle;
    int failures;

    // feeder model
    block_data assembly;
    int assembly_count;
    bit discarding;
    int next_tile;
    int errors_model;
    int drops_total;
    int blocks_completed;
    int ambiguous_blocks;
    int completed_at_release;
    settings_t assembly_candidates [$];

    // settings model
    settings_t settings_candidates [$];
    bit write_pending;
    logic [3:0] pending_address;
    logic [15:0] pending_data;
    bit pending_disturbed;

    // scoreboard
    expected_block expected_queue [TILES][$];
    longint beats_checked;
    int blocks_checked;
    int tile_blocks_checked [TILES];
    int blocks_model;
    int tile_cycles_max;
    int window_start_block;
    int window_end_block;
    bit window_open;
    bit window_closed;
    longint window_start_cycle;
    longint window_end_cycle;
    longint window_beats;

    // per-block record
    settings_t accepted_settings [int];
    int accepted_candidates [int];
    int successor_overlap [int];

    // core reset
    int core_resets;
    bit ready_watch;
    bit offered_at_release;
    longint release_cycle;

    function new();
      cycle = 0;
      failures = 0;
      assembly = new();
      assembly_count = 0;
      discarding = 1'b0;
      next_tile = 0;
      errors_model = 0;
      drops_total = 0;
      blocks_completed = 0;
      ambiguous_blocks = 0;
      completed_at_release = 0;
      settings_candidates.push_back(SETTINGS_RESET);
      write_pending = 1'b0;
      pending_address = '0;
      pending_data = '0;
      pending_disturbed = 1'b0;
      beats_checked = 0;
      blocks_checked = 0;
      foreach (tile_blocks_checked[tile]) begin
        tile_blocks_checked[tile] = 0;
      end
      blocks_model = 0;
      tile_cycles_max = 0;
      window_start_block = -1;
      window_end_block = -1;
      window_open = 1'b0;
      window_closed = 1'b0;
      window_start_cycle = 0;
      window_end_cycle = 0;
      window_beats = 0;
      core_resets = 0;
      ready_watch = 1'b0;
      offered_at_release = 1'b0;
      release_cycle = 0;
    endfunction

    function void fail(input string message);
      failures++;
      $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
      if (failures >= MAX_FAILURES) begin
        $display("BENCH FAIL stopped after %0d failures", failures);
        $finish;
      end
    endfunction

    // settings model
    function settings_t apply_write(input settings_t settings, input logic [3:0] address, input logic [15:0] data);
      case (address)
        ADDR_THRESHOLD: settings.threshold = data[THRESH_BITS-1:0];
        ADDR_STEP: settings.step = data[STEP_SEL_BITS-1:0];
        ADDR_BYPASS: settings.bypass = data[0];
        default: ;
      endcase
      return settings;
    endfunction

    function void add_setting(input settings_t settings);
      foreach (settings_candidates[i]) begin
        if (settings_candidates[i] == settings) begin
          return;
        end
      end
      settings_candidates.push_back(settings);
    endfunction

    function void begin_write(input logic [3:0] address, input logic [15:0] data);
      int count;
      write_pending = 1'b1;
      pending_address = address;
      pending_data = data;
      pending_disturbed = 1'b0;
      count = settings_candidates.size();
      for (int i = 0; i < count; i++) begin
        add_setting(apply_write(settings_candidates[i], address, data));
      end
    endfunction

    function void end_write();
      settings_t previous [$];
      if (!write_pending) begin
        return;
      end
      if (!pending_disturbed) begin
        previous = settings_candidates;
        settings_candidates.delete();
        foreach (previous[i]) begin
          add_setting(apply_write(previous[i], pending_address, pending_data));
        end
        if (pending_address == ADDR_ERRORS) begin
          errors_model = 0;
        end
      end
      write_pending = 1'b0;
      pending_disturbed = 1'b0;
    endfunction

    function bit field_matches(input settings_t settings, input logic [3:0] address, input logic [15:0] value);
      case (address)
        ADDR_THRESHOLD: return value == 16'(settings.threshold);
        ADDR_STEP: return value == 16'(settings.step);
        ADDR_BYPASS: return value == 16'(settings.bypass);
        default: return 1'b1;
      endcase
    endfunction

    function void readback(input logic [3:0] address, input logic [15:0] value);
      settings_t kept [$];
      foreach (settings_candidates[i]) begin
        if (field_matches(settings_candidates[i], address, value)) begin
          kept.push_back(settings_candidates[i]);
        end
      end
      if (kept.size() == 0) begin
        fail($sformatf("register %0h reads %04h, which no accepted setting explains (first candidate %s)", address, value, settings_text(settings_candidates[0])));
      end else begin
        settings_candidates = kept;
      end
    endfunction

    function bit settings_known(output settings_t settings);
      settings = SETTINGS_RESET;
      if (settings_candidates.size() != 1 || write_pending) begin
        return 1'b0;
      end
      settings = settings_candidates[0];
      return 1'b1;
    endfunction

    // rst_n released: the clk domain starts afresh
    function void core_released(input bit offered);
      int lost;
      core_resets++;
      settings_candidates.delete();
      settings_candidates.push_back(SETTINGS_RESET);
      if (write_pending) begin
        add_setting(apply_write(SETTINGS_RESET, pending_address, pending_data));
        pending_disturbed = 1'b1;
      end
      errors_model = 0;
      blocks_model = 0;
      completed_at_release = blocks_completed;
      assembly_count = 0;
      discarding = 1'b0;
      next_tile = 0;
      ready_watch = 1'b1;
      release_cycle = cycle;
      offered_at_release = offered;
      lost = 0;
      for (int tile = 0; tile < TILES; tile++) begin
        lost += expected_queue[tile].size();
        expected_queue[tile].delete();
      end
      if (core_resets > 1) begin
        $display("bench: rst_n released at cycle %0d, %0d blocks in flight are lost", cycle, lost);
      end
    endfunction

    // feeder model
    function void count_drop(input string reason);
      drops_total++;
      if (errors_model < 16'hffff) begin
        errors_model++;
      end
      if (drops_total <= 40) begin
        $display("bench: block dropped at cycle %0d (%s), ERRORS now %0d", cycle, reason, errors_model);
      end
    endfunction

    function void complete_block();
      expected_block block;
      block = new();
      block.number = blocks_completed;
      block.last_in_cycle = cycle;
      foreach (assembly_candidates[i]) begin
        if (block.candidates == MAX_CANDIDATES) begin
          fail("bench: more setting candidates than the bench keeps");
          break;
        end
        block.add_candidate(assembly, assembly_candidates[i]);
      end
      if (block.candidates > 1) begin
        ambiguous_blocks++;
      end
      accepted_settings[block.number] = block.settings[0];
      accepted_candidates[block.number] = block.candidates;
      expected_queue[next_tile].push_back(block);
      next_tile = (next_tile + 1) % TILES;
      blocks_completed++;
    endfunction

    function void feed_beat(input in_beat_t data, input bit last);
      if (discarding) begin
        if (last) begin
          discarding = 1'b0;
        end
        return;
      end
      if (assembly_count == 0) begin
        assembly_candidates = settings_candidates;
      end
      assembly.beat[assembly_count] = data;
      if (assembly_count == BEATS_PER_BLOCK - 1) begin
        assembly_count = 0;
        if (last) begin
          complete_block();
        end else begin
          count_drop("no in_last on the last beat");
          discarding = 1'b1;
        end
      end else if (last) begin
        count_drop($sformatf("in_last on beat %0d", assembly_count));
        assembly_count = 0;
      end else begin
        assembly_count++;
      end
    endfunction

    // scoreboard
    function void score_beat(input int tile, input bit first, input bit last, input out_beat_t data);
      expected_block block;
      int index;
      int matched;
      out_beat_t expected;
      if (expected_queue[tile].size() == 0) begin
        fail($sformatf("output beat on tile %0d that no accepted block explains (data %h, first %0d, last %0d)", tile, data, first, last));
        return;
      end
      block = expected_queue[tile][0];
      index = block.next_beat;

      // check the framing
      if (first !== (index == 0)) begin
        fail($sformatf("tile %0d block %0d beat %0d: out_first is %0d", tile, block.number, index, first));
      end
      if (last !== (index == OUT_BEATS_PER_BLOCK - 1)) begin
        fail($sformatf("tile %0d block %0d beat %0d: out_last is %0d", tile, block.number, index, last));
      end

      // check the data against every live candidate
      expected = block.image[0][index];
      matched = 0;
      for (int c = 0; c < block.candidates; c++) begin
        if (block.alive[c]) begin
          expected = block.image[c][index];
          if (block.image[c][index] === data) begin
            matched++;
          end else begin
            block.alive[c] = 1'b0;
          end
        end
      end
      if (matched == 0 && !block.failed) begin
        int row;
        int column;
        row = HALO + (index * BEAT_PIXELS) / OUT_WIDTH;
        column = HALO + (index * BEAT_PIXELS) % OUT_WIDTH;
        fail($sformatf("tile %0d block %0d beat %0d (row %0d, columns %0d..%0d, %s): got %s, expected %s",
          tile, block.number, index, row, column, column + 3, settings_text(block.settings[0]), beat_text(data), beat_text(expected)));
        block.failed = 1'b1;
      end

      // count the rate window
      if (index == 0 && block.number == window_end_block && window_open) begin
        window_open = 1'b0;
        window_closed = 1'b1;
        window_end_cycle = cycle;
      end
      if (index == 0 && block.number == window_start_block) begin
        window_open = 1'b1;
        window_start_cycle = cycle;
        window_beats = 0;
      end
      if (window_open) begin
        window_beats++;
      end

      // retire the block
      beats_checked++;
      block.next_beat++;
      if (block.next_beat == OUT_BEATS_PER_BLOCK) begin
        // note how long the next block of this tile was already in bank 0
        if (expected_queue[tile].size() > 1) begin
          successor_overlap[block.number] = int'(cycle - expected_queue[tile][1].last_in_cycle);
        end
        void'(expected_queue[tile].pop_front());
        blocks_checked++;
        tile_blocks_checked[tile]++;
        blocks_model = (blocks_model + 1) % 65536;
        if (int'(cycle - block.last_in_cycle) > tile_cycles_max) begin
          tile_cycles_max = int'(cycle - block.last_in_cycle);
        end
      end
    endfunction

    function int outstanding_blocks();
      int total;
      total = 0;
      for (int tile = 0; tile < TILES; tile++) begin
        total += expected_queue[tile].size();
      end
      return total;
    endfunction

    function int tiles_mid_block();
      int total;
      total = 0;
      for (int tile = 0; tile < TILES; tile++) begin
        if (expected_queue[tile].size() != 0) begin
          if (expected_queue[tile][0].next_beat > 0) begin
            total++;
          end
        end
      end
      return total;
    endfunction

    function void report_undelivered();
      for (int tile = 0; tile < TILES; tile++) begin
        if (expected_queue[tile].size() != 0) begin
          fail($sformatf("tile %0d: %0d blocks not delivered, block %0d stopped at beat %0d", tile, expected_queue[tile].size(), expected_queue[tile][0].number, expected_queue[tile][0].next_beat));
        end
      end
    endfunction
  endclass

endpackage
