--- a/model/sbd_model.py
+++ b/model/sbd_model.py
@@ -9,7 +9,9 @@
 CODES = 4
 SLOT_COUNTS = (3, 4)
 
-ID_VALUE = 0x5BD00003
+# ID reads by field: [31:16] names the block, [15:8] is 0, [7:0] is the
+# number of tap slots.
+ID_BLOCK = 0x5BD0
 ADDR_CTRL = 0x0001
 ADDR_STATUS = 0x0002
 ADDR_WEIGHT = 0x0004
@@ -140,14 +142,31 @@
     return 4 + math.ceil(3 * cfg_period_ns / clk_period_ns - 1e-6)
 
 
+def id_value(slots):
+    """The ID register of a block with the given slot count."""
+    if slots not in SLOT_COUNTS:
+        raise ValueError(f"{slots} slots, expected one of {SLOT_COUNTS}")
+    return (ID_BLOCK << 16) | slots
+
+
+def id_slots(value):
+    """The slot count that an ID value gives, or None when it does not name this block."""
+    if value >> 16 != ID_BLOCK or (value >> 8) & 0xFF != 0 or value & 0xFF not in SLOT_COUNTS:
+        return None
+    return value & 0xFF
+
+
 class UnknownCoefficient(Exception):
     pass
 
 
 class Detector:
-    """Function of skardu_sbd at the level of accepted samples and result words."""
+    """Function of a block with the given slot count at the level of accepted samples and result words."""
 
-    def __init__(self):
+    def __init__(self, slots):
+        # The slot count shows only in the ID register; the result words do
+        # not depend on it.
+        self.slots = Geometry(slots).slots
         # kernel is undefined after power-up; None marks a coefficient never written
         self.kernel = [[[None] * TAPS for _ in range(BANDS)] for _ in range(CODES)]
         self.words = []
@@ -195,7 +214,7 @@
         """Perform a register read; return (cfg_rdata, cfg_error)."""
         addr &= 0xFFFF
         if addr == 0x0000:
-            return ID_VALUE, 0
+            return id_value(self.slots), 0
         if addr == ADDR_CTRL:
             return self.mode, 0
         if addr == ADDR_STATUS:
@@ -305,9 +324,9 @@
     return values
 
 
-def replay(stimulus_path, expected_path):
+def replay(stimulus_path, expected_path, slots):
     """Run a stimulus file through the model and compare with its expected words."""
-    detector = Detector()
+    detector = Detector(slots)
     stimulus = read_hex(stimulus_path)
     expected = read_hex(expected_path)
     words = []
@@ -341,8 +360,8 @@
     return mismatches == 0
 
 
-def selftest():
-    """Check the arithmetic against hand-worked values."""
+def selftest(slots):
+    """Check the arithmetic against hand-worked values, and the ID of a block with the given slot count."""
     checks = [
         (round_sample(0x7FF0), 2047),
         (round_sample(0x7FF8), 2047),
@@ -374,8 +393,23 @@
             failures += 1
     print(f"selftest: {len(checks)} arithmetic checks, {failures} failed")
 
+    # ID by field
+    detector = Detector(slots)
+    value, error = detector.read(0x0000)
+    print(f"selftest: {slots} slots read ID 0x{value:08X}")
+    if (value, error) != (0x5BD00000 | slots, 0) or id_slots(value) != slots:
+        print(f"selftest: ID check gives 0x{value:08X} error {error}, expected 0x{0x5BD00000 | slots:08X}")
+        failures += 1
+    others = [count for count in SLOT_COUNTS if count != slots]
+    if any(id_slots(id_value(count)) != count or id_value(count) == value for count in others):
+        print("selftest: another slot count reads the same ID")
+        failures += 1
+    if id_slots(0x5BD00103) is not None or id_slots(0x5BD10003) is not None or id_slots(0x5BD00005) is not None:
+        print("selftest: an ID outside the field rule is taken as this block's")
+        failures += 1
+
     # one-sample line: the result uses tap 0 only
-    detector = Detector()
+    detector = Detector(slots)
     for band in range(BANDS):
         detector.write(kernel_address(2, band, 0), (0x7FF << 16) | 0x800)
     detector.push(0x7FF0, 1, 1, 2)
@@ -439,13 +473,14 @@
 
 
 def main(argv):
-    if len(argv) >= 2 and argv[1] == "selftest":
-        return 0 if selftest() else 1
-    if len(argv) == 4 and argv[1] == "replay":
-        return 0 if replay(argv[2], argv[3]) else 1
+    slots = int(argv[-1]) if len(argv) >= 3 and argv[-1].isdigit() and int(argv[-1]) in SLOT_COUNTS else None
+    if len(argv) == 3 and argv[1] == "selftest" and slots:
+        return 0 if selftest(slots) else 1
+    if len(argv) == 5 and argv[1] == "replay" and slots:
+        return 0 if replay(argv[2], argv[3], slots) else 1
     if len(argv) == 3 and argv[1] == "geometry" and argv[2].isdigit() and int(argv[2]) in SLOT_COUNTS:
         return 0 if show_geometry(int(argv[2])) else 1
-    print("usage: sbd_model.py selftest | replay STIMULUS EXPECTED | geometry SLOTS")
+    print("usage: sbd_model.py selftest SLOTS | replay STIMULUS EXPECTED SLOTS | geometry SLOTS (SLOTS 3 or 4)")
     return 2
 
 
--- a/rtl/sbd_cfg_regs.sv
+++ b/rtl/sbd_cfg_regs.sv
@@ -121,7 +121,7 @@
   always_comb begin
     register_rdata = 32'd0;
     if (select_id) begin
-      register_rdata = ID_VALUE;
+      register_rdata = {ID_BLOCK, 8'd0, 8'(SLOTS)};
     end else if (select_ctrl) begin
       register_rdata = {31'd0, mode};
     end else if (select_status) begin
--- a/rtl/sbd_pkg.sv
+++ b/rtl/sbd_pkg.sv
@@ -19,7 +19,9 @@
   parameter int LINE_RECORDS = 16;
 
   // register map
-  parameter logic [31:0] ID_VALUE = 32'h5BD0_0003;
+  // ID reads by field: [31:16] ID_BLOCK names the block, [15:8] is 0 and
+  // [7:0] is the number of tap slots (Skardu-SBD Interface, register map).
+  parameter logic [15:0] ID_BLOCK = 16'h5BD0;
   parameter logic [15:0] ADDR_ID = 16'h0000;
   parameter logic [15:0] ADDR_CTRL = 16'h0001;
   parameter logic [15:0] ADDR_STATUS = 16'h0002;
--- a/tb/sbd_tb_model.sv
+++ b/tb/sbd_tb_model.sv
@@ -33,7 +33,8 @@
   // STEPS + 31 cycles after its handshake.
   localparam int WRITE_DELAY = STEPS + 31;
 
-  localparam logic [31:0] ID_VALUE = 32'h5BD0_0003;
+  // ID by field: block, 0, tap slots
+  localparam logic [31:0] ID_VALUE = {16'h5BD0, 8'h00, 8'(SLOTS)};
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_CTRL = 16'h0001;
   localparam logic [15:0] ADDR_STATUS = 16'h0002;
--- a/tests/cases/make_vectors.py
+++ b/tests/cases/make_vectors.py
@@ -34,7 +34,9 @@
 class Case:
     def __init__(self, seed):
         self.rng = random.Random(seed)
-        self.detector = model.Detector()
+        # The result words do not depend on the slot count, so one file
+        # serves both blocks.
+        self.detector = model.Detector(3)
         self.stimulus = []
         self.words = []
         self.samples = 0
