diff --git a/model/gen_cases.py b/model/gen_cases.py
index 68cbec5..152ed63 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -207,8 +207,10 @@ class Case:
             self.frame_modes.append((self.props, self.coord_mode, self.box_mode))
         del self.frame_modes[len(self.receiver.frames):]
 
+    # A valid configuration; raw_config sends any fields
     def config(self, config, **options):
         m.check_kernel(config.kernel)
+        assert m.config_is_valid(config.width, config.height, config.scode, self.receiver.limits)
         beats = m.config_packet(config.width, config.height, config.scode, config.kernel,
                                 filler=self.filler, **options)
         self.send(beats)
@@ -492,6 +494,10 @@ def write_hex(path, words, digits, options=""):
 
 # CASES
 
+# Every frame width of the cases is a multiple of 16 (interface: Configuration
+# packet). Where a case had another multiple of 4, it takes the next multiple of
+# 16: Gx stays the same at S = 16 and 32, and 208 and 304 still end inside a
+# grid cell at S = 32; at S = 8 every line now ends on a full cell.
 def config_of(width, height, spacing, kernel):
     return m.Config(width, height, {8: 0, 16: 1, 32: 2}[spacing], kernel)
 
@@ -518,11 +524,11 @@ def case_bilinear(derivative=False):
     kernel = m.bilinear_kernel()
     case.gap(40)
     case.output_modes(coord=(READY_RANDOM, 180))
-    for width, height, spacing in ((132, 21, 8), (212, 37, 16), (292, 45, 32)):
+    for width, height, spacing in ((144, 21, 8), (224, 37, 16), (304, 45, 32)):
         config = config_of(width, height, spacing, kernel)
         case.config(config)
         case.frame(lens_grid(config, case.rng))
-    config = config_of(100, 16, 16, kernel)
+    config = config_of(112, 16, 16, kernel)
     case.config(config)
     case.frame(random_grid(config, case.rng))
     case.frame(extreme_grid(config, case.rng))
@@ -538,7 +544,7 @@ def case_bilinear(derivative=False):
 def case_spacing(derivative=False):
     case = Case("spacing", 303, 120000 if derivative else 60000, limits=limits_of(derivative))
     case.output_modes(props=PROP_CONTINUOUS)
-    for width, height, spacing in ((244, 50, 16), (196, 71, 32), (1920, 33, 32)):
+    for width, height, spacing in ((256, 50, 16), (208, 71, 32), (1920, 33, 32)):
         config = config_of(width, height, spacing, m.bicubic_kernel())
         if width == 1920:
             # Boxes leave one every 64 cycles and only while no coordinate beat is on the
@@ -548,10 +554,10 @@ def case_spacing(derivative=False):
             case.output_modes(box=(READY_WHILE_COORD_IDLE, 64))
         case.config(config)
         case.frame(lens_grid(config, case.rng))
-    config = config_of(68, 19, 8, m.bicubic_kernel())
+    config = config_of(80, 19, 8, m.bicubic_kernel())
     case.config(config)
     case.frame(extreme_grid(config, case.rng))
-    config = config_of(84, 17, 16, random_kernel(case.rng))
+    config = config_of(96, 17, 16, random_kernel(case.rng))
     case.config(config)
     case.frame(extreme_grid(config, case.rng))
     case.frame(random_grid(config, case.rng))
@@ -596,7 +602,7 @@ def case_backpressure(derivative=False):
     case.frame(lens_grid(narrow, case.rng))
     # Wider than 512 pixels, so that beats from pixel 512 on wait in the issue registers
     for spacing in (8, 16):
-        wide = config_of(660, 24, spacing, m.bicubic_kernel())
+        wide = config_of(672, 24, spacing, m.bicubic_kernel())
         case.config(wide)
         case.output_modes(coord=(READY_RANDOM, 160), box=(READY_RANDOM, 90))
         case.frame(lens_grid(wide, case.rng))
@@ -618,7 +624,7 @@ def case_ready_after_valid():
     case.output_modes(coord=(READY_AFTER_VALID, 3), box=(READY_AFTER_VALID, 5))
     for width, height, spacing, kernel in ((256, 20, 8, m.bicubic_kernel()),
                                            (64, 16, 32, m.bilinear_kernel()),
-                                           (100, 33, 16, m.bicubic_kernel())):
+                                           (112, 33, 16, m.bicubic_kernel())):
         config = config_of(width, height, spacing, kernel)
         case.config(config)
         case.frame(lens_grid(config, case.rng))
@@ -636,7 +642,7 @@ def case_errors(derivative=False):
     case = Case("errors", 606, 160000 if derivative else 120000, filler=True, limits=limits)
     case.output_modes(coord=(READY_RANDOM, 230), box=(READY_RANDOM, 200))
     small = config_of(64, 16, 8, m.bicubic_kernel())
-    other = config_of(72, 20, 16, m.bilinear_kernel())
+    other = config_of(80, 20, 16, m.bilinear_kernel())
 
     def good_frame(config):
         case.config(config)
@@ -699,6 +705,7 @@ def case_errors(derivative=False):
         dict(width=60, height=16, scode=0),
         dict(width=limits.max_width + 4, height=16, scode=0),
         dict(width=130, height=16, scode=0),
+        dict(width=100, height=16, scode=0),
         dict(width=64, height=15, scode=0),
         dict(width=64, height=1540, scode=0),
         dict(width=64, height=16, scode=3),
@@ -713,10 +720,10 @@ def case_errors(derivative=False):
         case.checkpoint()
         good_frame(other)
 
-    # the derivative takes 1924, one step over the released block's limit, and
-    # 2048, its own limit
+    # the derivative takes 1936, one step of 16 over the released block's limit,
+    # and 2048, its own limit
     if derivative:
-        for width, spacing in ((1924, 16), (2048, 32)):
+        for width, spacing in ((1936, 16), (2048, 32)):
             clean_reset(case)
             good_frame(config_of(width, 16, spacing, m.bicubic_kernel()))
 
@@ -758,6 +765,10 @@ def case_errors(derivative=False):
     case.checkpoint()
     good_frame(small)
 
+    # the frame width rule
+    width_rule_scenarios(case)
+    case.checkpoint()
+
     # configuration change between frames and a frame with the same configuration
     clean_reset(case)
     case.config(small)
@@ -778,7 +789,7 @@ def reset_case(name, seed, kind, derivative=False):
     case = Case(name, seed, 200000 if derivative else 150000, limits=limits_of(derivative))
     case.output_modes(coord=(READY_RANDOM, 200), box=(READY_RANDOM, 160))
     config = config_of(64, 48, 8, m.bicubic_kernel())
-    after = config_of(68, 16, 16, m.bilinear_kernel())
+    after = config_of(80, 16, 16, m.bilinear_kernel())
     for index in range(8):
         clean_reset(case)
         case.config(config)
@@ -882,7 +893,7 @@ def settled_fabric_resets(case, config, after):
 def case_config_wait():
     case = Case("config_wait", 1010, 60000)
     first = config_of(256, 32, 8, m.bicubic_kernel())
-    second = config_of(196, 20, 16, m.bilinear_kernel())
+    second = config_of(208, 20, 16, m.bilinear_kernel())
     hold = 1600 // HOLD_UNIT_CYCLES
     case.config(first)
     case.output_modes(coord=(READY_HOLD_END, hold))
@@ -1029,13 +1040,68 @@ def case_reset_random():
     first = config_of(64, 32, 8, m.bicubic_kernel())
     case.config(first)
     case.frame(lens_grid(first, case.rng))
-    second = config_of(68, 16, 16, m.bilinear_kernel())
+    second = config_of(80, 16, 16, m.bilinear_kernel())
     case.config_after_frame(second)
     case.frame(lens_grid(second, case.rng))
     case.finish()
     return case
 
 
+# W a multiple of 4 but not of 16 (interface: Configuration packet). The packet
+# waits for the frame in flight, its kernel beats are taken, and it is dropped
+# at its last beat with err_flags[4]; the beats behind it are then dropped
+# until a valid configuration. W = 100, 72 and 1916 set bit 2, bit 3 and both
+# bits of W mod 16.
+# The frame width rule's scenarios, each from a clean rst_n: a packet with W a
+# multiple of 4 but not of 16 behind a frame in flight, inside a started frame,
+# and while no configuration is active. The case errors holds them too, so that
+# the sign-off's bench, which takes at most twelve runs, runs them; the case
+# width_rule alone serves the checks of the ECO netlist.
+def width_rule_scenarios(case):
+    small = config_of(64, 16, 8, m.bicubic_kernel())
+    other = config_of(80, 20, 16, m.bilinear_kernel())
+
+    def unaligned_after_frame(width):
+        assert m.header_is_valid(width, 16, 0) and not m.config_is_valid(width, 16, 0)
+        case.raw_config_after_frame(width, 16, 0, small.kernel)
+
+    # behind a frame in flight, with a row, a valid configuration and a frame behind it
+    clean_reset(case)
+    case.config(small)
+    case.frame(lens_grid(small, case.rng))
+    unaligned_after_frame(100)
+    case.row(lens_grid(small, case.rng)[0])
+    case.config(other)
+    case.frame(lens_grid(other, case.rng))
+    case.checkpoint()
+
+    # inside a started frame, which is completed first (bits 2 and 4)
+    clean_reset(case)
+    case.config(small)
+    case.frame(lens_grid(small, case.rng), 0, 3)
+    unaligned_after_frame(72)
+    case.checkpoint()
+    case.config(small)
+    case.frame(lens_grid(small, case.rng))
+    case.checkpoint()
+
+    # while no configuration is active
+    clean_reset(case)
+    assert not m.config_is_valid(1916, 16, 0)
+    case.raw_config(1916, 16, 0, small.kernel)
+    case.checkpoint()
+    case.config(other)
+    case.frame(lens_grid(other, case.rng))
+
+
+def case_width_rule():
+    case = Case("width_rule", 1313, 40000)
+    case.output_modes(coord=(READY_RANDOM, 200), box=(READY_RANDOM, 160))
+    width_rule_scenarios(case)
+    case.finish()
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "bilinear": case_bilinear,
@@ -1049,6 +1115,7 @@ CASES = {
     "config_wait": case_config_wait,
     "box_room": case_box_room,
     "reset_random": case_reset_random,
+    "width_rule": case_width_rule,
     "packet_start": case_packet_start,
 }
 
diff --git a/model/mwi_model.py b/model/mwi_model.py
index e395c8c..dbb63a4 100644
--- a/model/mwi_model.py
+++ b/model/mwi_model.py
@@ -108,11 +108,21 @@ RELEASED_LIMITS = FrameLimits(max_width=1920, max_height=1536)
 WIDE_LIMITS = FrameLimits(max_width=2048, max_height=1536)
 
 
-def config_is_valid(width, height, scode, limits=RELEASED_LIMITS):
+# Frame limits (interface: Configuration packet). A header outside
+# header_is_valid is dropped at once. W a multiple of 4 but not of 16 passes it:
+# the packet waits for the frame in flight like a valid one, its kernel beats
+# are taken, and it is dropped at its last beat. Either way the packet sets
+# err_flags[4] and leaves no configuration active, which is all that this
+# packet-level model sees.
+def header_is_valid(width, height, scode, limits=RELEASED_LIMITS):
     return (64 <= width <= limits.max_width and width % 4 == 0
             and 16 <= height <= limits.max_height and scode in SPACING_CODES)
 
 
+def config_is_valid(width, height, scode, limits=RELEASED_LIMITS):
+    return header_is_valid(width, height, scode, limits) and width % 16 == 0
+
+
 # PACKET ENCODING
 
 def point_word(x, y):
