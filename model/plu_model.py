from collections import deque
from dataclasses import dataclass, field

NUM_CORES = 4
NUM_SLICES = 8
BANKS_PER_SLICE = 2
NUM_BANKS = NUM_SLICES * BANKS_PER_SLICE
WORDS = 256
ENTRIES = 256
PIXELS = 4
REGION_QUADS = 64
COORD_MODULUS = 2048
ACQUIRE_LIMIT = 8
COUNTER_MAX = 0xFFFFFFFF

OP_ACQUIRE = 0b01
OP_RELEASE = 0b10

ORIGIN = 0x000
STATUS = 0x004
POOL_SHORT_BANKS = 0x008
ILLEGAL_OPS = 0x00C
NONOWNER_RELEASES = 0x010
REGION_MISSES = 0x014
PARAMS = 0x018

STATUS_POOL_SHORT = 1 << 0
STATUS_PHASE_MISMATCH = 1 << 1


def bit(value, index):
    return (value >> index) & 1


def offsets(quad_x, quad_y):
    return quad_x & 0x3F, quad_y & 0x3F


def hash_offset(ox, oy):
    """Return (slice, bank within slice, word address) of an offset."""
    slice0 = bit(ox, 0) ^ bit(oy, 1) ^ bit(oy, 4)
    slice1 = bit(ox, 1) ^ bit(oy, 0) ^ bit(ox, 4)
    slice2 = bit(oy, 1) ^ bit(ox, 2) ^ bit(oy, 2) ^ bit(ox, 5) ^ bit(oy, 5)
    bank = bit(oy, 0) ^ bit(ox, 3) ^ bit(oy, 3)
    address = ((oy >> 2) << 4) | (ox >> 2)
    return slice0 | (slice1 << 1) | (slice2 << 2), bank, address


def hash_quad(quad_x, quad_y):
    return hash_offset(*offsets(quad_x, quad_y))


def bank_number(quad_x, quad_y):
    slice_index, bank, _ = hash_quad(quad_x, quad_y)
    return 2 * slice_index + bank


def outside_region(quad_x, quad_y, origin_x, origin_y):
    return ((quad_x - origin_x) % COORD_MODULUS >= REGION_QUADS
            or (quad_y - origin_y) % COORD_MODULUS >= REGION_QUADS)


def pixels_of(mask):
    return [i for i in range(PIXELS) if bit(mask, i)]


# encodings

@dataclass(frozen=True)
class Request:
    op: int
    quad_y: int
    quad_x: int
    mask: int
    warp: int
    tag: int

    @classmethod
    def from_word(cls, word):
        return cls(op=(word >> 46) & 0x3,
                   quad_y=(word >> 35) & 0x7FF,
                   quad_x=(word >> 24) & 0x7FF,
                   mask=(word >> 20) & 0xF,
                   warp=(word >> 10) & 0x3FF,
                   tag=word & 0x3FF)

    def word(self):
        return ((self.op << 46) | (self.quad_y << 35) | (self.quad_x << 24)
                | (self.mask << 20) | (self.warp << 10) | self.tag)


@dataclass(frozen=True)
class Wake:
    core: int
    warp: int
    tag: int
    mask: int

    def word(self):
        return (self.warp << 14) | (self.tag << 4) | self.mask

    def slice_word(self):
        return (self.core << 24) | self.word()


@dataclass
class PixelState:
    held: bool = False
    owner_core: int = 0
    owner_tag: int = 0
    head: int = 0
    tail: int = 0
    list_valid: bool = False

    def bits(self):
        return (int(self.held) | (self.owner_core << 1) | (self.owner_tag << 3)
                | (self.head << 13) | (self.tail << 21)
                | (int(self.list_valid) << 29))


@dataclass
class WaiterEntry:
    next: int = 0
    core: int = 0
    warp: int = 0
    tag: int = 0

    def bits(self):
        return self.tag | (self.warp << 10) | (self.core << 20) | (self.next << 22)


@dataclass(frozen=True)
class BankRequest:
    acquire: bool
    address: int
    mask: int
    core: int
    warp: int
    tag: int


@dataclass
class Result:
    wakes: list = field(default_factory=list)
    nonowner: bool = False
    parked: int = 0


class PoolShort(Exception):
    pass


class Bank:
    def __init__(self):
        self.words = [[PixelState() for _ in range(PIXELS)] for _ in range(WORDS)]
        self.entries = [WaiterEntry() for _ in range(ENTRIES)]
        self.free_map = (1 << ENTRIES) - 1

    # free map

    def free_count(self):
        return bin(self.free_map).count("1")

    def allocate(self):
        if self.free_map == 0:
            raise PoolShort
        entry = (self.free_map & -self.free_map).bit_length() - 1
        self.free_map &= ~(1 << entry)
        return entry

    def release_entry(self, entry):
        assert not bit(self.free_map, entry)
        self.free_map |= 1 << entry

    # queries

    def word_bits(self, address):
        word = 0
        for i, pixel in enumerate(self.words[address]):
            word |= pixel.bits() << (32 * i)
        return word

    def owner(self, address, pixel):
        state = self.words[address][pixel]
        return (state.owner_core, state.owner_tag) if state.held else None

    def waiters(self, address, pixel):
        """(core, warp, tag) of the parked waiters, head first."""
        state = self.words[address][pixel]
        found = []
        if not state.list_valid:
            return found
        entry = state.head
        while entry != state.tail:
            waiter = self.entries[entry]
            found.append((waiter.core, waiter.warp, waiter.tag))
            entry = waiter.next
        return found

    def need(self, request):
        """Waiter entries that an acquire takes."""
        total = 0
        for i in pixels_of(request.mask):
            state = self.words[request.address][i]
            if state.held and (state.owner_core, state.owner_tag) != (request.core, request.tag):
                total += 1 if state.list_valid else 2
        return total

    # operations

    def perform(self, request):
        if request.acquire:
            return self.acquire(request)
        return self.release(request)

    def acquire(self, request):
        if self.need(request) > self.free_count():
            raise PoolShort
        result = Result()
        taken = 0
        for i in pixels_of(request.mask):
            state = self.words[request.address][i]
            if not state.held:
                state.held = True
                state.owner_core = request.core
                state.owner_tag = request.tag
                taken |= 1 << i
            elif (state.owner_core, state.owner_tag) == (request.core, request.tag):
                taken |= 1 << i
            else:
                self.park(state, request)
                result.parked += 1
        if taken:
            result.wakes.append(Wake(request.core, request.warp, request.tag, taken))
        return result

    def park(self, state, request):
        if state.list_valid:
            entry = state.tail
        else:
            entry = self.allocate()
            state.head = entry
        spare = self.allocate()
        self.entries[entry] = WaiterEntry(spare, request.core, request.warp, request.tag)
        state.tail = spare
        state.list_valid = True

    def release(self, request):
        result = Result()
        for i in pixels_of(request.mask):
            state = self.words[request.address][i]
            if not state.held or (state.owner_core, state.owner_tag) != (request.core, request.tag):
                result.nonowner = True
                continue
            if not state.list_valid:
                state.held = False
                continue

            # pop the head waiter
            waiter = self.entries[state.head]
            self.release_entry(state.head)
            state.owner_core = waiter.core
            state.owner_tag = waiter.tag
            result.wakes.append(Wake(waiter.core, waiter.warp, waiter.tag, 1 << i))
            if waiter.next == state.tail:
                self.release_entry(state.tail)
                state.list_valid = False
            else:
                state.head = waiter.next
        return result


class Unit:
    """Whole unit: ports, banks with their queues, registers and counters."""

    def __init__(self):
        self.banks = [Bank() for _ in range(NUM_BANKS)]
        self.queues = [deque() for _ in range(NUM_BANKS)]
        self.origin_x = 0
        self.origin_y = 0
        self.status = 0
        self.pool_short_banks = 0
        self.illegal_ops = 0
        self.nonowner_releases = 0
        self.region_misses = 0
        self.slice_queue_depth = 16

    @staticmethod
    def count(value):
        return min(value + 1, COUNTER_MAX)

    # ports

    def accept(self, core, word):
        """Take a 48-bit request from a port into its bank's queue."""
        request = Request.from_word(word)
        if request.op not in (OP_ACQUIRE, OP_RELEASE):
            self.illegal_ops = self.count(self.illegal_ops)
            return None
        if outside_region(request.quad_x, request.quad_y, self.origin_x, self.origin_y):
            self.region_misses = self.count(self.region_misses)
        slice_index, bank, address = hash_quad(request.quad_x, request.quad_y)
        number = 2 * slice_index + bank
        self.queues[number].append(BankRequest(request.op == OP_ACQUIRE, address,
                                               request.mask, core, request.warp,
                                               request.tag))
        return number

    def step(self, number):
        """Perform one operation of a bank. Returns its wakes, or None when it can't."""
        bank = self.banks[number]
        queue = self.queues[number]
        if not queue:
            return None
        oldest = queue[0]
        if not oldest.acquire or bank.need(oldest) <= bank.free_count():
            queue.popleft()
            return self.finish(bank.perform(oldest))

        # pool short: hold the acquire and look for a release that may pass it
        self.pool_short_banks |= 1 << number
        self.status |= STATUS_POOL_SHORT
        for position, request in enumerate(queue):
            if request.acquire:
                continue
            blocked = any(older.core == request.core and older.address == request.address
                          for older in list(queue)[:position])
            if not blocked:
                del queue[position]
                return self.finish(bank.release(request))
        return None

    def finish(self, result):
        if result.nonowner:
            self.nonowner_releases = self.count(self.nonowner_releases)
        return result.wakes

    def drain(self):
        """Run every bank until it is empty or stuck. Returns the wakes in bank order."""
        wakes = []
        for number in range(NUM_BANKS):
            while True:
                produced = self.step(number)
                if produced is None:
                    break
                wakes.extend(produced)
        return wakes

    def perform(self, core, word):
        self.accept(core, word)
        return self.drain()

    def pending(self):
        return sum(len(queue) for queue in self.queues)

    # registers

    def read_register(self, offset):
        offset &= ~0x3
        if offset == ORIGIN:
            return self.origin_x | (self.origin_y << 16)
        if offset == STATUS:
            return self.status
        if offset == POOL_SHORT_BANKS:
            return self.pool_short_banks
        if offset == ILLEGAL_OPS:
            return self.illegal_ops
        if offset == NONOWNER_RELEASES:
            return self.nonowner_releases
        if offset == REGION_MISSES:
            return self.region_misses
        if offset == PARAMS:
            return self.slice_queue_depth
        return None

    def write_register(self, offset, data, strobe=0xF):
        """Returns False for an address outside the map."""
        offset &= ~0x3
        if offset == ORIGIN:
            value = self.origin_x | (self.origin_y << 16)
            for byte in range(4):
                if bit(strobe, byte):
                    value &= ~(0xFF << (8 * byte))
                    value |= data & (0xFF << (8 * byte))
            self.origin_x = value & 0x7FF
            self.origin_y = (value >> 16) & 0x7FF
        elif offset == STATUS:
            self.status &= ~(data & 0x3)
            if data & STATUS_POOL_SHORT:
                self.pool_short_banks = 0
        elif offset == ILLEGAL_OPS:
            self.illegal_ops = 0
        elif offset == NONOWNER_RELEASES:
            self.nonowner_releases = 0
        elif offset == REGION_MISSES:
            self.region_misses = 0
        elif offset not in (POOL_SHORT_BANKS, PARAMS):
            return False
        return True


def request_word(op, quad_x, quad_y, mask, warp, tag):
    return Request(op, quad_y, quad_x, mask, warp, tag).word()
