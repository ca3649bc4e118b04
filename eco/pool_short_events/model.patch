--- a/model/plu_model.py
+++ b/model/plu_model.py
@@ -23,6 +23,7 @@
 NONOWNER_RELEASES = 0x010
 REGION_MISSES = 0x014
 PARAMS = 0x018
+POOL_SHORT_EVENTS = 0x01C
 
 STATUS_POOL_SHORT = 1 << 0
 STATUS_PHASE_MISMATCH = 1 << 1
@@ -150,6 +151,29 @@
     pass
 
 
+class PoolShortEventCount:
+    """POOL_SHORT_EVENTS with the two registers ahead of its add, one clk edge a call."""
+
+    def __init__(self):
+        self.value = 0
+        self.seen = 0
+        self.increment = 0
+
+    def clock(self, pulses=0, clear=False):
+        """pulses has bit b set when bank b pulses in the cycle that this edge closes."""
+        if clear:
+            self.value = 0
+        else:
+            self.value = min(self.value + self.increment, COUNTER_MAX)
+        self.increment = bin(self.seen).count("1")
+        self.seen = pulses
+
+    def count(self, pulses):
+        """Carry the pulses of one cycle into the count, with no other cycle in flight."""
+        for edge_pulses in (pulses, 0, 0):
+            self.clock(edge_pulses)
+
+
 class Bank:
     def __init__(self):
         self.words = [[PixelState() for _ in range(PIXELS)] for _ in range(WORDS)]
@@ -283,8 +307,12 @@
         self.illegal_ops = 0
         self.nonowner_releases = 0
         self.region_misses = 0
+        self.pool_short_events = PoolShortEventCount()
         self.slice_queue_depth = 16
 
+        # a bank that refused its oldest acquire tries it again only after a release
+        self.holding = [False] * NUM_BANKS
+
     @staticmethod
     def count(value):
         return min(value + 1, COUNTER_MAX)
@@ -315,11 +343,15 @@
         oldest = queue[0]
         if not oldest.acquire or bank.need(oldest) <= bank.free_count():
             queue.popleft()
+            self.holding[number] = False
             return self.finish(bank.perform(oldest))
 
-        # pool short: hold the acquire and look for a release that may pass it
-        self.pool_short_banks |= 1 << number
-        self.status |= STATUS_POOL_SHORT
+        # pool short: one event for each refused attempt, then a release may pass
+        if not self.holding[number]:
+            self.holding[number] = True
+            self.pool_short_banks |= 1 << number
+            self.status |= STATUS_POOL_SHORT
+            self.pool_short_events.count(1 << number)
         for position, request in enumerate(queue):
             if request.acquire:
                 continue
@@ -327,6 +359,7 @@
                           for older in list(queue)[:position])
             if not blocked:
                 del queue[position]
+                self.holding[number] = False
                 return self.finish(bank.release(request))
         return None
 
@@ -353,6 +386,15 @@
     def pending(self):
         return sum(len(queue) for queue in self.queues)
 
+    # resets
+
+    def main_reset(self):
+        """rst_n: every register, lock and waiter is lost."""
+        self.__init__()
+
+    def axi_reset(self):
+        """axi_rst_n alone resets only the AXI handshake, which the model does not hold."""
+
     # registers
 
     def read_register(self, offset):
@@ -371,6 +413,8 @@
             return self.region_misses
         if offset == PARAMS:
             return self.slice_queue_depth
+        if offset == POOL_SHORT_EVENTS:
+            return self.pool_short_events.value
         return None
 
     def write_register(self, offset, data, strobe=0xF):
@@ -394,6 +438,8 @@
             self.nonowner_releases = 0
         elif offset == REGION_MISSES:
             self.region_misses = 0
+        elif offset == POOL_SHORT_EVENTS:
+            self.pool_short_events.clock(clear=True)
         elif offset not in (POOL_SHORT_BANKS, PARAMS):
             return False
         return True
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,9 +1,10 @@
 import itertools
 import unittest
 
-from plu_model import (ENTRIES, OP_ACQUIRE, OP_RELEASE, Bank, BankRequest, NONOWNER_RELEASES,
-                       POOL_SHORT_BANKS, STATUS, STATUS_POOL_SHORT, ILLEGAL_OPS, REGION_MISSES,
-                       ORIGIN, PoolShort, Unit, Wake, bank_number, hash_offset, hash_quad,
+from plu_model import (COUNTER_MAX, ENTRIES, OP_ACQUIRE, OP_RELEASE, Bank, BankRequest,
+                       NONOWNER_RELEASES, POOL_SHORT_BANKS, POOL_SHORT_EVENTS, STATUS,
+                       STATUS_POOL_SHORT, ILLEGAL_OPS, REGION_MISSES, ORIGIN, PoolShort,
+                       PoolShortEventCount, Unit, Wake, bank_number, hash_offset, hash_quad,
                        outside_region, request_word)
 
 OFFSETS = list(itertools.product(range(64), range(64)))
@@ -26,6 +27,15 @@
     return BankRequest(False, address, mask, core, tag, tag)
 
 
+def fill_bank(unit, number):
+    """Two owners on every pixel of 32 quads use all 256 entries of a bank."""
+    quads = [(x, y) for x, y in OFFSETS if bank_number(x, y) == number][:32]
+    for quad_x, quad_y in quads:
+        unit.perform(0, request_word(OP_ACQUIRE, quad_x, quad_y, 0xF, 1, 1))
+        unit.perform(1, request_word(OP_ACQUIRE, quad_x, quad_y, 0xF, 2, 2))
+    return quads
+
+
 class HashTest(unittest.TestCase):
     def test_bijection(self):
         places = {(bank_of(ox, oy), hash_offset(ox, oy)[2]) for ox, oy in OFFSETS}
@@ -264,5 +274,117 @@
         self.assertEqual(unit.pending(), 2)
 
 
+class PoolShortEventsTest(unittest.TestCase):
+    def test_counts_refused_attempts(self):
+        unit = Unit()
+        number = bank_number(0, 0)
+        other_x, other_y = fill_bank(unit, number)[1]
+        self.assertEqual(unit.banks[number].free_count(), 0)
+        self.assertEqual(unit.read_register(POOL_SHORT_EVENTS), 0)
+
+        unit.accept(3, request_word(OP_ACQUIRE, 0, 0, 0x1, 3, 3))
+        self.assertEqual(unit.drain(), [])
+        self.assertEqual(unit.read_register(POOL_SHORT_EVENTS), 1)
+
+        # no release has completed, so the bank has not tried again
+        self.assertEqual(unit.drain(), [])
+        self.assertEqual(unit.read_register(POOL_SHORT_EVENTS), 1)
+
+        # every completed release is followed by one more attempt
+        for _ in range(2):
+            unit.accept(2, request_word(OP_RELEASE, other_x, other_y, 0xF, 9, 9))
+        self.assertEqual(unit.drain(), [])
+        self.assertEqual(unit.read_register(POOL_SHORT_EVENTS), 3)
+        self.assertEqual(unit.read_register(NONOWNER_RELEASES), 2)
+
+        unit.accept(0, request_word(OP_RELEASE, other_x, other_y, 0xF, 1, 1))
+        self.assertEqual(unit.drain(), [Wake(1, 2, 2, 1 << i) for i in range(4)])
+        self.assertEqual(unit.pending(), 0)
+        self.assertEqual(unit.banks[number].waiters(0, 0)[-1], (3, 3, 3))
+        self.assertEqual(unit.read_register(POOL_SHORT_EVENTS), 3)
+        self.assertEqual(unit.read_register(POOL_SHORT_BANKS), 1 << number)
+
+    def test_several_in_one_cycle(self):
+        count = PoolShortEventCount()
+        count.count(0x8025)
+        self.assertEqual(count.value, 4)
+        count.count(0xFFFF)
+        self.assertEqual(count.value, 20)
+
+        # pulses of consecutive cycles overlap in the two stages
+        for pulses in (0x0003, 0x0100, 0x7000, 0, 0):
+            count.clock(pulses)
+        self.assertEqual(count.value, 26)
+
+    def test_saturation(self):
+        count = PoolShortEventCount()
+        count.value = COUNTER_MAX - 2
+        count.count(0x0001)
+        self.assertEqual(count.value, COUNTER_MAX - 1)
+        count.count(0x00F0)
+        self.assertEqual(count.value, COUNTER_MAX)
+        count.count(0xFFFF)
+        self.assertEqual(count.value, COUNTER_MAX)
+
+        unit = Unit()
+        fill_bank(unit, bank_number(0, 0))
+        unit.pool_short_events.value = COUNTER_MAX
+        unit.perform(3, request_word(OP_ACQUIRE, 0, 0, 0x1, 3, 3))
+        self.assertEqual(unit.read_register(POOL_SHORT_EVENTS), COUNTER_MAX)
+
+    def test_clear(self):
+        unit = Unit()
+        number = bank_number(0, 0)
+        fill_bank(unit, number)
+        unit.perform(3, request_word(OP_ACQUIRE, 0, 0, 0x1, 3, 3))
+        self.assertEqual(unit.read_register(POOL_SHORT_EVENTS), 1)
+
+        # the sticky flags and the count are cleared apart
+        unit.write_register(STATUS, STATUS_POOL_SHORT)
+        self.assertEqual(unit.read_register(POOL_SHORT_EVENTS), 1)
+        unit.pool_short_events.value = 5
+        self.assertTrue(unit.write_register(POOL_SHORT_EVENTS, 0))
+        self.assertEqual(unit.read_register(POOL_SHORT_EVENTS), 0)
+        unit.pool_short_events.value = 5
+        self.assertTrue(unit.write_register(POOL_SHORT_EVENTS, 0xFFFFFFFF, strobe=0x0))
+        self.assertEqual(unit.read_register(POOL_SHORT_EVENTS), 0)
+
+    def test_clear_against_increment(self):
+        # pulses of the cycle closed by edge e are added at e + 2, so a clear at
+        # edge t loses those of the cycle closed by edge t - 2
+        clear_edge = 6
+        kept = {0: 3, 1: 3, 2: 0, 3: 0, 4: 0}
+        before_clear = {0: 10, 1: 10, 2: 10, 3: 13, 4: 13}
+        for distance in kept:
+            count = PoolShortEventCount()
+            count.value = 10
+            for edge in range(clear_edge + 3):
+                pulses = 0x0421 if edge == clear_edge - distance else 0
+                count.clock(pulses, clear=edge == clear_edge)
+                if edge == clear_edge - 1:
+                    self.assertEqual(count.value, before_clear[distance], distance)
+            self.assertEqual(count.value, kept[distance], distance)
+
+    def test_resets(self):
+        unit = Unit()
+        fill_bank(unit, bank_number(0, 0))
+        unit.perform(3, request_word(OP_ACQUIRE, 0, 0, 0x1, 3, 3))
+        self.assertEqual(unit.read_register(POOL_SHORT_EVENTS), 1)
+
+        unit.axi_reset()
+        self.assertEqual(unit.read_register(POOL_SHORT_EVENTS), 1)
+        unit.main_reset()
+        self.assertEqual(unit.read_register(POOL_SHORT_EVENTS), 0)
+        self.assertEqual(unit.pending(), 0)
+
+    def test_responses(self):
+        unit = Unit()
+        self.assertEqual(unit.read_register(POOL_SHORT_EVENTS), 0)
+        self.assertEqual(unit.read_register(POOL_SHORT_EVENTS | 0x3), 0)
+        self.assertTrue(unit.write_register(POOL_SHORT_EVENTS, 0))
+        self.assertIsNone(unit.read_register(POOL_SHORT_EVENTS + 4))
+        self.assertFalse(unit.write_register(POOL_SHORT_EVENTS + 4, 0))
+
+
 if __name__ == "__main__":
     unittest.main()
