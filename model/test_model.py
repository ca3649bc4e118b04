import itertools
import unittest

from plu_model import (ENTRIES, OP_ACQUIRE, OP_RELEASE, Bank, BankRequest, NONOWNER_RELEASES,
                       POOL_SHORT_BANKS, STATUS, STATUS_POOL_SHORT, ILLEGAL_OPS, REGION_MISSES,
                       ORIGIN, PoolShort, Unit, Wake, bank_number, hash_offset, hash_quad,
                       outside_region, request_word)

OFFSETS = list(itertools.product(range(64), range(64)))


def slice_of(ox, oy):
    return hash_offset(ox, oy)[0]


def bank_of(ox, oy):
    slice_index, bank, _ = hash_offset(ox, oy)
    return 2 * slice_index + bank


def acquire(core, tag, address=0, mask=0x1, warp=None):
    return BankRequest(True, address, mask, core, tag if warp is None else warp, tag)


def release(core, tag, address=0, mask=0x1):
    return BankRequest(False, address, mask, core, tag, tag)


class HashTest(unittest.TestCase):
    def test_bijection(self):
        places = {(bank_of(ox, oy), hash_offset(ox, oy)[2]) for ox, oy in OFFSETS}
        self.assertEqual(len(places), 64 * 64)
        self.assertTrue(all(0 <= address < 256 for _, address in places))

    def test_aligned_2x2_blocks(self):
        for x0, y0 in itertools.product(range(0, 64, 2), repeat=2):
            slices = {slice_of(x0 + dx, y0 + dy) for dx in range(2) for dy in range(2)}
            self.assertEqual(len(slices), 4, (x0, y0))

    def test_aligned_runs_of_8(self):
        for start, line in itertools.product(range(0, 64, 8), range(64)):
            row = {slice_of(start + i, line) for i in range(8)}
            column = {slice_of(line, start + i) for i in range(8)}
            self.assertEqual(len(row), 8, ("row", start, line))
            self.assertEqual(len(column), 8, ("column", start, line))

    def test_aligned_4x4_blocks(self):
        for x0, y0 in itertools.product(range(0, 64, 4), repeat=2):
            banks = {bank_of(x0 + dx, y0 + dy) for dx in range(4) for dy in range(4)}
            self.assertEqual(len(banks), 16, (x0, y0))

    def test_aligned_runs_of_16(self):
        for start, line in itertools.product(range(0, 64, 16), range(64)):
            row = {bank_of(start + i, line) for i in range(16)}
            column = {bank_of(line, start + i) for i in range(16)}
            self.assertEqual(len(row), 16, ("row", start, line))
            self.assertEqual(len(column), 16, ("column", start, line))

    def test_adjacent_tiles(self):
        for x, y in OFFSETS:
            across = {slice_of((x + 16 * k) % 64, y) for k in range(4)}
            down = {slice_of(x, (y + 16 * k) % 64) for k in range(4)}
            self.assertEqual(len(across), 4, ("x", x, y))
            self.assertEqual(len(down), 4, ("y", x, y))

    def test_unaligned_window(self):
        for origin_x, origin_y in [(0, 0), (1, 0), (0, 1), (37, 5), (63, 63), (2000, 2040),
                                   (2047, 1), (1025, 777)]:
            places = set()
            for dx, dy in OFFSETS:
                quad_x = (origin_x + dx) % 2048
                quad_y = (origin_y + dy) % 2048
                self.assertFalse(outside_region(quad_x, quad_y, origin_x, origin_y))
                slice_index, bank, address = hash_quad(quad_x, quad_y)
                places.add((2 * slice_index + bank, address))
            self.assertEqual(len(places), 64 * 64, (origin_x, origin_y))

    def test_region_check(self):
        self.assertTrue(outside_region(64, 0, 0, 0))
        self.assertTrue(outside_region(5, 0, 6, 0))
        self.assertFalse(outside_region(5, 3, 2040, 0))
        self.assertEqual(bank_number(5, 3), bank_number(69, 131))


class LockTest(unittest.TestCase):
    def test_park_and_wake_order(self):
        bank = Bank()
        self.assertEqual(bank.acquire(acquire(0, 1, mask=0x3)).wakes, [Wake(0, 1, 1, 0x3)])
        for core in (1, 2, 3):
            result = bank.acquire(acquire(core, 7, mask=0x1, warp=10 + core))
            self.assertEqual((result.wakes, result.parked), ([], 1))
        self.assertEqual([w[0] for w in bank.waiters(0, 0)], [1, 2, 3])

        woken = []
        owner = (0, 1)
        for _ in range(3):
            result = bank.release(release(*owner, mask=0x1))
            self.assertEqual(len(result.wakes), 1)
            woken.append(result.wakes[0])
            owner = (result.wakes[0].core, result.wakes[0].tag)
        self.assertEqual(woken, [Wake(c, 10 + c, 7, 0x1) for c in (1, 2, 3)])
        self.assertEqual(bank.release(release(3, 7)).wakes, [])
        self.assertIsNone(bank.owner(0, 0))
        self.assertEqual(bank.owner(0, 1), (0, 1))
        self.assertEqual(bank.free_count(), ENTRIES)

    def test_wakes_in_pixel_order(self):
        bank = Bank()
        bank.acquire(acquire(0, 0, mask=0xF))
        bank.acquire(acquire(1, 5, mask=0xA))
        bank.acquire(acquire(2, 6, mask=0x5))
        wakes = bank.release(release(0, 0, mask=0xF)).wakes
        self.assertEqual([(w.core, w.mask) for w in wakes], [(2, 1), (1, 2), (2, 4), (1, 8)])

    def test_spare_entries(self):
        bank = Bank()
        bank.acquire(acquire(0, 0))
        bank.acquire(acquire(1, 1))
        state = bank.words[0][0]
        self.assertEqual((state.head, state.tail, state.list_valid), (0, 1, True))
        self.assertEqual(bank.free_count(), ENTRIES - 2)

        bank.acquire(acquire(2, 2))
        self.assertEqual((state.head, state.tail), (0, 2))
        self.assertEqual(bank.entries[0].next, 1)
        self.assertEqual(bank.entries[1].next, 2)
        self.assertEqual(bank.free_count(), ENTRIES - 3)

        bank.release(release(0, 0))
        self.assertEqual((state.head, bank.free_count()), (1, ENTRIES - 2))
        bank.release(release(1, 1))
        self.assertFalse(state.list_valid)
        self.assertEqual(bank.owner(0, 0), (2, 2))
        self.assertEqual(bank.free_count(), ENTRIES)

    def test_128_single_entry_lists(self):
        bank = Bank()
        for address in range(32):
            bank.acquire(acquire(0, 0, address=address, mask=0xF))
            bank.acquire(acquire(1, 1, address=address, mask=0xF))
        self.assertEqual(bank.free_count(), 0)
        bank.acquire(acquire(2, 2, address=0, mask=0x0))
        with self.assertRaises(PoolShort):
            bank.acquire(acquire(2, 2, address=0, mask=0x1))
        self.assertEqual(bank.acquire(acquire(2, 2, address=40, mask=0xF)).wakes,
                         [Wake(2, 2, 2, 0xF)])

    def test_255_waiters_on_one_pixel(self):
        bank = Bank()
        bank.acquire(acquire(0, 0))
        for number in range(255):
            bank.acquire(acquire(1 + number % 3, number))
        self.assertEqual(bank.free_count(), 0)
        self.assertEqual(len(bank.waiters(0, 0)), 255)
        with self.assertRaises(PoolShort):
            bank.acquire(acquire(0, 300))
        with self.assertRaises(PoolShort):
            bank.acquire(acquire(0, 300, mask=0x2 | 0x1))

        owner = (0, 0)
        for number in range(255):
            wake = bank.release(release(*owner)).wakes[0]
            self.assertEqual((wake.core, wake.tag), (1 + number % 3, number))
            owner = (wake.core, wake.tag)
        self.assertEqual(bank.free_count(), ENTRIES)

    def test_nonowner_release(self):
        bank = Bank()
        bank.acquire(acquire(0, 0, mask=0x3))
        bank.acquire(acquire(1, 1, mask=0x1))
        before = [bank.word_bits(0), bank.free_map]
        result = bank.release(release(1, 1, mask=0x1))
        self.assertEqual((result.wakes, result.nonowner), ([], True))
        result = bank.release(release(0, 0, mask=0x4))
        self.assertEqual((result.wakes, result.nonowner), ([], True))
        self.assertEqual([bank.word_bits(0), bank.free_map], before)

        result = bank.release(release(0, 0, mask=0x6))
        self.assertTrue(result.nonowner)
        self.assertIsNone(bank.owner(0, 1))
        self.assertEqual(bank.owner(0, 0), (0, 0))
        self.assertFalse(bank.release(release(0, 0, mask=0x0)).nonowner)

    def test_reacquire_by_owner(self):
        bank = Bank()
        bank.acquire(acquire(0, 4, mask=0x1))
        bank.acquire(acquire(1, 1, mask=0x1))
        before = [bank.word_bits(0), bank.free_map]
        result = bank.acquire(acquire(0, 4, mask=0x3, warp=9))
        self.assertEqual((result.wakes, result.parked), ([Wake(0, 9, 4, 0x3)], 0))
        self.assertEqual(bank.word_bits(0), before[0] | (1 | 4 << 3) << 32)
        self.assertEqual(bank.free_map, before[1])

    def test_mask_zero(self):
        bank = Bank()
        self.assertEqual(bank.acquire(acquire(0, 0, mask=0)).wakes, [])
        self.assertEqual(bank.word_bits(0), 0)


class UnitTest(unittest.TestCase):
    def test_request_and_counters(self):
        unit = Unit()
        wakes = unit.perform(2, request_word(OP_ACQUIRE, 70, 3, 0xF, 33, 12))
        self.assertEqual(wakes, [Wake(2, 33, 12, 0xF)])
        self.assertEqual(wakes[0].slice_word(), (2 << 24) | (33 << 14) | (12 << 4) | 0xF)
        self.assertEqual(unit.read_register(REGION_MISSES), 1)

        unit.perform(1, request_word(0b11, 6, 3, 0xF, 0, 0))
        unit.perform(1, request_word(OP_RELEASE, 6, 3, 0x1, 0, 0))
        self.assertEqual(unit.read_register(ILLEGAL_OPS), 1)
        self.assertEqual(unit.read_register(NONOWNER_RELEASES), 1)

        unit.write_register(ORIGIN, 64, strobe=0x1)
        self.assertEqual(unit.read_register(ORIGIN), 64)
        unit.perform(2, request_word(OP_RELEASE, 70, 3, 0xF, 33, 12))
        self.assertEqual(unit.read_register(REGION_MISSES), 1)
        unit.write_register(NONOWNER_RELEASES, 0)
        self.assertEqual(unit.read_register(NONOWNER_RELEASES), 0)
        self.assertFalse(unit.write_register(0x100, 0))

    def test_pool_short_passes_other_release(self):
        unit = Unit()
        number = bank_number(0, 0)
        quads = [(x, y) for x, y in OFFSETS if bank_number(x, y) == number][:32]
        other_x, other_y = quads[1]
        for quad_x, quad_y in quads:
            unit.perform(0, request_word(OP_ACQUIRE, quad_x, quad_y, 0xF, 1, 1))
            unit.perform(1, request_word(OP_ACQUIRE, quad_x, quad_y, 0xF, 2, 2))
        self.assertEqual(unit.banks[number].free_count(), 0)

        unit.accept(3, request_word(OP_ACQUIRE, 0, 0, 0x1, 3, 3))
        unit.accept(3, request_word(OP_RELEASE, other_x, other_y, 0xF, 1, 1))
        unit.accept(0, request_word(OP_RELEASE, other_x, other_y, 0xF, 1, 1))
        wakes = unit.drain()
        self.assertEqual(wakes, [Wake(1, 2, 2, 1 << i) for i in range(4)])
        self.assertEqual(unit.pending(), 0)
        self.assertEqual(unit.read_register(NONOWNER_RELEASES), 1)
        self.assertEqual(unit.read_register(POOL_SHORT_BANKS), 1 << number)
        self.assertTrue(unit.read_register(STATUS) & STATUS_POOL_SHORT)
        self.assertEqual(unit.banks[number].waiters(0, 0)[-1], (3, 3, 3))

        unit.write_register(STATUS, STATUS_POOL_SHORT)
        self.assertEqual(unit.read_register(POOL_SHORT_BANKS), 0)
        self.assertEqual(unit.read_register(STATUS), 0)

    def test_pool_short_keeps_port_order(self):
        unit = Unit()
        number = bank_number(0, 0)
        bank = unit.banks[number]
        unit.perform(0, request_word(OP_ACQUIRE, 0, 0, 0x1, 0, 0))
        for tag in range(255):
            unit.perform(1, request_word(OP_ACQUIRE, 0, 0, 0x1, tag, tag))
        self.assertEqual(bank.free_count(), 0)

        unit.accept(0, request_word(OP_ACQUIRE, 0, 0, 0x1, 1, 1))
        unit.accept(0, request_word(OP_RELEASE, 0, 0, 0x1, 0, 0))
        # the release may not pass the acquire of its own port, so the bank stalls
        self.assertEqual(unit.drain(), [])
        self.assertEqual(unit.pending(), 2)

        unit.accept(2, request_word(OP_RELEASE, 0, 0, 0x1, 0, 0))
        self.assertEqual(unit.drain(), [])
        self.assertEqual(unit.read_register(NONOWNER_RELEASES), 1)
        self.assertEqual(unit.pending(), 2)


if __name__ == "__main__":
    unittest.main()
