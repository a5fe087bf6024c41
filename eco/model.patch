--- a/model/c2d_model.py
+++ b/model/c2d_model.py
@@ -375,8 +375,12 @@
             color, geometry.xi[active], geometry.fx[active],
             geometry.yi[active], geometry.fy[active])
 
-    out_data = output_word(depth, y, cb, cr, occluded,
-                           (~active).astype(np.int64))
+    # An occluded pixel has no color of its own, resident rows or not.
+    no_color = ~active | (occluded == 1)
+    y[no_color] = 0
+    cb[no_color] = 0
+    cr[no_color] = 0
+    out_data = output_word(depth, y, cb, cr, occluded, no_color.astype(np.int64))
     needs = active.astype(np.int64)
     expect = out_data | (np.where(active, geometry.yi, 0) << 42) | (needs << 51)
     return Result(geometry, occluded, stored, out_data, expect)
@@ -573,6 +577,30 @@
     check.equal("occlusion flags", occluded, [0, 0, 1, 0, 0, 1, 0, 0])
     check.equal("occlusion store", stored, [0, 100, 100, 0, 100, 120, 120, -1])
 
+    # output fields of occluded pixels
+    # Every pixel takes the same ray with no baseline, so all land on one
+    # point and only the disparity tells them apart.
+    cfg = point_config()
+    depth = np.zeros((2, WIDTH), dtype=np.int64)
+    depth[0, :4] = [1000, 2000, 1000, 0]
+    depth[1, :2] = [2000, 3000]
+    color = np.zeros((242, WORDS), dtype=np.int64)
+    color[240, 160] = 20 | (100 << 8) | (30 << 16) | (10 << 24)
+    color[241, 160] = 40 | (100 << 8) | (50 << 16) | (10 << 24)
+    color[240, 161] = 60 | (200 << 8) | (70 << 16) | (50 << 24)
+    color[241, 161] = 80 | (200 << 8) | (90 << 16) | (50 << 24)
+    result = run(cfg, depth, color)
+    word = result.out_data
+    colored = output_word(1000, 35, 125, 20, 0, 0)
+    check.equal("colored pixel", word[0, 0], colored)
+    check.equal("occluded pixel", word[0, 1], output_word(2000, 0, 0, 0, 1, 1))
+    check.equal("pixel the store does not occlude", word[0, 2], colored)
+    check.equal("pixel without depth", word[0, 3], output_word(0, 0, 0, 0, 0, 1))
+    check.equal("first pixel of the next row", word[1, 0], output_word(2000, 35, 125, 20, 0, 0))
+    check.equal("occluded pixel of the next row", word[1, 1], output_word(3000, 0, 0, 0, 1, 1))
+    check.equal("occluded pixel keeps its rows", [result.expect[0, 1] >> 51, (result.expect[0, 1] >> 42) & 511],
+                [1, 240])
+
     # register round trip
     cfg = point_config(k=(-16384, 131071, -131072), base=(-5, 7, -(1 << 31)),
                        margin=200, disp_shift=31, pair_rows=480)
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -309,6 +309,20 @@
         if chosen is not None:
             depth[7, i] = chosen
     depth[7, 500:520] = np.arange(1020, 1040)
+
+    # first pixels behind earlier rows
+    # Rows 4, 5 and 7 start on the column of a nearer first pixel of row 2, 3
+    # or 6. The store is empty at the start of every row, so none of them is
+    # occluded.
+    for earlier, row in ((2, 4), (3, 5), (6, 7)):
+        column = int(model.locate(cfg, depth[row:row + 1, :1], rays=rays[row:row + 1, :1]).xi[0, 0])
+        far = pick_depth(cfg, rays[row, 0], column, last=True)
+        far_disp = int(model.locate(cfg, np.array([[far]]), rays=rays[row:row + 1, :1]).disp[0, 0])
+        near = pick_depth(cfg, rays[earlier, 0], column, disp=(far_disp + cfg.margin + 1, 255))
+        if near is None:
+            raise SystemExit("occlusion: no nearer pixel for column %d of row %d" % (column, earlier))
+        depth[row, 0] = far
+        depth[earlier, 0] = near
     return cfg, depth
 
 
@@ -345,6 +359,11 @@
     write_lines(folder / "color.hex", ["%08X" % v for v in color.ravel()])
     write_lines(folder / "expect.hex", ["%016X" % v for v in result.expect.ravel()])
 
+    # active flag, column and disparity of every pixel
+    g = result.geometry
+    columns = np.where(g.active, (1 << 18) | ((g.xi & 1023) << 8) | g.disp, 0)
+    write_lines(folder / "columns.hex", ["%05X" % v for v in columns.ravel()])
+
     info = [
         "// Lines are a key and decimal values:",
         "//   depth_rows N, color_rows N, radial_terms N, pair_rows N",
@@ -398,6 +417,19 @@
     return differ
 
 
+def first_pixels_over_store(result, margin):
+    g = result.geometry
+    store = {}
+    count = 0
+    for j in range(g.xi.shape[0]):
+        if j > 0 and g.active[j, 0]:
+            count += store.get(int(g.xi[j, 0]), 0) > g.disp[j, 0] + margin
+        for i in np.nonzero(g.active[j])[0]:
+            column = int(g.xi[j, i])
+            store[column] = max(store.get(column, 0), int(g.disp[j, i]))
+    return count
+
+
 def coverage(name, cfg, depth, color_rows, result, hits):
     g = result.geometry
     active = g.active
@@ -422,6 +454,7 @@
         facts["yi %d" % row] = int(np.count_nonzero(valid & (g.yi == row)))
     facts["w 319 inside"] = int(np.count_nonzero(active & (g.xi == 638)))
     facts["flagged by a stale store"] = stale_store_flags(result, cfg.margin)
+    facts["first pixel, earlier row"] = first_pixels_over_store(result, cfg.margin)
     gaps, decides = same_column_gaps(result, cfg.margin)
     for distance in (1, 2, 3, 4):
         after = distance if distance < 4 else ">=4"
@@ -464,7 +497,7 @@
                   "same column after >=4", "write-back decides after 1",
                   "write-back decides after 2", "write-back decides after 3",
                   "sat scale low", "sat disp t<8",
-                  "flagged by a stale store"],
+                  "flagged by a stale store", "first pixel, earlier row"],
 }
 
 
