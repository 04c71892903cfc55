diff --git a/design.json b/design.json
index 909a27f..0cd2dfc 100644
--- a/design.json
+++ b/design.json
@@ -68,7 +68,8 @@
       "+test=reset +seed=7",
       "+test=minreset +seed=8",
       "+test=regs +seed=9",
-      "+test=saturation +seed=10"
+      "+test=saturation +seed=10",
+      "+test=blocks +seed=11"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/dre_tb.sv b/tb/dre_tb.sv
index 1a007d4..fed9521 100644
--- a/tb/dre_tb.sv
+++ b/tb/dre_tb.sv
@@ -81,12 +81,13 @@ module dre_tb;
   int in_gap_percent = 0;
 
   // output ready driver
-  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_PATTERN} ready_mode_t;
+  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_PATTERN, READY_HELD} ready_mode_t;
   ready_mode_t ready_mode = READY_HIGH;
   int ready_percent = 100;
   int ready_low_cycles = 1;
   int ready_high_cycles = 1;
   int ready_phase = 0;
+  bit held_ready = 1'b0;
 
   // clk-side bookkeeping
   tb_board board = new();
@@ -279,6 +280,7 @@ module dre_tb;
       READY_HIGH: out_ready <= 1'b1;
       READY_LOW: out_ready <= 1'b0;
       READY_RANDOM: out_ready <= tb_random::below(100) < ready_percent;
+      READY_HELD: out_ready <= held_ready;
       default: begin
         ready_phase = (ready_phase + 1) % (ready_low_cycles + ready_high_cycles);
         out_ready <= ready_phase >= ready_low_cycles;
@@ -1077,6 +1079,41 @@ module dre_tb;
     end
   endtask
 
+  // Read BLOCKS while traffic may run. The value must lie between the
+  // scoreboard's counts at the request and at the acknowledge.
+  task automatic read_blocks(input string what, output logic [15:0] data);
+    int low;
+    int high;
+    bit acknowledged;
+    low = board.blocks_model;
+    cfg_access(1'b0, ADDR_BLOCKS, '0, data, acknowledged);
+    high = board.blocks_model;
+    if (!acknowledged) begin
+      return;
+    end
+    if (16'(data - 16'(low)) > 16'(high - low)) begin
+      if (low == high) begin
+        fail($sformatf("%s: BLOCKS reads %0d, expected %0d", what, data, low));
+      end else begin
+        fail($sformatf("%s: BLOCKS reads %0d, expected %0d to %0d", what, data, low, high));
+      end
+    end
+  endtask
+
+  // BLOCKS once every accepted block has left, against the feeder model too
+  task automatic check_blocks(input string what);
+    logic [15:0] data;
+    int accepted;
+    wait_drained(30000);
+    wait_cycles(20);
+    accepted = (board.blocks_completed - board.completed_at_release) % 65536;
+    if (board.blocks_model != accepted) begin
+      fail($sformatf("bench: %s, the scoreboard counts %0d blocks delivered and the feeder model %0d accepted", what, board.blocks_model, accepted));
+    end
+    read_blocks(what, data);
+    $display("bench: %s, BLOCKS reads %0d", what, data);
+  endtask
+
   task automatic check_discarding(input bit expected);
     logic [15:0] data;
     read_when_idle(ADDR_STATUS, data);
@@ -1145,6 +1182,7 @@ module dre_tb;
       fail($sformatf("bench: feeder model counts %0d blocks and %0d errors", board.blocks_completed, board.errors_model));
     end
     check_errors("after six malformed blocks");
+    check_blocks("after six malformed and six well-formed blocks");
     cfg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS when idle");
 
     // clear the count and drop one more
@@ -1180,11 +1218,217 @@ module dre_tb;
     check_errors("after a well-formed block");
   endtask
 
+  // Step the output one beat at a time until a last beat waits on out_* with
+  // out_ready low. Each step is decided at a falling clk edge and passed on
+  // by the driver at the next rising edge, because Verilator can let a task's
+  // nonblocking assignment made at a rising edge reach the design at that
+  // same edge.
+  task automatic hold_last_beat(input int timeout);
+    int waited;
+    held_ready = 1'b0;
+    ready_mode = READY_HELD;
+    waited = 0;
+    while (waited < timeout) begin
+      @(negedge clk);
+      waited++;
+      if (out_ready) begin
+        held_ready = 1'b0;
+      end else if (out_valid === 1'b1 && out_last === 1'b1) begin
+        break;
+      end else begin
+        held_ready = out_valid === 1'b1;
+      end
+    end
+    if (waited >= timeout) begin
+      fail($sformatf("blocks: no last beat reached out_* within %0d cycles", timeout));
+    end
+  endtask
+
+  // tell whether a time ahead of now falls at least 100 ps from every clk edge
+  function automatic bit clear_of_clk(input realtime ahead);
+    realtime phase;
+    phase = $realtime + ahead - last_clk_edge;
+    phase = phase - period_ns * $floor(phase / period_ns);
+    return phase > 0.1 && phase < period_ns - 0.1;
+  endfunction
+
+  // Read BLOCKS with the held last beat transferred at a given clk edge from the
+  // edge that performs the read. The request rises at cfg_clk edge C0, the port
+  // loads its hold registers at C1 and raises xreq at C2, the synchronizer
+  // passes it at the first and second clk edges after C2, and the read-data
+  // hold register is loaded at the third (edge 0 here).
+  task automatic read_at_last_beat(input int offset);
+    logic [15:0] data;
+    logic [15:0] count_before;
+    logic [15:0] expected;
+    bit acknowledged;
+    realtime xreq_time;
+    realtime rise_time;
+    int rise_index;
+
+    // let the port return to idle, then place C2 clear of the clk edges
+    repeat (4) @(posedge cfg_clk);
+    while (!clear_of_clk(3 * CFG_PERIOD_NS)) begin
+      @(posedge cfg_clk);
+    end
+    count_before = 16'(board.blocks_model);
+
+    // From C1 on, number each rising clk edge from C2 and hold out_ready high
+    // for the one cycle that ends at edge offset.
+    fork
+      cfg_access(1'b0, ADDR_BLOCKS, '0, data, acknowledged);
+      begin
+        repeat (2) @(posedge cfg_clk);
+        xreq_time = $realtime + CFG_PERIOD_NS;
+        do begin
+          @(negedge clk);
+          rise_time = $realtime + clk_low;
+          if (rise_time > xreq_time) begin
+            rise_index = int'($floor((rise_time - xreq_time) / period_ns)) - 2;
+            if (rise_index == -2 && rise_time - xreq_time < 0.1) begin
+              fail("blocks: a clk edge falls within 100 ps of xreq");
+            end
+          end else begin
+            rise_index = -3 - int'($floor((xreq_time - rise_time) / period_ns));
+            if (rise_index == -3 && xreq_time - rise_time < 0.1) begin
+              fail("blocks: a clk edge falls within 100 ps of xreq");
+            end
+          end
+          held_ready = rise_index == offset - 1;
+        end while (rise_index < offset);
+      end
+    join
+
+    // Counted if transferred two or more edges before the read, not otherwise
+    expected = (offset <= -2) ? count_before + 16'd1 : count_before;
+    if (16'(board.blocks_model) != count_before + 16'd1) begin
+      fail($sformatf("blocks: the held last beat was not transferred at edge %0d of the read", offset));
+    end
+    if (!acknowledged || data !== expected) begin
+      fail($sformatf("blocks: last beat transferred at edge %0d of the read, BLOCKS reads %0d, expected %0d", offset, data, expected));
+    end else begin
+      $display("blocks: last beat transferred at edge %0d of the read, BLOCKS reads %0d (%0d before the transfer)", offset, data, count_before);
+    end
+  endtask
+
+  // BLOCKS after blocks, dropped blocks, each reset alone, and reads timed
+  // against the transfer of a last beat
+  task automatic test_blocks();
+    localparam int RUN_BLOCKS = 10;
+    localparam int HELD_BLOCKS = 6;
+    int offsets [5] = '{0, -2, -1, 0, 1};
+    int expected;
+    int delivered;
+    int waited;
+    block_data beats;
+    logic [15:0] data;
+    $display("blocks: a run, malformed blocks, each reset alone and timed reads");
+
+    // a run of blocks, read while it runs
+    set_traffic(READY_RANDOM, 75, 10);
+    send_blocks(RUN_BLOCKS, 2);
+    /* verilator unroll_disable */
+    for (int read = 0; read < 8; read++) begin
+      wait_cycles(tb_random::range(400, 1200));
+      read_blocks("during a run of blocks", data);
+    end
+    expected = RUN_BLOCKS;
+    check_blocks($sformatf("after a run of %0d blocks", RUN_BLOCKS));
+    if (board.blocks_model != expected) begin
+      fail($sformatf("blocks: the scoreboard counts %0d blocks, the test sent %0d", board.blocks_model, expected));
+    end
+
+    // well-formed blocks between dropped ones
+    beats = new_block(PATTERN_RANDOM, -1);
+    send_pattern(PATTERN_SCENE, -1);
+    send_beats(beats, 200, 199);
+    send_pattern(PATTERN_SCENE, -1);
+    send_beats(beats, BEATS_PER_BLOCK, -1);
+    send_pattern(PATTERN_SCENE, -1);
+    send_pattern(PATTERN_SCENE, -1);
+    /* verilator unroll_disable */
+    for (int drop = 0; drop < 3; drop++) begin
+      send_beats(beats, 1, 0);
+    end
+    send_pattern(PATTERN_SCENE, -1);
+    expected += 4;
+    check_blocks("after 4 well-formed blocks among 5 dropped ones");
+    check_errors("after 5 dropped blocks");
+    if (board.blocks_model != expected || board.errors_model != 5) begin
+      fail($sformatf("blocks: the scoreboard counts %0d blocks and %0d drops, the test sent %0d and 5", board.blocks_model, board.errors_model, expected));
+    end
+
+    // writes leave the count alone
+    cfg_write(ADDR_BLOCKS, 16'h0000);
+    cfg_write(ADDR_BLOCKS, 16'hffff);
+    check_blocks("after writes of 0000 and ffff to BLOCKS");
+
+    // cfg_rst_n alone, idle, then with a read held through it in traffic
+    $display("blocks: cfg_rst_n alone with BLOCKS at %0d", board.blocks_model);
+    cfg_reset_pulse(reset_min_ns);
+    check_blocks("after cfg_rst_n alone");
+    set_traffic(READY_RANDOM, 75, 10);
+    send_blocks(4, 0);
+    wait_blocks(board.blocks_completed + 3, 20000);
+    wait_cycles(tb_random::range(1500, 2500));
+    fork
+      read_blocks("read held through cfg_rst_n", data);
+      begin
+        repeat (3) @(posedge cfg_clk);
+        cfg_cycle_offset();
+        cfg_reset_pulse(reset_min_ns + 20.0);
+      end
+    join
+    $display("blocks: read held through cfg_rst_n returns %0d", data);
+    expected += 4;
+    check_blocks("after cfg_rst_n in traffic");
+
+    // reads timed against the transfer of a held last beat
+    set_traffic(READY_HIGH, 100, 0);
+    send_blocks(HELD_BLOCKS, 0);
+    /* verilator unroll_disable */
+    for (int i = 0; i < 5; i++) begin
+      hold_last_beat(20000);
+      read_at_last_beat(offsets[i]);
+    end
+    ready_mode = READY_HIGH;
+    expected += HELD_BLOCKS;
+    check_blocks("after the timed reads");
+    if (board.blocks_model != expected) begin
+      fail($sformatf("blocks: the scoreboard counts %0d blocks, the test sent %0d", board.blocks_model, expected));
+    end
+
+    // rst_n alone while blocks leave, right after a last beat
+    set_traffic(READY_RANDOM, 80, 0);
+    send_blocks(10, 0);
+    wait_blocks(board.blocks_completed + 6, 20000);
+    delivered = board.blocks_model;
+    waited = 0;
+    while (board.blocks_model == delivered && waited < 20000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (board.blocks_model == delivered) begin
+      fail("blocks: no block left the design before rst_n");
+    end
+    $display("blocks: rst_n alone at cycle %0d with BLOCKS at %0d, right after a last beat", cycle, board.blocks_model);
+    core_reset_pulse(reset_min_ns);
+    wait_cycles(2);
+    read_blocks("right after rst_n alone", data);
+    if (data !== 16'h0000) begin
+      fail($sformatf("blocks: BLOCKS reads %0d after rst_n, expected 0", data));
+    end
+    ready_mode = READY_HIGH;
+    check_blocks("after rst_n alone and the blocks that followed it");
+    $display("blocks: %0d blocks accepted and counted after rst_n", board.blocks_completed - board.completed_at_release);
+  endtask
+
   // each reset alone in mid-traffic
   task automatic test_reset();
     logic [15:0] data;
     logic [15:0] old_threshold;
     logic [15:0] new_threshold;
+    logic [15:0] count;
     $display("reset: rst_n and cfg_rst_n alone in mid-traffic");
     set_traffic(READY_RANDOM, 80, 0);
     send_case(CASE_STEP2);
@@ -1203,6 +1447,7 @@ module dre_tb;
       end
     join
     expect_threshold(16'h0020, 16'h02aa, "after rst_n during a write", data);
+    read_blocks("after rst_n during a write", count);
     cfg_expect(ADDR_STEP, 16'h0000, "STEP after rst_n");
     cfg_expect(ADDR_BYPASS, 16'h0000, "BYPASS after rst_n");
     while (board.errors_model == 0 && in_queue.size() != 0) begin
@@ -1222,6 +1467,7 @@ module dre_tb;
     cfg_cycle_offset();
     core_reset_pulse(100 * period_ns);
     cfg_expect(ADDR_STEP, 16'h0000, "STEP read in the first cfg_clk cycle after rst_n");
+    read_blocks("after rst_n alone", count);
 
     // cfg_rst_n while a write waits, request held
     send_blocks(8, 0);
@@ -1476,6 +1722,7 @@ module dre_tb;
     case (address)
       ADDR_STATUS: return STATUS_IDLE;
       ADDR_GEOMETRY: return GEOMETRY_VALUE;
+      ADDR_BLOCKS: return 16'(board.blocks_model);
       ADDR_ID: return ID_VALUE;
       default: return 16'h0000;
     endcase
@@ -1589,6 +1836,7 @@ module dre_tb;
     if (board.outstanding_blocks() != 0) begin
       fail("blocks left in the scoreboard at the end");
     end
+    check_blocks("at the end of the run");
     $display("bench: %0d blocks and %0d beats checked, %0d register transfers, %0d dropped blocks, %0d beats taken during reset",
       board.blocks_checked, board.beats_checked, cfg_transfers, board.drops_total, lost_beats);
     if (bank_reads_checked + bank_reads_skipped != 0) begin
@@ -1648,6 +1896,7 @@ module dre_tb;
       "minreset": test_minreset();
       "regs": test_regs();
       "saturation": test_saturation();
+      "blocks": test_blocks();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tb/dre_tb_board.sv b/tb/dre_tb_board.sv
index 26b83bc..554b158 100644
--- a/tb/dre_tb_board.sv
+++ b/tb/dre_tb_board.sv
@@ -15,6 +15,7 @@ package dre_tb_board;
   localparam logic [3:0] ADDR_STATUS = 4'h3;
   localparam logic [3:0] ADDR_ERRORS = 4'h4;
   localparam logic [3:0] ADDR_GEOMETRY = 4'h5;
+  localparam logic [3:0] ADDR_BLOCKS = 4'h6;
   localparam logic [3:0] ADDR_ID = 4'hf;
 
   localparam int MAX_FAILURES = 20;
@@ -83,6 +84,7 @@ package dre_tb_board;
     int drops_total;
     int blocks_completed;
     int ambiguous_blocks;
+    int completed_at_release;
     settings_t assembly_candidates [$];
 
     // settings model
@@ -96,6 +98,7 @@ package dre_tb_board;
     expected_block expected_queue [TILES][$];
     longint beats_checked;
     int blocks_checked;
+    int blocks_model;
     int tile_cycles_max;
     int window_start_block;
     int window_end_block;
@@ -127,6 +130,7 @@ package dre_tb_board;
       drops_total = 0;
       blocks_completed = 0;
       ambiguous_blocks = 0;
+      completed_at_release = 0;
       settings_candidates.push_back(SETTINGS_RESET);
       write_pending = 1'b0;
       pending_address = '0;
@@ -134,6 +138,7 @@ package dre_tb_board;
       pending_disturbed = 1'b0;
       beats_checked = 0;
       blocks_checked = 0;
+      blocks_model = 0;
       tile_cycles_max = 0;
       window_start_block = -1;
       window_end_block = -1;
@@ -251,6 +256,8 @@ package dre_tb_board;
         pending_disturbed = 1'b1;
       end
       errors_model = 0;
+      blocks_model = 0;
+      completed_at_release = blocks_completed;
       assembly_count = 0;
       discarding = 1'b0;
       next_tile = 0;
@@ -396,6 +403,7 @@ package dre_tb_board;
         end
         void'(expected_queue[tile].pop_front());
         blocks_checked++;
+        blocks_model = (blocks_model + 1) % 65536;
         if (int'(cycle - block.last_in_cycle) > tile_cycles_max) begin
           tile_cycles_max = int'(cycle - block.last_in_cycle);
         end
