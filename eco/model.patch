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
@@ -572,6 +576,33 @@
                                      [1, 1, 1, 1, 1, 1, 1, 0], 6)
     check.equal("occlusion flags", occluded, [0, 0, 1, 0, 0, 1, 0, 0])
     check.equal("occlusion store", stored, [0, 100, 100, 0, 100, 120, 120, -1])
+    occluded, stored = occlusion_row([10, 10, 10], [200, 100, 150], [1, 1, 1], 0)
+    check.equal("store kept by an occluded pixel", [list(occluded), list(stored)], [[0, 1, 1], [0, 200, 200]])
+
+    # output fields of occluded pixels
+    # Every pixel takes the same ray with no baseline, so all land on one
+    # point and only the disparity tells them apart.
+    cfg = point_config()
+    depth = np.zeros((2, WIDTH), dtype=np.int64)
+    depth[0, :4] = [1000, 2000, 1000, 0]
+    depth[0, WIDTH - 1] = 500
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
 
     # register round trip
     cfg = point_config(k=(-16384, 131071, -131072), base=(-5, 7, -(1 << 31)),
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -309,6 +309,53 @@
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
+    return cfg, depth
+
+
+def point():
+    # Every pixel takes the same ray with no baseline, so all land on one
+    # point and the depth sets only the disparity.
+    cfg = make_config(ray0=(0.0, 0.0, 1.0), dcol=(0.0, 0.0, 0.0), drow=(0.0, 0.0, 0.0),
+                      base=(0.0, 0.0, 0.0), center=(300.25, 3.5), k=(0.0, 0.0, 0.0),
+                      disp_shift=16, margin=0)
+    candidates, geometry = depth_choices(cfg, np.array(cfg.ray0))
+    depth_of = {0: 0}
+    for value in range(1, 256):
+        picks = candidates[geometry.active[0] & (geometry.disp[0] == value)]
+        depth_of[value] = int(picks[picks.size // 2])
+
+    # disparity ramp with noise and holes, 0 for no depth
+    rows = 4
+    j, i = np.mgrid[0:rows, 0:WIDTH].astype(np.int64)
+    disp = np.clip(40 + (200 * i) // WIDTH + mix((j << 10) | i, 0x99) % 61 - 30, 1, 254)
+    disp[mix((j << 10) | i, 0xAA) % 10 == 0] = 0
+
+    # Each row opens with the occluded pixels A then B on one column, B with
+    # the larger disparity, 0 to 3 holes apart.
+    opening = [120, 140, 140, 200, 100, 150, 110, 0, 160, 120, 0, 0, 170,
+               130, 0, 0, 0, 180, 199, 200, 201]
+    for row in range(rows):
+        disp[row, :len(opening)] = opening
+        disp[row, 0] = 90 + 10 * row
+
+    # The last pixel of each row is nearer than the first of the next, and
+    # occluded itself in row 1.
+    disp[:, WIDTH - 1] = [255, 230, 255, 240]
+    depth = np.vectorize(depth_of.get)(disp)
     return cfg, depth
 
 
@@ -345,6 +392,11 @@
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
@@ -398,6 +450,43 @@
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
+def first_after_nearer_last(result, margin):
+    g = result.geometry
+    count = 0
+    for j in range(1, g.xi.shape[0]):
+        if g.active[j - 1, -1] and g.active[j, 0] and g.xi[j - 1, -1] == g.xi[j, 0]:
+            count += g.disp[j - 1, -1] > g.disp[j, 0] + margin
+    return count
+
+
+def occluded_after_lower_occluded(result):
+    g = result.geometry
+    count = 0
+    for j in range(g.xi.shape[0]):
+        last = {}
+        for i in np.nonzero(g.active[j])[0]:
+            column = int(g.xi[j, i])
+            occluded = bool(result.occluded[j, i])
+            if occluded and column in last:
+                disp, flagged = last[column]
+                count += flagged and disp < g.disp[j, i]
+            last[column] = (int(g.disp[j, i]), occluded)
+    return count
+
+
 def coverage(name, cfg, depth, color_rows, result, hits):
     g = result.geometry
     active = g.active
@@ -422,6 +511,9 @@
         facts["yi %d" % row] = int(np.count_nonzero(valid & (g.yi == row)))
     facts["w 319 inside"] = int(np.count_nonzero(active & (g.xi == 638)))
     facts["flagged by a stale store"] = stale_store_flags(result, cfg.margin)
+    facts["first pixel, earlier row"] = first_pixels_over_store(result, cfg.margin)
+    facts["first after a nearer last"] = first_after_nearer_last(result, cfg.margin)
+    facts["occluded after a lower one"] = occluded_after_lower_occluded(result)
     gaps, decides = same_column_gaps(result, cfg.margin)
     for distance in (1, 2, 3, 4):
         after = distance if distance < 4 else ">=4"
@@ -464,13 +556,15 @@
                   "same column after >=4", "write-back decides after 1",
                   "write-back decides after 2", "write-back decides after 3",
                   "sat scale low", "sat disp t<8",
-                  "flagged by a stale store"],
+                  "flagged by a stale store", "first pixel, earlier row"],
+    "point": ["occluded", "same column after 1", "stored == disp+margin",
+              "first after a nearer last", "occluded after a lower one"],
 }
 
 
 def main():
     builders = [("workload", workload), ("edges", edges), ("second", second),
-                ("occlusion", occlusion)]
+                ("occlusion", occlusion), ("point", point)]
     workload_color_rows = None
     for name, builder in builders:
         cfg, depth = builder()
