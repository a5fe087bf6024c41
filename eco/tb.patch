diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-21 15:10:22.297445329 +0000
+++ b/tb/README.rst	2026-12-21 16:01:29.703383472 +0000
@@ -92,13 +92,13 @@
 ~~~~~~~~~~~~~~
 
 ID is judged field by field against the identification table of the
-interface specification. For release 2.0 the bench expects 0xC2D00203:
-base release 2, metal revision 0 and the ``RADIAL_TERMS`` of the cases,
+interface specification. For release 2.1 the bench expects 0xC2D00213:
+base release 2, metal revision 1 and the ``RADIAL_TERMS`` of the cases,
 which is 3. A metal-only release must raise ``ID_METAL_REVISION`` in the
 bench to its own revision. A failure names every field that differs, for
-example::
+example, on the 2.0 RTL::
 
-    AHB: ID reads c2d00103 at reset, expected c2d00203. base release [11:8] is 1, expected 2.
+    AHB: ID reads c2d00203 at reset, expected c2d00213. metal revision [7:4] is 0, expected 1.
 
 ID is read at reset (``ahb`` and ``fabric_reset``), after a fabric reset in
 mid-traffic, after a core reset (``core_reset``), and in ``ahb`` after writes
@@ -112,6 +112,68 @@
 ``fabric_reset``, and the first error of ``ahb`` is the line above. The other
 nine runs passed.
 
+Late color
+~~~~~~~~~~
+
+From release 2.1 every STATUS read is also judged on bit 2 ``COLOR_LATE``.
+The bench follows the bit in epochs. Each epoch starts with an event that
+clears it: a core reset, or a load at a depth start of frame. A load is
+certain when the commit was taken more than 10 core and 4 fabric cycles
+before the start of frame, and any other load, and any load at a frame in
+which a fabric reset may fall, only may clear the bit. Every output is
+sorted by what it does to the bit.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Output
+     - COLOR_LATE
+   * - configuration invalid or ``ENABLE`` clear, ``d == 0`` or Z below 4096,
+       outside the image
+     - never set
+   * - a needed row evicted when the beat was accepted
+     - set
+   * - not occluded, at the eviction edge, returned with no_color
+     - set, since only an evicted row leaves such a pixel without color
+   * - not occluded, with its color
+     - never set
+   * - occluded, more than three words to spare when it appears, or with the
+       evicting word accepted no earlier than 6 edges before its handshake
+     - never set
+   * - occluded otherwise
+     - either
+
+The occluded case is the only one where the bench allows either value. The
+output is the same for both decisions, and the issue edge lies somewhere
+between the accept and 6 edges before the handshake, so the bench cannot
+tell on which side of the evicting word it fell.
+
+A set counts from the accept of its pixel, which comes before the issue, and
+is certain from its handshake. A read whose data phase starts more than one
+fabric cycle after the earliest time may see the change, and one that starts
+more than two fabric cycles after the latest time must see it. A core reset
+is certain from three fabric cycles after ``rst_n`` falls. A pixel still in
+flight may have set the bit only if the word that evicts its row has been
+accepted. A read then requires the bit set when a certain set follows every
+clear that it may see, requires it clear when no set may follow the last
+clear that it must see, and takes either value otherwise. The read whose
+data phase starts on the first ``hclk`` edge after ``hresetn`` rises must
+show 0.
+
+Every output that never sets the bit waits in a queue until a read that must
+show the bit clear comes more than two fabric cycles after it, and is then
+counted by kind. The bench tells the kinds apart by working out Z for each
+pixel of a case from the ray and baseline registers, and stops if a pixel
+that needs color has no depth or Z below 4096. Each run prints its reads of
+the bit (set, clear, either), the pixels that set it or may, and the counted
+outputs of each kind.
+
+The ``low_depth`` case is made by the bench from the first row of the edges
+case, with depth 1 in place of every pixel that needs color. With the edges
+calibration that gives Z below 4096, which the bench checks, so the row holds
+pixels of depth 0, of Z below 4096 and outside the image, and no pixel that
+needs a color row. Each of its outputs is the depth with no_color set.
+
 Stream gating
 ~~~~~~~~~~~~~
 
@@ -140,12 +202,19 @@
      -
    * - ``test=backpressure``
      - ``out_ready`` low for 700 cycles while the color stream crosses two
-       row boundaries, then random ``out_ready``.
+       row boundaries, then random ``out_ready``. STATUS at the end, with
+       ``COLOR_LATE`` set by the pixels at the eviction edge that came
+       without color.
      - R1
    * - ``test=lead_limit``
      - Color at the 12-row limit against accepted pixels, with a random
        offset per row, so that pixels meet evicted rows and rows at the
-       eviction edge.
+       eviction edge. Then ``COLOR_LATE``: set by those pixels, unchanged by
+       writes of all ones, 0 and 4 to STATUS and by a pending commit, and
+       cleared by the load. With ``PAIR_ROWS`` at 511, 14 more rows of the
+       held color frame then evict every row of the next frames. A frame
+       with ``ENABLE`` clear and the ``low_depth`` frame must leave the bit
+       clear, and the same pixels enabled must set it.
      - R1
    * - ``test=frames``
      - Two short frames back to back with 8 cycles of color blanking, the
@@ -158,7 +227,12 @@
      - ``rst_n`` alone in mid-traffic, twice. Ready low until the store is
        cleared, beats waiting through the reset taken on the first ready
        edge, every pixel no_color and STATUS 0 until a new commit, registers
-       and ID kept, colors after the commit.
+       and ID kept, colors after the commit. Before the first reset the
+       color gate runs 400 pixels early, so that ``COLOR_LATE`` is set when
+       ``rst_n`` falls. STATUS is read in every fabric cycle across each
+       reset, and the read in the first cycle after ``rst_n`` rises must
+       show 0. Unconfigured pixels on evicted rows after the reset leave the
+       bit clear.
      - R4
    * - ``test=fabric_reset``
      - ``hresetn`` alone in mid-traffic with a commit pending. Write and
@@ -167,7 +241,12 @@
        with a set that clears ``ENABLE`` pending at a start of frame and
        ``hresetn`` falling 0 to 12 cycles after that beat is accepted. Each
        frame must show the old set, the new set or an invalid set, and at
-       least one trial must leave the set invalid.
+       least one trial must leave the set invalid. Before the first reset
+       the color gate runs 400 pixels early until a pixel has met an evicted
+       row, so that ``COLOR_LATE`` is set and no pixel sets it later. It
+       must read set after the reset, and after a second ``hresetn`` in
+       mid-traffic, whose first read shows 0 and whose second shows
+       ``COLOR_LATE`` and the valid set again.
      - R5
    * - ``test=commit``
      - A second calibration committed in mid-frame with frames back to back,
@@ -179,6 +258,8 @@
    * - ``test=random``
      - Random depth gaps, random ``out_ready`` and a lagging color stream, so
        that the input stalls. Count and order of every output.
+       ``COLOR_LATE`` clear at the end, since pixels that wait for a row are
+       not late.
      - R7
    * - ``test=occlusion``
      - The occlusion case: back-to-back rows and a near object in the last
@@ -197,7 +278,9 @@
        larger disparity, either next to them or up to three holes later.
        The run prints the six counts (occluded outputs with both rows
        resident and with a row evicted, and the four kinds of pixel that the
-       replay marks) and fails if any of them is zero.
+       replay marks) and fails if any of them is zero. ``COLOR_LATE`` must
+       stay clear over the occluded pixels with both rows resident, be set
+       after the evicted rows and be cleared by the load of the point case.
      - R8
    * - ``test=edges``
      - The edges case: 480 color rows through every slot, the right image
@@ -252,8 +335,11 @@
 Coverage and mutants
 --------------------
 
-For release 2.0 we ran the sign-off command's function checks on commit
-b512ad0, which holds the 2.0 RTL and this bench. ``--only lock,design,bench``
+Release 2.1's figures come from the first whole sign-off of ``c2d-rev1``
+on the patched RTL and this bench, which passed coverage and mutants with
+the same three survivors as before (``runs/signoff-2.1-first.rst``). For
+release 2.0 we ran the sign-off command's function checks on commit
+b512ad0, which holds the 2.0 RTL and the 2.0 bench. ``--only lock,design,bench``
 passed every check (SIGNOFF PARTIAL), with 999 pixels per 1,000 cycles on the
 workload and a latency of 28 cycles, and ``--only coverage,mutants`` then
 passed both checks. The twelve runs took 14.9 s together on a shared machine.
@@ -263,16 +349,19 @@
 
    * - Figure
      - Bar
+     - 2.1
      - 2.0, b512ad0
      - 1.1
      - 1.0, 543a9fd
    * - lines covered
      - 90%
+     - 98.8% (682 of 690)
      - 98.8% (675 of 683)
      - 98.8%
      - 98.8%
    * - branches covered
      - 90%
+     - 97.9% (233 of 238)
      - 97.9% (229 of 234)
      - 97.9%
      - 97.9%
@@ -281,13 +370,16 @@
      - 27 of 30
      - 27 of 30
      - 27 of 30
+     - 27 of 30
    * - mutants caught in control logic
      - 14 of 20
      - 20 of 20
      - 20 of 20
      - 20 of 20
+     - 20 of 20
    * - time of the twelve runs
      - under 40 s
+     - 11.0 s
      - 14.9 s
      - 12 to 16 s
      - 14.0 s
@@ -296,7 +388,7 @@
 commit 543a9fd, and the 1.1 figures from ``--only coverage,mutants`` on the
 1.1 configuration (``c2d-eco1``) with the ECO's patches applied.
 
-The same three mutants survive every run in all three releases. Each is
+The same three mutants survive every run in all four releases. Each is
 listed with what we found when we worked it through:
 
 * ``c2d_regs`` ``data_write`` inverted, and ``data_word`` stuck at 1, while
diff -ruN a/tb/c2d_tb.sv b/tb/c2d_tb.sv
--- a/tb/c2d_tb.sv	2026-12-21 15:10:22.297982656 +0000
+++ b/tb/c2d_tb.sv	2026-12-21 15:10:22.307221146 +0000
@@ -7,7 +7,7 @@
   localparam int ROW_WORDS = 320;
   localparam int CACHE_ROWS = 12;
   localparam int SPARE_WORDS = 3;
-  localparam int CASES = 5;
+  localparam int CASES = 6;
   localparam int MAX_PIXELS = 64 * ROW_PIXELS;
   localparam int MAX_COLOR_ROWS = 480;
   localparam int MAX_COLOR_WORDS = MAX_COLOR_ROWS * ROW_WORDS;
@@ -25,6 +25,10 @@
   localparam int TRAIN_CYCLES = 40;
   localparam int PAIR_EARLIEST = 18;         // edges from the accept of a start of frame to its pairing
   localparam real ALIGN_MARGIN = 0.1;        // ns
+  localparam int LATE_LEAD = 6;              // edges from the set of COLOR_LATE to the pixel's handshake
+  localparam int LATE_RESET_EDGES = 3;       // hclk edges of rst_n low before reads show COLOR_LATE clear
+  localparam int EPOCHS = 256;
+  localparam realtime NEVER = 1.0e15;
 
   // CASES
   localparam int WORKLOAD = 0;
@@ -32,6 +36,7 @@
   localparam int SECOND = 2;
   localparam int OCCLUSION = 3;
   localparam int POINT = 4;
+  localparam int LOW_DEPTH = 5;              // built by the bench from the edges case
 
   // REGISTERS
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -39,6 +44,10 @@
   localparam logic [11:0] ADDR_COMMIT = 12'h008;
   localparam logic [11:0] ADDR_STATUS = 12'h00C;
   localparam logic [11:0] ADDR_RAY0_X = 12'h010;
+  localparam logic [11:0] ADDR_RAY0_Z = 12'h018;
+  localparam logic [11:0] ADDR_DCOL_Z = 12'h024;
+  localparam logic [11:0] ADDR_DROW_Z = 12'h030;
+  localparam logic [11:0] ADDR_BASE_Z = 12'h03C;
   localparam logic [11:0] ADDR_CENTER_X = 12'h040;
   localparam logic [11:0] ADDR_CENTER_Y = 12'h044;
   localparam logic [11:0] ADDR_K1 = 12'h048;
@@ -49,7 +58,8 @@
   // IDENTIFICATION
   localparam logic [15:0] ID_PART = 16'hC2D0;
   localparam logic [3:0] ID_BASE_RELEASE = 4'd2;
-  localparam logic [3:0] ID_METAL_REVISION = 4'd0;
+  localparam logic [3:0] ID_METAL_REVISION = 4'd1;
+  localparam logic [31:0] STATUS_LATE = 32'h4;
 
   localparam logic [1:0] IDLE = 2'b00;
   localparam logic [1:0] BUSY = 2'b01;
@@ -201,7 +211,13 @@
 
   // TEST CASES
   string case_dir = "tests/cases";
-  string case_names[CASES] = '{"workload", "edges", "second", "occlusion", "point"};
+  string case_names[CASES] = '{"workload", "edges", "second", "occlusion", "point", "low_depth"};
+
+  // why a pixel needs no color row
+  localparam int NEEDS_COLOR = 0;
+  localparam int DEPTH_ZERO = 1;
+  localparam int DEPTH_NEAR = 2;             // Z below 4096
+  localparam int OUTSIDE = 3;
 
   logic [15:0] depth_mem[CASES * MAX_PIXELS];
   logic [31:0] color_mem[CASES * MAX_COLOR_WORDS];
@@ -212,6 +228,7 @@
   bit forward_decides[CASES * MAX_PIXELS];  // occluded by the pixel just before it
   bit after_nearer_last[CASES * MAX_PIXELS];  // first pixel of a row after a nearer last pixel on its column
   bit after_lower_occluded[CASES * MAX_PIXELS];  // occluded after an occluded pixel of lower disparity
+  byte pixel_kind[CASES * MAX_PIXELS];
   int case_depth_rows[CASES];
   int case_color_rows[CASES];
   int case_pair_rows[CASES];
@@ -296,6 +313,7 @@
     if (case_pair_rows[c] < 0)
       abandon($sformatf("%s: regs.hex sets no PAIRING", path));
     replay_occlusion(c, count, path);
+    classify_pixels(c, count, path);
     if (rows_needed(c, count) > case_color_rows[c])
       abandon($sformatf("%s: pixels need %0d color rows, color.hex has %0d", path,
                         rows_needed(c, count), case_color_rows[c]));
@@ -417,6 +435,99 @@
     end
   endtask
 
+  // last value written to a register by the case
+  function automatic logic [31:0] case_register(int c, logic [11:0] addr);
+    logic [31:0] value;
+    value = 32'd0;
+    for (int i = 0; i < MAX_REGS; i++) begin
+      if (regs_mem[c * MAX_REGS + i] [63:32] == 32'hFFFF_FFFF)
+        break;
+      if (regs_mem[c * MAX_REGS + i] [43:32] == addr)
+        value = regs_mem[c * MAX_REGS + i] [31:0];
+    end
+    return value;
+  endfunction
+
+  function automatic longint sat32(longint x);
+    if (x > 64'sd2147483647)
+      return 64'sd2147483647;
+    if (x < -64'sd2147483648)
+      return -64'sd2147483648;
+    return x;
+  endfunction
+
+  // Z of one pixel from the z components of the ray and the baseline
+  function automatic longint depth_z(logic [15:0] d, longint ray_z, longint base_z);
+    return longint'(d) * (ray_z >>> 8) + base_z;
+  endfunction
+
+  // PIXEL KINDS
+  // Pixels without a color row are told apart by the projection: no depth,
+  // Z below 4096 (1 mm), or a landing point outside the image.
+  task automatic classify_pixels(int c, int pixels, string path);
+    longint row_z;
+    longint ray_z;
+    longint base_z;
+    longint z;
+    logic [15:0] d;
+    int kind;
+    row_z = longint'(signed'(case_register(c, ADDR_RAY0_Z)));
+    base_z = longint'(signed'(case_register(c, ADDR_BASE_Z)));
+    for (int i = 0; i < pixels; i++) begin
+      if (i % ROW_PIXELS == 0) begin
+        if (i > 0)
+          row_z = sat32(row_z + longint'(signed'(case_register(c, ADDR_DROW_Z))));
+        ray_z = row_z;
+      end
+      d = depth_mem[c * MAX_PIXELS + i];
+      z = depth_z(d, ray_z, base_z);
+      if (d == 16'd0)
+        kind = DEPTH_ZERO;
+      else if (z < 64'sd4096)
+        kind = DEPTH_NEAR;
+      else if (!expected(c, i) [51])
+        kind = OUTSIDE;
+      else
+        kind = NEEDS_COLOR;
+      if (expected(c, i) [51] && kind != NEEDS_COLOR) begin
+        abandon($sformatf("%s: pixel %0d needs color with depth %0d and Z %0d", path, i, d, z));
+        return;
+      end
+      pixel_kind[c * MAX_PIXELS + i] = byte'(kind);
+      ray_z = sat32(ray_z + longint'(signed'(case_register(c, ADDR_DCOL_Z))));
+    end
+  endtask
+
+  // The low_depth case is the first row of the edges case, with depth 1 in
+  // place of every pixel that needs color. With the edges calibration that
+  // depth gives Z below 4096, so no pixel of the row needs color, and each
+  // output is its depth with no_color set.
+  task automatic make_low_depth_case();
+    int c;
+    logic [15:0] d;
+    c = LOW_DEPTH;
+    for (int i = 0; i < MAX_PIXELS; i++) begin
+      expect_mem[c * MAX_PIXELS + i] = '1;
+      column_mem[c * MAX_PIXELS + i] = '1;
+    end
+    for (int i = 0; i < MAX_REGS; i++)
+      regs_mem[c * MAX_REGS + i] = regs_mem[EDGES * MAX_REGS + i];
+    for (int i = 0; i < ROW_PIXELS; i++) begin
+      d = expected(EDGES, i) [51] ? 16'd1 : depth_mem[EDGES * MAX_PIXELS + i];
+      depth_mem[c * MAX_PIXELS + i] = d;
+      expect_mem[c * MAX_PIXELS + i] = {12'd0, 10'd0, d, 24'd0, 2'b01};
+      column_mem[c * MAX_PIXELS + i] = 20'd0;
+    end
+    case_depth_rows[c] = 1;
+    case_color_rows[c] = case_color_rows[EDGES];
+    case_pair_rows[c] = case_pair_rows[EDGES];
+    replay_occlusion(c, ROW_PIXELS, "low_depth");
+    classify_pixels(c, ROW_PIXELS, "low_depth");
+    for (int i = 0; i < ROW_PIXELS; i++)
+      if (expected(EDGES, i) [51] && pixel_kind[c * MAX_PIXELS + i] != DEPTH_NEAR)
+        abandon($sformatf("low_depth: pixel %0d with depth 1 has Z of 4096 or more", i));
+  endtask
+
   // color rows needed by the first pixels
   function automatic int rows_needed(int c, int pixels);
     int rows;
@@ -450,6 +561,7 @@
   int color_frame_rows[FRAME_TABLE];
   int color_frame_cycle[FRAME_TABLE];
   int row_last_cycle[ROW_TABLE];
+  int row_first_cycle[ROW_TABLE];
   int need_last[ROW_TABLE];  // sequence number of the last pixel that needs the row
 
   int depth_accepts = 0;
@@ -467,6 +579,9 @@
   bit depth_frame_open[FRAME_TABLE];  // outcome decided by the outputs
   bit open_blank[FRAME_TABLE];        // every output so far unconfigured
   bit open_colored[FRAME_TABLE];      // every output so far the expected word
+  bit depth_frame_disabled[FRAME_TABLE];
+  int depth_frame_epoch[FRAME_TABLE];
+  bit depth_frame_load[FRAME_TABLE];  // loads a committed set for certain
   bit pair_recheck = 1'b0;
   int pair_recheck_frame = 0;
   int pair_recheck_cycle = 0;
@@ -478,11 +593,13 @@
   int depth_plan_case = 0;
   bit depth_plan_valid = 1'b0;
   bit depth_plan_open = 1'b0;
+  bit depth_plan_disabled = 1'b0;     // a valid set with ENABLE clear
 
   typedef struct {
     int          frame;
     int          pixel;
     int          accept_cycle;
+    realtime     accept_time;
     bit          evicted;
     logic [15:0] depth;
   } pixel_t;
@@ -520,6 +637,92 @@
 
   int watchdog_cycles = 100000;
 
+  // COLOR_LATE MODEL
+  // The bit is followed by epochs, each opened by an event that clears it: a
+  // core reset, or a load at a depth start of frame. For each epoch we keep the
+  // time after which a read may see its clear, the time after which every read
+  // sees it, and the earliest times from which reads may and must see a set by
+  // one of its pixels. A change in the core is not seen by a read whose data
+  // phase starts on the first hclk edge after it, and is always seen from the
+  // third, so times here are those of the data phase start, less the delay.
+  int late_epoch = 0;
+  realtime epoch_clear_may[EPOCHS];
+  realtime epoch_clear_must[EPOCHS];
+  realtime epoch_set_may[EPOCHS];
+  realtime epoch_set_must[EPOCHS];
+  bit commit_written = 1'b0;         // a commit taken and not yet loaded
+  bit commit_late = 1'b0;            // loaded at this or the next start of frame
+  realtime commit_time = 0.0;
+  realtime core_fall_time = 0.0;
+  realtime core_rise_time = 0.0;
+  realtime fabric_rise_time = -1.0;
+  realtime fabric_fall_time = 0.0;
+  realtime late_last_output = -1.0;  // output of the last pixel that may set the bit
+  realtime access_time = 0.0;        // start of the last AHB data phase
+
+  localparam int NEVER_INVALID = 0;
+  localparam int NEVER_DISABLED = 1;
+  localparam int NEVER_DEPTH_ZERO = 2;
+  localparam int NEVER_DEPTH_NEAR = 3;
+  localparam int NEVER_OUTSIDE = 4;
+  localparam int NEVER_OCCLUDED = 5;
+  localparam int NEVER_COLORED = 6;
+  localparam int NEVER_KINDS = 7;
+
+  typedef struct {
+    int      epoch;
+    realtime seen;                   // reads from after this would show its set
+    int      kind;
+  } never_t;
+
+  never_t never_queue[$];
+  int never_checked[NEVER_KINDS];
+  int count_late = 0;
+  int count_late_band = 0;
+  int late_reads = 0;
+  int late_reads_set = 0;
+  int late_reads_clear = 0;
+
+  initial begin
+    epoch_clear_may[0] = 0.0;
+    epoch_clear_must[0] = 0.0;
+    epoch_set_may[0] = NEVER;
+    epoch_set_must[0] = NEVER;
+    for (int k = 0; k < NEVER_KINDS; k++)
+      never_checked[k] = 0;
+  end
+
+  function automatic void new_epoch(realtime clear_may, realtime clear_must);
+    if (late_epoch + 1 == EPOCHS)
+      abandon("COLOR_LATE epoch table full");
+    late_epoch++;
+    epoch_clear_may[late_epoch] = clear_may;
+    epoch_clear_must[late_epoch] = clear_must;
+    epoch_set_may[late_epoch] = NEVER;
+    epoch_set_must[late_epoch] = NEVER;
+  endfunction
+
+  // rst_n clears the bit while it is low, with the set invalid and every
+  // pixel in flight dropped.
+  always @(negedge rst_n) begin
+    core_fall_time = $realtime;
+    if (started)
+      new_epoch(core_fall_time + hclk_period, core_fall_time + LATE_RESET_EDGES * hclk_period);
+  end
+
+  always @(posedge rst_n)
+    core_rise_time = $realtime;
+
+  // hresetn cancels a pending commit, and the synchronizers restart from zero.
+  always @(negedge hresetn) begin
+    fabric_fall_time = $realtime;
+    commit_written = 1'b0;
+    commit_late = 1'b0;
+  end
+
+  always @(posedge hresetn)
+    fabric_rise_time = $realtime;
+
   // STIMULUS CONTROL
   bit abort_streams = 1'b0;
   bit color_busy = 1'b0;
@@ -652,6 +855,7 @@
       if (color_next_row == ROW_TABLE)
         abandon("color row table full");
       row_last_cycle[color_next_row] = -1;
+      row_first_cycle[color_next_row] = cycle;
       color_next_row++;
     end
     color_word++;
@@ -695,6 +899,8 @@
       depth_frame_open[f] = depth_plan_open;
       open_blank[f] = 1'b1;
       open_colored[f] = 1'b1;
+      depth_frame_disabled[f] = depth_plan_disabled;
+      note_start_of_frame(f);
       depth_live = 1'b1;
       depth_pixel = 0;
       pair_recheck = depth_plan_valid;
@@ -711,6 +917,7 @@
     p.frame = f;
     p.pixel = depth_pixel;
     p.accept_cycle = cycle;
+    p.accept_time = $realtime;
     p.depth = depth_in_data;
     p.evicted = 1'b0;
     e = expected(depth_frame_case[f], depth_pixel);
@@ -840,17 +1047,28 @@
         latency_max = latency;
     end
 
+    if (p.pixel == 0 && depth_frame_load[p.frame])
+      epoch_clear_must[depth_frame_epoch[p.frame]] = $realtime + 2 * hclk_period;
+
     if (!depth_frame_valid[p.frame]) begin
       count_invalid++;
+      note_late(p, 0, depth_frame_disabled[p.frame] ? NEVER_DISABLED : NEVER_INVALID);
       compare(p, {p.depth, 24'd0, 2'b01}, "configuration invalid");
       return;
     end
     if (depth_frame_open[p.frame]) begin
+      if (e[51] && (p.evicted || may_have_evicted(p, e)))
+        note_late(p, 2, 0);
       check_open(p, exact);
       return;
     end
     if (!e[51]) begin
       count_outside++;
+      case (int'(pixel_kind[c * MAX_PIXELS + p.pixel]))
+        DEPTH_ZERO: note_late(p, 0, NEVER_DEPTH_ZERO);
+        DEPTH_NEAR: note_late(p, 0, NEVER_DEPTH_NEAR);
+        default: note_late(p, 0, NEVER_OUTSIDE);
+      endcase
       compare(p, exact, "no color row needed");
       return;
     end
@@ -866,6 +1084,7 @@
 
     if (p.evicted) begin
       count_evicted++;
+      note_late(p, 1, 0);
       if (e[1])
         count_occluded_evicted++;
       count_corners(c, p.pixel);
@@ -881,28 +1100,194 @@
     // Residency is decided at the issue, somewhere before the output appears,
     // so a row with more than three words to spare when it appears was
     // resident with that margin at the issue too.
+    // An occluded pixel has no color either way, so COLOR_LATE alone tells
+    // whether its row counted as evicted. Either value is taken where the
+    // evicting word may have come before the issue. A pixel that is not
+    // occluded shows the engine's decision in its output.
     spare = words_to_eviction(row, appear_next_row, appear_word);
     if (e[1]) begin
       if (spare > SPARE_WORDS)
         count_occluded_resident++;
       else
         count_occluded_band++;
+      if (spare > SPARE_WORDS || !may_have_evicted(p, e))
+        note_late(p, 0, NEVER_OCCLUDED);
+      else
+        note_late(p, 2, 0);
       count_corners(c, p.pixel);
       compare(p, blank, "occluded");
     end else if (spare > SPARE_WORDS) begin
       count_colored++;
+      note_late(p, 0, NEVER_COLORED);
       count_corners(c, p.pixel);
       compare(p, exact, "rows resident");
     end else if (out_data === exact) begin
       count_band_colored++;
+      note_late(p, 0, NEVER_COLORED);
     end else if (out_data === blank) begin
       count_band_blank++;
+      note_late(p, 1, 0);
     end else begin
       fail($sformatf("row at the eviction edge (%0d words spare): %s, expected %s or %s, got %s", spare,
                      where(p), fields(exact), fields(blank), fields(out_data)));
     end
   endfunction
 
+  // COLOR_LATE EVENTS
+  // A load is certain at a start of frame when the commit was taken long
+  // enough before it. It clears the bit before the frame's first pixel
+  // leaves the issue point, so every read from two fabric cycles after that
+  // pixel's output sees the clear. A later commit may load here or at the
+  // next start of frame, and a fabric reset may cut a load short, so those
+  // loads only may clear the bit.
+  function automatic void note_start_of_frame(int f);
+    depth_frame_load[f] = 1'b0;
+    if (commit_written) begin
+      new_epoch($realtime + hclk_period, NEVER);
+      if (!commit_late && !depth_plan_open &&
+          $realtime - commit_time > 10.0 * clk_period + 4.0 * hclk_period) begin
+        depth_frame_load[f] = 1'b1;
+        commit_written = 1'b0;
+      end else if (commit_late || depth_plan_open) begin
+        commit_written = 1'b0;
+      end else begin
+        commit_late = 1'b1;
+      end
+    end
+    depth_frame_epoch[f] = late_epoch;
+  endfunction
+
+  // The upper row counts as evicted if the first word of the row that
+  // replaces it was accepted before the issue, which comes at least
+  // LATE_LEAD edges before the handshake.
+  function automatic bit may_have_evicted(pixel_t p, logic [63:0] e);
+    int pair;
+    int replacing;
+    pair = depth_frame_pair[p.frame];
+    if (pair >= color_frames)
+      return 1'b0;
+    replacing = color_frame_row[pair] + int'(e[50:42]) + CACHE_ROWS;
+    if (replacing >= color_next_row)
+      return 1'b0;
+    return row_first_cycle[replacing] < cycle - LATE_LEAD;
+  endfunction
+
+  // a pixel in flight that may already have set the bit
+  function automatic bit late_candidate(pixel_t p);
+    logic [63:0] e;
+    int pair;
+    if (!depth_frame_valid[p.frame] && !depth_frame_open[p.frame])
+      return 1'b0;
+    e = expected(depth_frame_case[p.frame], p.pixel);
+    if (!e[51])
+      return 1'b0;
+    if (p.evicted)
+      return 1'b1;
+    pair = depth_frame_pair[p.frame];
+    if (pair >= color_frames)
+      return 1'b0;
+    return color_next_row > color_frame_row[pair] + int'(e[50:42]) + CACHE_ROWS;
+  endfunction
+
+  // kind 1 sets the bit, 2 may set it, 0 never does
+  function automatic void note_late(pixel_t p, int kind, int never_kind);
+    int k;
+    never_t entry;
+    k = depth_frame_epoch[p.frame];
+    if (kind == 0) begin
+      entry.epoch = k;
+      entry.seen = $realtime + 2 * hclk_period;
+      entry.kind = never_kind;
+      never_queue.push_back(entry);
+      return;
+    end
+    if (p.accept_time + hclk_period < epoch_set_may[k])
+      epoch_set_may[k] = p.accept_time + hclk_period;
+    late_last_output = $realtime;
+    if (kind == 1) begin
+      count_late++;
+      if ($realtime + 2 * hclk_period < epoch_set_must[k])
+        epoch_set_must[k] = $realtime + 2 * hclk_period;
+    end else begin
+      count_late_band++;
+    end
+  endfunction
+
+  // Value of the bit for a read whose data phase starts at data_start: 0, 1,
+  // or 2 for either. from is the oldest epoch whose pixels the read judges,
+  // -1 for none.
+  function automatic int late_expect(realtime data_start, output int from);
+    int sure_clear;
+    int last_clear;
+    bit must;
+    bit may;
+    if (fabric_rise_time >= 0.0 && data_start > fabric_rise_time &&
+        data_start <= fabric_rise_time + hclk_period) begin
+      from = -1;
+      return 0;
+    end
+    sure_clear = 0;
+    for (int k = late_epoch; k > 0; k--)
+      if (data_start > epoch_clear_must[k]) begin
+        sure_clear = k;
+        break;
+      end
+    last_clear = sure_clear;
+    for (int k = late_epoch; k > sure_clear; k--)
+      if (data_start > epoch_clear_may[k]) begin
+        last_clear = k;
+        break;
+      end
+    must = 1'b0;
+    may = 1'b0;
+    for (int k = last_clear; k <= late_epoch; k++)
+      if (data_start > epoch_set_must[k])
+        must = 1'b1;
+    for (int k = sure_clear; k <= late_epoch; k++)
+      if (data_start > epoch_set_may[k])
+        may = 1'b1;
+    foreach (pending[i])
+      if (depth_frame_epoch[pending[i].frame] >= sure_clear && data_start > pending[i].accept_time + hclk_period &&
+          late_candidate(pending[i]))
+        may = 1'b1;
+    from = last_clear;
+    if (must)
+      return 1;
+    return may ? 2 : 0;
+  endfunction
+
+  function automatic void check_late_read(realtime data_start, logic [31:0] value, string what);
+    int want;
+    int from;
+    never_t entry;
+    if (value[0] === 1'b0 && data_start > commit_time) begin
+      commit_written = 1'b0;
+      commit_late = 1'b0;
+    end
+    want = late_expect(data_start, from);
+    late_reads++;
+    if (want == 2)
+      return;
+    if (value[2] !== want[0]) begin
+      fail($sformatf("AHB: STATUS reads %08h%s, COLOR_LATE expected %0d", value, what == "" ? "" : {" ", what},
+                     want));
+      return;
+    end
+    if (want == 1) begin
+      late_reads_set++;
+      return;
+    end
+    late_reads_clear++;
+    while (from >= 0 && never_queue.size() > 0) begin
+      entry = never_queue[0];
+      if (entry.epoch >= from && entry.seen >= data_start)
+        break;
+      if (entry.epoch >= from)
+        never_checked[entry.kind]++;
+      void'(never_queue.pop_front());
+    end
+  endfunction
+
   // COLOR GATE
   // Row r can be written once the pixel that last needs row r - 12 has been
   // counted, shifted by the run's offset.
@@ -1066,6 +1451,7 @@
     @(posedge hclk);
     while (ahb_hready !== 1'b1)
       @(posedge hclk);
+    access_time = $realtime;
     @(negedge hclk);
     ahb_hsel = 1'b0;
     ahb_htrans = IDLE;
@@ -1117,11 +1503,38 @@
       fail($sformatf("AHB: read of %03h got ERROR", addr));
   endtask
 
+  // STATUS bit 2 is judged against the COLOR_LATE model, and the rest of the
+  // word against the value given.
+  task automatic read_status(output logic [31:0] value, input string what);
+    read_word(ADDR_STATUS, value);
+    check_late_read(access_time, value, what);
+  endtask
+
   task automatic read_expect(logic [11:0] addr, logic [31:0] want);
     logic [31:0] value;
-    read_word(addr, value);
-    if (value !== want)
-      fail($sformatf("AHB: %03h reads %08h, expected %08h", addr, value, want));
+    logic [31:0] mask;
+    mask = '1;
+    if (addr == ADDR_STATUS) begin
+      read_status(value, "");
+      mask = ~STATUS_LATE;
+    end else begin
+      read_word(addr, value);
+    end
+    if ((value & mask) !== (want & mask))
+      fail($sformatf("AHB: %03h reads %08h, expected %08h", addr, value, want & mask));
+  endtask
+
+  // A STATUS read where the model must be certain of COLOR_LATE, so that the
+  // run shows it reached the case.
+  task automatic expect_late(bit want, string what);
+    logic [31:0] value;
+    int sure;
+    int from;
+    read_word(ADDR_STATUS, value);
+    sure = late_expect(access_time, from);
+    check_late_read(access_time, value, what);
+    if (sure != int'(want))
+      fail($sformatf("run did not reach its case: COLOR_LATE certain to read %0d %s", want, what));
   endtask
 
   // read-back of a written value
@@ -1204,16 +1617,19 @@
 
   task automatic commit();
     write_ok(ADDR_COMMIT, 32'd1);
+    commit_written = 1'b1;
+    commit_late = 1'b0;
+    commit_time = $realtime;
   endtask
 
   task automatic wait_status(logic [31:0] want, int limit);
     logic [31:0] value;
     for (int i = 0; i < limit; i++) begin
-      read_word(ADDR_STATUS, value);
-      if (value === want)
+      read_status(value, "");
+      if ((value & ~STATUS_LATE) === (want & ~STATUS_LATE))
         return;
     end
-    fail($sformatf("STATUS reads %08h, expected %08h", value, want));
+    fail($sformatf("STATUS reads %08h, expected %08h", value, want & ~STATUS_LATE));
   endtask
 
   // RUN HELPERS
@@ -1251,6 +1667,96 @@
     rst_n = 1'b1;
   endtask
 
+  // STATUS is read back to back in every fabric cycle from before rst_n falls
+  // to four reads after it rises. The read whose data phase starts on the
+  // first hclk edge after the rise must show the set invalid and COLOR_LATE
+  // clear.
+  task automatic core_reset_read(int hold);
+    realtime start;
+    realtime data_start;
+    logic [31:0] value;
+    logic [31:0] want;
+    int after;
+    start = $realtime;
+    fork
+      core_reset(hold);
+      begin
+        @(negedge hclk);
+        ahb_hsel = 1'b1;
+        ahb_haddr = ADDR_STATUS;
+        ahb_htrans = NONSEQ;
+        ahb_hwrite = 1'b0;
+        ahb_hsize = WORD;
+        @(posedge hclk);
+        data_start = $realtime;
+        after = 0;
+        while (after < 4) begin
+          if (core_rise_time > start && data_start > core_rise_time)
+            after++;
+          if (after == 4) begin
+            @(negedge hclk);
+            ahb_hsel = 1'b0;
+            ahb_htrans = IDLE;
+          end
+          @(posedge hclk);
+          value = ahb_hrdata;
+          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
+            fail("AHB: STATUS read across a core reset not completed with OKAY");
+          check_late_read(data_start, value, "across a core reset");
+          if (after == 1) begin
+            want = commit_written ? 32'h1 : 32'h0;
+            if (value !== want)
+              fail($sformatf("AHB: STATUS reads %08h in the first cycle after rst_n rises, expected %08h", value,
+                             want));
+            if (data_start - core_fall_time <= LATE_RESET_EDGES * hclk_period)
+              abandon("stimulus: rst_n low for fewer than three fabric cycles");
+          end
+          data_start = $realtime;
+        end
+      end
+    join
+  endtask
+
+  // hresetn alone, then STATUS in the first two cycles after it rises: bits 1
+  // and 2 clear in the first, the core's values from the second.
+  task automatic fabric_reset_read(logic [31:0] second_want);
+    realtime first_start;
+    realtime second_start;
+    logic [31:0] first;
+    logic [31:0] second;
+    @(negedge hclk);
+    hresetn = 1'b0;
+    repeat (4) @(posedge hclk);
+    #1;
+    hresetn = 1'b1;
+    ahb_hsel = 1'b1;
+    ahb_haddr = ADDR_STATUS;
+    ahb_htrans = NONSEQ;
+    ahb_hwrite = 1'b0;
+    ahb_hsize = WORD;
+    @(posedge hclk);
+    first_start = $realtime;
+    @(posedge hclk);
+    first = ahb_hrdata;
+    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
+      fail("AHB: first STATUS read after hresetn not completed with OKAY");
+    second_start = $realtime;
+    #1;
+    ahb_hsel = 1'b0;
+    ahb_htrans = IDLE;
+    @(posedge hclk);
+    second = ahb_hrdata;
+    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
+      fail("AHB: second STATUS read after hresetn not completed with OKAY");
+    if (first !== 32'h0)
+      fail($sformatf("AHB: STATUS reads %08h in the first cycle after hresetn rises, expected 00000000", first));
+    if (second !== second_want)
+      fail($sformatf("AHB: STATUS reads %08h in the second cycle after hresetn rises, expected %08h", second,
+                     second_want));
+    check_late_read(first_start, first, "in the first cycle after hresetn rises");
+    check_late_read(second_start, second, "in the second cycle after hresetn rises");
+  endtask
+
   // The depth start of frame follows once the color frame holds the rows of
   // the first depth row, or as many as the pairing window allows.
   task automatic wait_color_lead(int c);
@@ -1485,12 +1991,15 @@
     wait_outputs(pixels, 60000);
     wait_quiet();
     require(count_band_colored + count_band_blank > 0, "pixels whose rows were evicted in flight");
+    read_expect(ADDR_STATUS, 32'h2);
   endtask
 
   task automatic run_lead_limit();
     int pixels;
     int rows;
     load_case(WORKLOAD);
+    load_case(EDGES);
+    make_low_depth_case();
     start_up();
     program_case(WORKLOAD);
     commit();
@@ -1508,6 +2017,75 @@
     wait_quiet();
     require(count_evicted > 0, "pixels accepted after their row was evicted");
     require(count_band_colored + count_band_blank > 0, "pixels at the eviction edge");
+    late_sequence();
+  endtask
+
+  // COLOR_LATE set by the evicted pixels, kept through writes to STATUS and a
+  // pending commit, and cleared by the load. Then, with every row of the
+  // next pixels evicted, frames that need no color must leave it clear, and
+  // the same pixels enabled must set it.
+  task automatic late_sequence();
+    int rows;
+    wait (!color_busy);
+    expect_late(1'b1, "after pixels with a row evicted");
+    write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
+    read_expect(ADDR_STATUS, 32'h2);
+    write_ok(ADDR_STATUS, 32'h0);
+    expect_late(1'b1, "after a write of 0 to STATUS");
+
+    // cleared by the load
+    write_ok(ADDR_PAIRING, 32'd511);
+    case_pair_rows[WORKLOAD] = 511;
+    commit();
+    read_expect(ADDR_STATUS, 32'h3);
+    expect_late(1'b1, "with a commit pending");
+    rows = rows_needed(WORKLOAD, TRIAL_PIXELS);
+    send_color_frame(WORKLOAD, rows, -1, 0, 0, 1000);
+    send_load_frame(WORKLOAD, TRIAL_PIXELS, 1'b1);
+    wait_outputs(accepted, 2000);
+    wait_quiet();
+    expect_late(1'b0, "after a load");
+    write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
+    write_ok(ADDR_STATUS, STATUS_LATE);
+    expect_late(1'b0, "after writes of ffffffff and 4 to STATUS");
+    read_expect(ADDR_STATUS, 32'h2);
+
+    // rows of the held color frame evicted
+    send_color_junk((CACHE_ROWS + 2) * ROW_WORDS);
+
+    // ENABLE clear
+    write_ok(ADDR_CTRL, 32'd0);
+    commit();
+    depth_plan_disabled = 1'b1;
+    send_load_frame(WORKLOAD, TRIAL_PIXELS, 1'b0);
+    depth_plan_disabled = 1'b0;
+    wait_outputs(accepted, 2000);
+    wait_quiet();
+    expect_late(1'b0, "after pixels with ENABLE clear");
+
+    // depth 0, Z below 4096 and outside the image
+    program_case(LOW_DEPTH);
+    write_ok(ADDR_PAIRING, 32'd511);
+    case_pair_rows[LOW_DEPTH] = 511;
+    commit();
+    send_load_frame(LOW_DEPTH, ROW_PIXELS, 1'b1);
+    wait_outputs(accepted, 4000);
+    wait_quiet();
+    expect_late(1'b0, "after pixels of depth 0, of Z below 4096 and outside the image");
+
+    // the same pixels enabled
+    program_case(WORKLOAD);
+    write_ok(ADDR_PAIRING, 32'd511);
+    commit();
+    send_load_frame(WORKLOAD, TRIAL_PIXELS, 1'b1);
+    wait_outputs(accepted, 2000);
+    wait_quiet();
+    expect_late(1'b1, "after enabled pixels on the evicted rows");
+    read_expect(ADDR_STATUS, 32'h2);
+    require(never_checked[NEVER_DISABLED] > 0, "pixels with ENABLE clear on evicted rows");
+    require(never_checked[NEVER_DEPTH_ZERO] > 0, "pixels of depth 0 checked against COLOR_LATE");
+    require(never_checked[NEVER_DEPTH_NEAR] > 0, "pixels of Z below 4096 checked against COLOR_LATE");
+    require(never_checked[NEVER_OUTSIDE] > 0, "pixels outside the image checked against COLOR_LATE");
   endtask
 
   task automatic run_frames();
@@ -1588,19 +2166,27 @@
     rows = rows_needed(WORKLOAD, pixels);
 
     // frame A, cut by a core reset
+    // The color gate runs 400 pixels early, so that pixels meet evicted rows
+    // and COLOR_LATE is set when the reset falls.
+    gate_taken = 1'b0;
+    gate_offset = -400;
     fork
-      send_color_frame(WORKLOAD, rows, 0, pixels, 0, 1000);
+      send_color_frame(WORKLOAD, rows_needed(WORKLOAD, 2 * pixels), 0, 2 * pixels, 0, 1000);
       begin
         wait_color_lead(WORKLOAD);
-        send_depth_frame(WORKLOAD, pixels, 1'b1, 1000);
+        send_depth_frame(WORKLOAD, 2 * pixels, 1'b1, 1000);
       end
     join_none
     limit = cycle + 20000;
-    while (accepted < 2500 && cycle < limit)
+    while ((accepted < 2500 || count_late == 0) && cycle < limit)
       @(negedge clk);
+    repeat (4) @(negedge hclk);
+    expect_late(1'b1, "before a core reset");
 
     // frame B waiting through the reset
-    core_reset(16);
+    core_reset_read(16);
+    gate_taken = 1'b1;
+    gate_offset = 0;
     fork
       send_depth_frame(WORKLOAD, 4 * ROW_PIXELS, 1'b0, 1000);
       send_color_junk(400);
@@ -1616,9 +2202,19 @@
     wait_outputs(base + 4 * ROW_PIXELS, 6000);
     wait_quiet();
     wait_status(32'h0, 8);
+    expect_late(1'b0, "after a core reset");
     check_case_registers(WORKLOAD);
     check_id("after a core reset");
 
+    // unconfigured pixels on evicted rows
+    send_color_frame(WORKLOAD, rows_needed(WORKLOAD, ROW_PIXELS) + CACHE_ROWS + 1, -1, 0, 0, 1000);
+    base = accepted;
+    send_depth_frame(WORKLOAD, ROW_PIXELS, 1'b0, 1000);
+    wait_outputs(base + ROW_PIXELS, 2000);
+    wait_quiet();
+    expect_late(1'b0, "after unconfigured pixels on evicted rows");
+    require(never_checked[NEVER_INVALID] > 0, "unconfigured pixels checked against COLOR_LATE");
+
     // frame C after a new commit
     commit();
     read_expect(ADDR_STATUS, 32'h1);
@@ -1636,7 +2232,7 @@
     wait_status(32'h2, 8);
 
     // color frame D waiting through a second reset
-    core_reset(8);
+    core_reset_read(8);
     base = accepted;
     fork
       send_color_frame(WORKLOAD, rows, base, 4 * ROW_PIXELS, 0, 1000);
@@ -1659,6 +2255,8 @@
     int limit;
     int f;
     int invalid_trials = 0;
+    realtime first_fall;
+    int late_start;
     string outcome;
     logic [31:0] value;
     bit error;
@@ -1669,6 +2267,11 @@
     commit();
     pixels = 16 * ROW_PIXELS;
     rows = rows_needed(WORKLOAD, pixels);
+
+    // The color gate runs 400 pixels early until a pixel has met an evicted
+    // row, so that COLOR_LATE is set and no pixel sets it 1,000 pixels later.
+    gate_taken = 1'b0;
+    gate_offset = -400;
     fork
       begin
         send_color_frame(WORKLOAD, rows, 0, pixels, 0, 1000);
@@ -1685,13 +2288,20 @@
     wait_depth_frames(1);
     wait_status(32'h2, 20);
     limit = cycle + 20000;
-    while (accepted < 2000 && cycle < limit)
+    while (count_late == 0 && cycle < limit)
+      @(negedge clk);
+    gate_taken = 1'b1;
+    gate_offset = 0;
+    late_start = accepted;
+    while (accepted < late_start + 1000 && cycle < limit)
       @(negedge clk);
     program_case(SECOND);
     commit();
     read_expect(ADDR_STATUS, 32'h3);
+    expect_late(1'b1, "before a fabric reset");
     @(negedge hclk);
     hresetn = 1'b0;
+    first_fall = $realtime;
     repeat (4) @(posedge hclk);
 
     // write and read-back right after hresetn
@@ -1727,9 +2337,18 @@
     write_ok(ADDR_CENTER_X, 32'd0);
     check_reset_values();
     read_expect(ADDR_STATUS, 32'h2);
+    expect_late(1'b1, "after a fabric reset");
+
+    // COLOR_LATE kept through a second fabric reset
+    fabric_reset_read(32'h2 | STATUS_LATE);
+    require(accepted < pixels, "fabric reset with the depth frame in flight");
+    check_id("after a second fabric reset");
 
     wait_outputs(pixels + 8 * ROW_PIXELS, 40000);
     wait_quiet();
+    require(late_last_output >= 0.0 && late_last_output < first_fall,
+            "COLOR_LATE set only by pixels that left before the first fabric reset");
+    expect_late(1'b1, "after two fabric resets");
 
     // new commit after the reset
     program_case(WORKLOAD);
@@ -1773,7 +2392,8 @@
       depth_plan_open = 1'b0;
       wait_outputs(accepted, 2000);
       wait_quiet();
-      read_word(ADDR_STATUS, value);
+      read_status(value, "after a fabric reset in a load");
+      value &= ~STATUS_LATE;
       if (open_colored[f] && value === 32'h2) begin
         outcome = "old set";
       end else if (open_blank[f] && value === 32'h2) begin
@@ -1874,6 +2494,7 @@
     wait_quiet();
     require(stall_edges > 100, "depth stalls while valid");
     $display("depth stalled on %0d edges", stall_edges);
+    expect_late(1'b0, "after pixels that waited for their rows");
   endtask
 
   task automatic run_case(int c);
@@ -1970,6 +2591,7 @@
     $display("first pixels of a row right after a nearer last pixel: %0d, occluded pixels after a lower occluded pixel: %0d",
              count_after_last, count_after_occluded);
     require(count_occluded_resident > 0, "occluded pixels with both rows resident");
+    require(never_checked[NEVER_OCCLUDED] > 0, "occluded pixels with rows resident checked against COLOR_LATE");
     require(count_occluded_evicted > 0, "occluded pixels with a row evicted");
     require(count_first_behind > 0, "first pixels of a row behind an earlier row");
     require(count_forward > 0, "pixels occluded by the pixel just before on their column");
@@ -2002,10 +2624,12 @@
       commit();
       repeat (16) @(negedge clk);
       align_clocks();
+      depth_plan_disabled = 1'b1;
       fork
         send_load_frame(WORKLOAD, TRIAL_PIXELS, 1'b0);
         status_train(write_cycle, ADDR_RAY0_X, data);
       join
+      depth_plan_disabled = 1'b0;
       wait_outputs(accepted, 2000);
       wait_quiet();
       pending_fall(first, last);
@@ -2275,6 +2899,13 @@
     $display("occluded outputs %0d: %0d with rows resident, %0d at the eviction edge, %0d evicted",
              count_occluded_resident + count_occluded_band + count_occluded_evicted,
              count_occluded_resident, count_occluded_band, count_occluded_evicted);
+    $display("COLOR_LATE reads %0d: %0d set, %0d clear, %0d either; pixels %0d late, %0d that may be late",
+             late_reads, late_reads_set, late_reads_clear, late_reads - late_reads_set - late_reads_clear,
+             count_late, count_late_band);
+    $display("outputs shown not to set COLOR_LATE: %0d unconfigured, %0d ENABLE clear, %0d depth 0, %0d Z below 4096, %0d outside, %0d occluded, %0d colored",
+             never_checked[NEVER_INVALID], never_checked[NEVER_DISABLED], never_checked[NEVER_DEPTH_ZERO],
+             never_checked[NEVER_DEPTH_NEAR], never_checked[NEVER_OUTSIDE], never_checked[NEVER_OCCLUDED],
+             never_checked[NEVER_COLORED]);
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0)
       $display("BENCH PASS");
