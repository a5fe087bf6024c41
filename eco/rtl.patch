diff -ru a/rtl/c2d.sv b/rtl/c2d.sv
--- a/rtl/c2d.sv	2026-12-21 13:10:42.840618604 +0000
+++ b/rtl/c2d.sv	2026-12-21 13:10:43.025394876 +0000
@@ -65,6 +65,7 @@
   logic        commit_req;
   logic        commit_ack;
   logic        cfg_valid;
+  logic        color_late;
   logic        reg_enable;
   logic [31:0] reg_ray0_x;
   logic [31:0] reg_ray0_y;
@@ -106,6 +107,7 @@
       .commit_req    (commit_req),
       .commit_ack    (commit_ack),
       .cfg_valid     (cfg_valid),
+      .color_late    (color_late),
       .reg_enable    (reg_enable),
       .reg_ray0_x    (reg_ray0_x),
       .reg_ray0_y    (reg_ray0_y),
@@ -136,6 +138,7 @@
   logic        load_pending;
   logic        entry_block;
   logic        cfg_ok;
+  logic        late_pixel;
   logic [31:0] ray0_x;
   logic [31:0] ray0_y;
   logic [31:0] ray0_z;
@@ -170,6 +173,8 @@
       .load_pending  (load_pending),
       .entry_block   (entry_block),
       .cfg_ok        (cfg_ok),
+      .late_pixel    (late_pixel),
+      .color_late    (color_late),
       .reg_enable    (reg_enable),
       .reg_ray0_x    (reg_ray0_x),
       .reg_ray0_y    (reg_ray0_y),
@@ -369,6 +374,7 @@
       .adv           (adv),
       .init_done     (init_done),
       .row_cache_busy(row_cache_busy),
+      .late_pixel    (late_pixel),
       .out_valid     (out_valid),
       .out_ready     (out_ready),
       .out_data      (out_data),
diff -ru a/rtl/c2d_cfg_sync.sv b/rtl/c2d_cfg_sync.sv
--- a/rtl/c2d_cfg_sync.sv	2026-12-21 13:10:42.841319616 +0000
+++ b/rtl/c2d_cfg_sync.sv	2026-12-21 13:10:43.021410686 +0000
@@ -17,6 +17,10 @@
     output logic        entry_block,
     output logic        cfg_ok,
 
+    // LATE COLOR
+    input  logic        late_pixel,
+    output logic        color_late,
+
     // HELD CONFIGURATION (hclk domain, static while a commit is pending)
     input  logic        reg_enable,
     input  logic [31:0] reg_ray0_x,
@@ -145,6 +149,18 @@
     end
   end
 
+  // LATE COLOR
+  // A load and a late pixel never meet, since the load waits for an empty
+  // issue point. The clear is given priority all the same.
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n)
+      color_late <= 1'b0;
+    else if (load)
+      color_late <= 1'b0;
+    else if (late_pixel)
+      color_late <= 1'b1;
+  end
+
   assign load_pending = (state == IDLE) & req_sync;
   assign entry_block = !init_done | (state == DRAIN) | (state == SETTLE);
 
diff -ru a/rtl/c2d_regs.sv b/rtl/c2d_regs.sv
--- a/rtl/c2d_regs.sv	2026-12-21 13:10:42.841985684 +0000
+++ b/rtl/c2d_regs.sv	2026-12-21 13:10:43.020717778 +0000
@@ -22,6 +22,7 @@
     output logic        commit_req,
     input  logic        commit_ack,  // clk domain
     input  logic        cfg_valid,   // clk domain
+    input  logic        color_late,  // clk domain
 
     // HELD CONFIGURATION
     output logic        reg_enable,
@@ -66,7 +67,7 @@
   // IDENTIFICATION
   localparam logic [15:0] ID_PART         = 16'hC2D0;
   localparam logic [3:0]  ID_BASE_RELEASE = 4'd2;
-  localparam logic [3:0]  METAL_REVISION  = 4'd0;
+  localparam logic [3:0]  METAL_REVISION  = 4'd1;
 
   // Each revision bit has a tie cell of its own, kept through synthesis and
   // layout, so that a change on the metal layers alone can set any value.
@@ -104,6 +105,16 @@
 
   assign pending = commit_req | ack_sync;
 
+  // LATE COLOR CROSSING
+  logic late_sync;
+
+  c2d_sync u_late_sync (
+      .clk  (hclk),
+      .rst_n(hresetn),
+      .d    (color_late),
+      .q    (late_sync)
+  );
+
   // ADDRESS PHASE
   logic       data_phase;
   logic       data_write;
@@ -351,7 +362,7 @@
     case (data_index)
       INDEX_ID:         read_word = id_value;
       INDEX_CTRL:       read_word = {31'b0, reg_enable};
-      INDEX_STATUS:     read_word = {30'b0, valid_sync, pending};
+      INDEX_STATUS:     read_word = {29'b0, late_sync, valid_sync, pending};
       INDEX_CENTER_X:   read_word = {12'b0, reg_center_x};
       INDEX_CENTER_Y:   read_word = {12'b0, reg_center_y};
       INDEX_K1:         read_word = {{14{reg_k1[17]}}, reg_k1};
diff -ru a/rtl/c2d_row_cache.sv b/rtl/c2d_row_cache.sv
--- a/rtl/c2d_row_cache.sv	2026-12-21 13:10:42.842085671 +0000
+++ b/rtl/c2d_row_cache.sv	2026-12-21 13:10:43.022562503 +0000
@@ -29,6 +29,7 @@
     output logic        adv,
     output logic        init_done,
     output logic        row_cache_busy,
+    output logic        late_pixel,
 
     // OUTPUT STREAM
     output logic        out_valid,
@@ -323,6 +324,9 @@
   assign issue     = l2_valid && can_issue;
   assign read      = issue && l2_check && !evicted;
 
+  // A pixel that needs color leaves the issue point with a row evicted.
+  assign late_pixel = issue && l2_check && evicted;
+
   // BANK ADDRESSES
   // Bank b holds rows of parity b[1] and words of parity b[0]. Slot s of a
   // bank is in macro s / 3 at (s mod 3) * 160.
