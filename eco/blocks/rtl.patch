diff --git a/design.json b/design.json
index 909a27f..1f1fd81 100644
--- a/design.json
+++ b/design.json
@@ -18,6 +18,7 @@
     "rtl/dre_collector.sv",
     "rtl/dre_cfg_port.sv",
     "rtl/dre_cfg_regs.sv",
+    "rtl/dre_block_count.sv",
     "rtl/dre.sv"
   ],
   "inc": [],
diff --git a/rtl/dre.sv b/rtl/dre.sv
index 8f705c7..09cc84a 100644
--- a/rtl/dre.sv
+++ b/rtl/dre.sv
@@ -83,6 +83,7 @@ module dre
   logic [TILES-1:0] status_ready;
   logic status_discarding;
   logic drop_pulse;
+  logic [CFG_DATA_BITS-1:0] blocks;
 
   logic xreq;
   logic xack;
@@ -850,6 +851,16 @@ module dre
     .out_ready   (out_ready)
   );
 
+  // blocks delivered on out_*
+  dre_block_count u_block_count (
+    .clk        (clk),
+    .rst_n      (rst_regs_n),
+    .out_valid  (out_valid),
+    .out_ready  (out_ready),
+    .out_last   (out_last),
+    .blocks     (blocks)
+  );
+
   // register port and its crossing
   dre_cfg_port u_cfg_port (
     .cfg_clk     (cfg_clk),
@@ -882,7 +893,8 @@ module dre
     .bypass             (reg_bypass),
     .status_ready       (status_ready),
     .status_discarding  (status_discarding),
-    .drop_pulse         (drop_pulse)
+    .drop_pulse         (drop_pulse),
+    .blocks             (blocks)
   );
 
 endmodule
diff --git a/rtl/dre_block_count.sv b/rtl/dre_block_count.sv
new file mode 100644
index 0000000..2d93ee7
--- /dev/null
+++ b/rtl/dre_block_count.sv
@@ -0,0 +1,36 @@
+// Delivered block count
+
+module dre_block_count
+  import dre_pkg::*;
+(
+  input  logic clk,
+  input  logic rst_n,
+
+  // output stream handshake
+  input  logic out_valid,
+  input  logic out_ready,
+  input  logic out_last,
+
+  output logic [CFG_DATA_BITS-1:0] blocks
+);
+
+  logic last_transfer;
+
+  // Register the transfer first, so that out_ready drives one gate more and
+  // no wide enable. The pulse has no reset, because the collector drops
+  // out_valid at the first reset edge and the pulse is 0 again before the
+  // count leaves reset.
+  always_ff @(posedge clk) begin
+    last_transfer <= out_valid && out_ready && out_last;
+  end
+
+  // count, wrapping from ffff to 0
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      blocks <= '0;
+    end else if (last_transfer) begin
+      blocks <= blocks + 1'b1;
+    end
+  end
+
+endmodule
diff --git a/rtl/dre_cfg_regs.sv b/rtl/dre_cfg_regs.sv
index 907871e..3da69bf 100644
--- a/rtl/dre_cfg_regs.sv
+++ b/rtl/dre_cfg_regs.sv
@@ -22,7 +22,10 @@ module dre_cfg_regs
   // status and errors from the feeder
   input  logic [TILES-1:0] status_ready,
   input  logic status_discarding,
-  input  logic drop_pulse
+  input  logic drop_pulse,
+
+  // delivered blocks
+  input  logic [CFG_DATA_BITS-1:0] blocks
 );
 
   localparam logic [CFG_ADDR_BITS-1:0] ADDR_THRESHOLD = 4'h0;
@@ -31,6 +34,7 @@ module dre_cfg_regs
   localparam logic [CFG_ADDR_BITS-1:0] ADDR_STATUS = 4'h3;
   localparam logic [CFG_ADDR_BITS-1:0] ADDR_ERRORS = 4'h4;
   localparam logic [CFG_ADDR_BITS-1:0] ADDR_GEOMETRY = 4'h5;
+  localparam logic [CFG_ADDR_BITS-1:0] ADDR_BLOCKS = 4'h6;
   localparam logic [CFG_ADDR_BITS-1:0] ADDR_ID = 4'hF;
   localparam logic [CFG_DATA_BITS-1:0] CHIP_ID = 16'hD4E1;
   localparam logic [THRESH_BITS-1:0] THRESH_RESET = 12'h020;
@@ -110,6 +114,7 @@ module dre_cfg_regs
       ADDR_STATUS: read_value = CFG_DATA_BITS'({status_discarding, status_ready});
       ADDR_ERRORS: read_value = errors;
       ADDR_GEOMETRY: read_value = {8'(BLOCK_HEIGHT), 8'(BLOCK_WIDTH)};
+      ADDR_BLOCKS: read_value = blocks;
       ADDR_ID: read_value = CHIP_ID;
       default: read_value = '0;
     endcase
