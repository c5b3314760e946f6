diff --git a/model/gen_cases.py b/model/gen_cases.py
index 84f415c..ea9a379 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -55,6 +55,12 @@ def write_case(name, case):
     samples = model.STRIP_ROWS * model.COLUMNS * planes
     print("%-9s planes %2d voxels %5d max %5d clamps per view %s of %d"
           % (name, planes, len(voxels), voxels.max(), clamps.sum(axis=1).tolist(), samples))
+
+    # Report CLAMPS after two strips of the first two planes, with no write between
+    _, first = model.sweep(dict(case, depths=case["depths"][:2]))
+    count = model.clamps_register(np.zeros(model.VIEWS), first)
+    print("%-9s CLAMPS after two strips of 2 planes %s"
+          % (name, model.clamps_register(count, first).tolist()))
     return voxels, clamps
 
 
diff --git a/model/psv_model.py b/model/psv_model.py
index d37843b..1919d31 100644
--- a/model/psv_model.py
+++ b/model/psv_model.py
@@ -9,6 +9,7 @@ BAND_ROWS = 18
 WINDOW_ROWS = 11
 CHANNELS = 16
 MAX_PLANES = 24
+CLAMPS_LIMIT = 0xFFFF
 
 IDENTITY = [1 << 20, 0, 0, 0, 1 << 20, 0, 0, 0, 1 << 20]
 
@@ -95,7 +96,8 @@ def sweep(case):
 
     case keys: a, b (8 x 9 signed ints), offset (8), depths (P), y0,
     features (8 x 18 x 160 x 16 int8, band rows in load order).
-    Returns voxels (8 * P * 160, 16) in output order and clamps (8, P).
+    Returns voxels (8 * P * 160, 16) in output order and the out-of-range
+    samples of each view and plane, clamps (8, P).
     """
     depths = list(case["depths"])
     planes = len(depths)
@@ -123,6 +125,15 @@ def sweep(case):
     return voxels.reshape(-1, CHANNELS), clamps
 
 
+def clamps_register(count, clamps):
+    """CLAMPS of each view after a strip, from the count before it (8).
+
+    The count runs from the view's last CLAMPS write or reset and holds at 0xFFFF.
+    """
+    total = np.asarray(count, dtype=np.int64) + np.asarray(clamps, dtype=np.int64).sum(axis=1)
+    return np.minimum(total, CLAMPS_LIMIT)
+
+
 def register_writes(case):
     """Register writes (byte address, data) that set up a strip."""
     writes = []
