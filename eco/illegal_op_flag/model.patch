--- a/model/plu_model.py
+++ b/model/plu_model.py
@@ -15,6 +15,7 @@
 
 OP_ACQUIRE = 0b01
 OP_RELEASE = 0b10
+METAL_REV = 1
 
 ORIGIN = 0x000
 STATUS = 0x004
@@ -27,6 +28,7 @@
 
 STATUS_POOL_SHORT = 1 << 0
 STATUS_PHASE_MISMATCH = 1 << 1
+STATUS_ILLEGAL_OP = 1 << 2
 
 
 def bit(value, index):
@@ -309,6 +311,7 @@
         self.region_misses = 0
         self.pool_short_events = PoolShortEventCount()
         self.slice_queue_depth = 16
+        self.metal_rev = METAL_REV
 
         # a bank that refused its oldest acquire tries it again only after a release
         self.holding = [False] * NUM_BANKS
@@ -323,7 +326,7 @@
         """Take a 48-bit request from a port into its bank's queue."""
         request = Request.from_word(word)
         if request.op not in (OP_ACQUIRE, OP_RELEASE):
-            self.illegal_ops = self.count(self.illegal_ops)
+            self.illegal_edge((request.op,))
             return None
         if outside_region(request.quad_x, request.quad_y, self.origin_x, self.origin_y):
             self.region_misses = self.count(self.region_misses)
@@ -334,6 +337,21 @@
                                                request.tag))
         return number
 
+    def illegal_edge(self, ops=(), clear_count=False, clear_flag=False):
+        """One clk edge of ILLEGAL_OPS and STATUS.ILLEGAL_OP.
+
+        ops holds the op codes (00 or 11) of the illegal requests that reach the count at this
+        edge. A clear of the count wins over them, and any of them wins over a clear of the flag.
+        """
+        if clear_count:
+            self.illegal_ops = 0
+        else:
+            self.illegal_ops = min(self.illegal_ops + len(ops), COUNTER_MAX)
+        if ops:
+            self.status |= STATUS_ILLEGAL_OP
+        elif clear_flag:
+            self.status &= ~STATUS_ILLEGAL_OP
+
     def step(self, number):
         """Perform one operation of a bank. Returns its wakes, or None when it can't."""
         bank = self.banks[number]
@@ -412,7 +430,7 @@
         if offset == REGION_MISSES:
             return self.region_misses
         if offset == PARAMS:
-            return self.slice_queue_depth
+            return self.slice_queue_depth | (self.metal_rev << 8)
         if offset == POOL_SHORT_EVENTS:
             return self.pool_short_events.value
         return None
@@ -429,11 +447,13 @@
             self.origin_x = value & 0x7FF
             self.origin_y = (value >> 16) & 0x7FF
         elif offset == STATUS:
-            self.status &= ~(data & 0x3)
+            self.status &= ~(data & (STATUS_POOL_SHORT | STATUS_PHASE_MISMATCH))
             if data & STATUS_POOL_SHORT:
                 self.pool_short_banks = 0
+            if data & STATUS_ILLEGAL_OP:
+                self.illegal_edge(clear_flag=True)
         elif offset == ILLEGAL_OPS:
-            self.illegal_ops = 0
+            self.illegal_edge(clear_count=True)
         elif offset == NONOWNER_RELEASES:
             self.nonowner_releases = 0
         elif offset == REGION_MISSES:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,10 +2,10 @@
 import unittest
 
 from plu_model import (COUNTER_MAX, ENTRIES, OP_ACQUIRE, OP_RELEASE, Bank, BankRequest,
-                       NONOWNER_RELEASES, POOL_SHORT_BANKS, POOL_SHORT_EVENTS, STATUS,
-                       STATUS_POOL_SHORT, ILLEGAL_OPS, REGION_MISSES, ORIGIN, PoolShort,
-                       PoolShortEventCount, Unit, Wake, bank_number, hash_offset, hash_quad,
-                       outside_region, request_word)
+                       NONOWNER_RELEASES, PARAMS, POOL_SHORT_BANKS, POOL_SHORT_EVENTS, STATUS,
+                       STATUS_ILLEGAL_OP, STATUS_PHASE_MISMATCH, STATUS_POOL_SHORT, ILLEGAL_OPS,
+                       REGION_MISSES, ORIGIN, PoolShort, PoolShortEventCount, Unit, Wake,
+                       bank_number, hash_offset, hash_quad, outside_region, request_word)
 
 OFFSETS = list(itertools.product(range(64), range(64)))
 
@@ -386,5 +386,111 @@
         self.assertFalse(unit.write_register(POOL_SHORT_EVENTS + 4, 0))
 
 
+class IllegalOpFlagTest(unittest.TestCase):
+    def test_each_port_sets(self):
+        for op, core in itertools.product((0b00, 0b11), range(4)):
+            unit = Unit()
+            self.assertEqual(unit.perform(core, request_word(op, 100 + core, 70, 0xF, 1, 1)), [])
+            self.assertEqual(unit.read_register(STATUS), STATUS_ILLEGAL_OP, (op, core))
+            self.assertEqual(unit.read_register(ILLEGAL_OPS), 1, (op, core))
+            self.assertEqual(unit.read_register(REGION_MISSES), 0, (op, core))
+
+    def test_legal_ops_leave_clear(self):
+        unit = Unit()
+        for core in range(4):
+            unit.perform(core, request_word(OP_ACQUIRE, core, 3, 0xF, 0, 7))
+            unit.perform(core, request_word(OP_RELEASE, core, 3, 0xF, 0, 7))
+            unit.perform(core, request_word(OP_RELEASE, core, 4, 0xF, 0, 1000))
+            unit.perform(core, request_word(OP_ACQUIRE, 100 + core, 3, 0xF, 0, 8))
+        self.assertEqual(unit.read_register(STATUS), 0)
+        self.assertEqual(unit.read_register(ILLEGAL_OPS), 0)
+        self.assertEqual(unit.read_register(REGION_MISSES), 4)
+
+        unit.perform(1, request_word(0b00, 0, 0, 0x0, 0, 0))
+        self.assertEqual(unit.read_register(STATUS), STATUS_ILLEGAL_OP)
+        self.assertEqual(unit.read_register(ILLEGAL_OPS), 1)
+
+    def test_sticky(self):
+        unit = Unit()
+        unit.perform(0, request_word(0b11, 5, 5, 0xF, 0, 0))
+        unit.perform(1, request_word(OP_ACQUIRE, 5, 5, 0xF, 0, 0))
+        unit.perform(1, request_word(OP_RELEASE, 5, 5, 0xF, 0, 0))
+        self.assertEqual(unit.read_register(STATUS), STATUS_ILLEGAL_OP)
+        unit.write_register(STATUS, 0xFFFFFFFB)
+        self.assertEqual(unit.read_register(STATUS), STATUS_ILLEGAL_OP)
+
+    def test_flags_clear_apart(self):
+        unit = Unit()
+        number = bank_number(0, 0)
+        fill_bank(unit, number)
+        unit.perform(3, request_word(OP_ACQUIRE, 0, 0, 0x1, 3, 3))
+        unit.status |= STATUS_PHASE_MISMATCH
+        unit.perform(2, request_word(0b11, 0, 0, 0x1, 0, 0))
+        self.assertEqual(unit.read_register(STATUS), 0x7)
+
+        unit.write_register(STATUS, STATUS_ILLEGAL_OP)
+        self.assertEqual(unit.read_register(STATUS), STATUS_POOL_SHORT | STATUS_PHASE_MISMATCH)
+        self.assertEqual(unit.read_register(POOL_SHORT_BANKS), 1 << number)
+        self.assertEqual(unit.read_register(ILLEGAL_OPS), 1)
+
+        unit.perform(2, request_word(0b11, 0, 0, 0x1, 0, 0))
+        unit.write_register(STATUS, STATUS_POOL_SHORT | STATUS_PHASE_MISMATCH)
+        self.assertEqual(unit.read_register(STATUS), STATUS_ILLEGAL_OP)
+        self.assertEqual(unit.read_register(POOL_SHORT_BANKS), 0)
+        self.assertEqual(unit.read_register(ILLEGAL_OPS), 2)
+
+        self.assertTrue(unit.write_register(ILLEGAL_OPS, 0, strobe=0x0))
+        self.assertEqual(unit.read_register(ILLEGAL_OPS), 0)
+        self.assertEqual(unit.read_register(STATUS), STATUS_ILLEGAL_OP)
+        unit.write_register(STATUS, 0xFFFFFFFF)
+        self.assertEqual(unit.read_register(STATUS), 0)
+
+    def test_saturated_count(self):
+        unit = Unit()
+        unit.illegal_ops = COUNTER_MAX
+        unit.perform(1, request_word(0b11, 0, 0, 0xF, 0, 0))
+        self.assertEqual(unit.read_register(ILLEGAL_OPS), COUNTER_MAX)
+        self.assertEqual(unit.read_register(STATUS), STATUS_ILLEGAL_OP)
+
+    def test_one_edge(self):
+        unit = Unit()
+        unit.illegal_ops = 7
+
+        # the clear of the count wins, and the request still sets the flag
+        unit.illegal_edge((0b11,), clear_count=True)
+        self.assertEqual((unit.illegal_ops, unit.status), (0, STATUS_ILLEGAL_OP))
+
+        # the set wins over the clear of the flag, and the count takes every request
+        unit.illegal_edge((0b11, 0b00, 0b11), clear_flag=True)
+        self.assertEqual((unit.illegal_ops, unit.status), (3, STATUS_ILLEGAL_OP))
+        unit.illegal_edge((0b00,), clear_flag=True)
+        self.assertEqual((unit.illegal_ops, unit.status), (4, STATUS_ILLEGAL_OP))
+        unit.illegal_edge(clear_flag=True)
+        self.assertEqual((unit.illegal_ops, unit.status), (4, 0))
+
+        unit.illegal_edge((0b11,), clear_count=True, clear_flag=True)
+        self.assertEqual((unit.illegal_ops, unit.status), (0, STATUS_ILLEGAL_OP))
+
+    def test_resets(self):
+        unit = Unit()
+        unit.perform(0, request_word(0b11, 0, 0, 0xF, 0, 0))
+        unit.axi_reset()
+        self.assertEqual(unit.read_register(STATUS), STATUS_ILLEGAL_OP)
+        unit.main_reset()
+        self.assertEqual(unit.read_register(STATUS), 0)
+        self.assertEqual(unit.read_register(ILLEGAL_OPS), 0)
+
+
+class ParamsTest(unittest.TestCase):
+    def test_metal_rev(self):
+        unit = Unit()
+        self.assertEqual(unit.read_register(PARAMS), 0x00000110)
+        self.assertEqual(unit.read_register(PARAMS | 0x3), 0x00000110)
+        self.assertTrue(unit.write_register(PARAMS, 0xFFFFFFFF))
+        self.assertEqual(unit.read_register(PARAMS), 0x00000110)
+        unit.main_reset()
+        self.assertEqual(unit.read_register(PARAMS) >> 8, 1)
+
+
 if __name__ == "__main__":
     unittest.main()
