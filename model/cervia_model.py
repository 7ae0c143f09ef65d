MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
MASK64 = (1 << 64) - 1

# slice counters, in register order from 0x010
BEATS, FAIL_BEATS, COALESCE_DROPS, EVENTS, TALLY_DROPS, ROW_DROPS, RECORDS, RECORD_DROPS = range(8)
COUNTER_NAMES = ["BEATS", "FAIL_BEATS", "COALESCE_DROPS", "EVENTS",
                 "TALLY_DROPS", "ROW_DROPS", "RECORDS", "RECORD_DROPS"]

# slice word addresses
SLICE_ID, CTRL, CMD, HOLD, STATUS = 0x000, 0x001, 0x002, 0x003, 0x004
REGION_MASK_LO, REGION_MASK_HI, REGION_MATCH_LO, REGION_MATCH_HI = 0x008, 0x009, 0x00A, 0x00B
COUNTER_BASE = 0x010
LANE_MAP_BASE, ADDR_MAP_BASE = 0x100, 0x140
TALLY_BASE, ROW_BASE, STATE_BASE = 0x800, 0xA00, 0x1000

# byte addresses of the top
TOP_ID, HSTATUS = 0x000, 0x004
SOLVER_CMD, SOLVER_STATUS, SPARE, BAND = 0x100, 0x104, 0x108, 0x10C
NOT_PLACED, NEXT_FREE, USED_BASE = 0x110, 0x114, 0x120
IRQ_ENABLE, IRQ_STATUS = 0x130, 0x134
TABLE_BASE = 0x1000

TOP_ID_VALUE = 0xC5A00001
SLICE_ID_VALUE = 0xC51C0000

ROW_PASS, COLUMN_PASS, TABLE_CLEAR = 1, 2, 4


def slice_base(channel):
    return 0x10000 * (channel + 1)


def slice_addr(channel, word):
    return slice_base(channel) + 4 * word


# random source, the same in the testbench

def xorshift(state):
    state ^= (state << 13) & MASK64
    state ^= state >> 7
    state ^= (state << 17) & MASK64
    return state


class Rng:
    def __init__(self, seed):
        self.state = seed & MASK64 or 1

    def next(self):
        self.state = xorshift(self.state)
        return self.state


def channel_seed(seed, channel):
    return (seed * 0x9E3779B97F4A7C15 + 0x632BE59BD9B4E019 * (channel + 1)) & MASK64 or 1


def fail_vector(rng, weights):
    w0, w1, w2 = weights
    r = rng.next()
    sel = r & 0xFF
    if sel < w0:
        return 0
    if sel < w1:
        return 1 << ((r >> 8) & 63)
    if sel < w2:
        codeword = (r >> 8) & 1
        a = (r >> 9) & 31
        b = (r >> 14) & 31
        if a == b:
            b = a ^ 1
        return (1 << (32 * codeword + a)) | (1 << (32 * codeword + b))
    return rng.next()


BURST, WORD = 0, 1


def generate(kind, cycles, seed, valid_prob, weights, base, xmask):
    """Beats of one channel, one (valid, tag, fail) a cycle."""
    rng = Rng(seed)
    beats = []
    address = 0
    burst_valid = False
    count = 0
    for cycle in range(cycles):
        if kind == BURST:
            position = cycle & 3
            if position == 0:
                burst_valid = (rng.next() & 0xFF) < valid_prob
                address = (base ^ (rng.next() & xmask)) & MASK40 & ~(3 << 27)
            valid = burst_valid
            tag = address | (position << 27)
        else:
            valid = (rng.next() & 0xFF) < valid_prob
            tag = (base ^ (rng.next() & xmask)) & MASK40
            tag = (tag & ~0xF) | (count & 0xF)
            count += 1
        fail = fail_vector(rng, weights)
        beats.append((valid, tag, fail))
    return beats


# codeword codes

def merge(a, b):
    if a == 0:
        return b
    if b == 0:
        return a
    if a == 0x40 or b == 0x40:
        return 0x40
    return a if a == b else 0x40


def code_of(bits):
    if not bits:
        return 0
    if len(bits) == 1:
        return 0x80 | bits[0]
    return 0x40


class Event:
    def __init__(self, channel, group, row, seq, burst, cycle):
        self.channel = channel
        self.group = group
        self.row = row
        self.seq = seq
        self.burst = burst
        self.cycle = cycle

    def key(self):
        return (self.row << 10) | self.group


class Slice:
    def __init__(self, channel):
        self.channel = channel
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.hold = 0
        self.region_mask = 0
        self.region_match = 0
        self.lane_map = list(range(64))
        self.addr_map = list(range(29))
        self.counters = [0] * 8
        self.state = None
        self.tally = None
        self.rows = None
        self.unswept = True
        self.uncleared = True
        self.sweeping = False
        self.clearing = False
        self.holding = None
        # set when traffic outside the rate contract may have dropped beats or
        # increments: the images then hold what every beat would give, an upper bound
        self.bounded = False
        self.events = []

    # status

    def busy(self):
        return self.sweeping or self.clearing or bool(self.hold)

    def status(self):
        # bit 4 is that of a drained pipeline, one past its last state, tally or row write
        value = int(self.busy())
        value |= int(self.sweeping) << 1
        value |= int(self.clearing) << 2
        value |= self.hold << 3
        value |= 1 << 4
        value |= int(self.unswept) << 5
        value |= int(self.uncleared) << 6
        return value

    def status_mask(self):
        """Bits known without timing; the sticky bits are checked against the counters."""
        return 0x7F

    # capture

    def address_of(self, tag):
        address = 0
        for k, source in enumerate(self.addr_map):
            if source < 40 and (tag >> source) & 1:
                address |= 1 << k
        return address

    def codes_of(self, fail, beat):
        bits = ([], [])
        for j, lane in enumerate(self.lane_map):
            if (fail >> lane) & 1:
                bits[j >> 5].append((beat << 5) | (j & 31))
        return code_of(bits[0]), code_of(bits[1])

    def applies(self, tag, fail):
        return bool(self.ctrl) and (tag & self.region_mask) == self.region_match and fail != 0

    def beat(self, tag, fail, burst=0, cycle=0):
        if not self.ctrl:
            return
        self.counters[BEATS] += 1
        if (tag & self.region_mask) != self.region_match or fail == 0:
            return
        self.counters[FAIL_BEATS] += 1
        if self.state is None:
            raise ValueError("slice %d: beat applied to an unswept state memory" % self.channel)
        address = self.address_of(tag)
        row = address & 0x3FFFF
        pair = (address >> 18) & 0x1FF
        beat = (address >> 27) & 3
        codes = self.codes_of(fail, beat)
        for codeword in (0, 1):
            group = (pair << 1) | codeword
            word = ((row & 0x7F) << 3) | ((group >> 3) & 7)
            shift = 8 * (group & 7)
            old = (self.state.get(word, 0) >> shift) & 0xFF
            new = merge(old, codes[codeword])
            if new != old:
                value = self.state.get(word, 0) & ~(0xFF << shift) | (new << shift)
                self.state[word] = value
            if old != 0x40 and new == 0x40:
                self.event(group, row & 0x7F, burst, cycle)

    def event(self, group, row, burst, cycle):
        if self.tally is None:
            raise ValueError("slice %d: event on uncleared tally and row memories" % self.channel)
        seq = self.counters[EVENTS] & 0xFFFF
        self.counters[EVENTS] = min(self.counters[EVENTS] + 1, MASK32)
        self.events.append(Event(self.channel, group, row, seq, burst, cycle))

        word = group >> 2
        shift = 16 * (group & 3)
        value = self.tally.get(word, 0)
        tally = min(((value >> shift) & 0xFFFF) + 1, 0xFFFF)
        self.tally[word] = value & ~(0xFFFF << shift) | (tally << shift)

        value = self.rows.get(row, 0)
        count = value & 0xFFFF
        first = (value >> 16) & 0x3FF
        first = group if count == 0 else min(first, group)
        count = min(count + 1, 0xFFFF)
        self.rows[row] = (value & ~0x3FFFFFF) | (first << 16) | count

    def counter_bounds(self):
        """(lowest, highest) of each counter; records may drop at any load."""
        c = self.counters
        bounds = []
        for i, value in enumerate(c):
            if i in (RECORDS, RECORD_DROPS):
                bounds.append((0, c[EVENTS]))
            elif self.bounded and i == COALESCE_DROPS:
                bounds.append((0, c[FAIL_BEATS]))
            elif self.bounded and i in (EVENTS, TALLY_DROPS, ROW_DROPS):
                bounds.append((0, c[EVENTS]))
            else:
                bounds.append((value, value))
        return bounds

    # commands

    def sweep(self):
        self.state = {}
        self.unswept = False

    def band_clear(self):
        self.tally = {}
        self.rows = {}
        self.uncleared = False

    def clear_counters(self):
        self.counters = [0] * 8
        self.bounded = False
        self.events = []

    # configuration port: each returns (ok, value)

    def memory_of(self, word):
        if STATE_BASE <= word < STATE_BASE + 0x800:
            return self.state, (word - STATE_BASE) >> 1
        if TALLY_BASE <= word < TALLY_BASE + 0x200:
            return self.tally, (word - TALLY_BASE) >> 1
        if ROW_BASE <= word < ROW_BASE + 0x100:
            return self.rows, (word - ROW_BASE) >> 1
        return None, None

    def is_memory(self, word):
        return (STATE_BASE <= word < STATE_BASE + 0x800 or TALLY_BASE <= word < TALLY_BASE + 0x200
                or ROW_BASE <= word < ROW_BASE + 0x100)

    def read(self, word):
        if word == SLICE_ID:
            return True, SLICE_ID_VALUE
        if word == CTRL:
            return True, self.ctrl
        if word == HOLD:
            return True, self.hold
        if word == STATUS:
            return True, self.status()
        if word == REGION_MASK_LO:
            return True, self.region_mask & MASK32
        if word == REGION_MASK_HI:
            return True, self.region_mask >> 32
        if word == REGION_MATCH_LO:
            return True, self.region_match & MASK32
        if word == REGION_MATCH_HI:
            return True, self.region_match >> 32
        if COUNTER_BASE <= word < COUNTER_BASE + 8:
            return True, self.counters[word - COUNTER_BASE]
        if LANE_MAP_BASE <= word < LANE_MAP_BASE + 64:
            return True, self.lane_map[word - LANE_MAP_BASE]
        if ADDR_MAP_BASE <= word < ADDR_MAP_BASE + 29:
            return True, self.addr_map[word - ADDR_MAP_BASE]
        if self.is_memory(word):
            if self.sweeping or self.clearing or self.ctrl:
                return False, 0
            memory, index = self.memory_of(word)
            if memory is None:
                return True, None
            return True, (memory.get(index, 0) >> (32 * (word & 1))) & MASK32
        return False, 0

    def read_mask(self, word):
        if word == SLICE_ID:
            return 0xFFFF0000
        if word in (CTRL, HOLD):
            return 1
        if word in (REGION_MASK_HI, REGION_MATCH_HI):
            return 0xFF
        if LANE_MAP_BASE <= word < ADDR_MAP_BASE + 29:
            return 0x3F
        if word == STATUS:
            return self.status_mask()
        return MASK32

    def write(self, word, data):
        blocked = self.busy() or bool(self.ctrl)
        if word == CTRL:
            if data & 1 and self.busy():
                return False
            self.ctrl = data & 1
            return True
        if word == CMD:
            if data & 3 == 3:
                return False
            if data & 3 and blocked:
                return False
            if data & 1:
                self.sweep()
                self.sweeping = True
            if data & 2:
                self.band_clear()
                self.clearing = True
            if data & 4:
                self.clear_counters()
            return True
        if word == HOLD:
            if data & 1 and (self.ctrl or self.sweeping or self.clearing):
                return False
            self.hold = data & 1
            return True
        if word in (REGION_MASK_LO, REGION_MASK_HI, REGION_MATCH_LO, REGION_MATCH_HI) \
                or LANE_MAP_BASE <= word < LANE_MAP_BASE + 64 or ADDR_MAP_BASE <= word < ADDR_MAP_BASE + 29:
            if blocked:
                return False
            if word == REGION_MASK_LO:
                self.region_mask = self.region_mask & ~MASK32 | data
            elif word == REGION_MASK_HI:
                self.region_mask = self.region_mask & MASK32 | (data & 0xFF) << 32
            elif word == REGION_MATCH_LO:
                self.region_match = self.region_match & ~MASK32 | data
            elif word == REGION_MATCH_HI:
                self.region_match = self.region_match & MASK32 | (data & 0xFF) << 32
            elif word < ADDR_MAP_BASE:
                self.lane_map[word - LANE_MAP_BASE] = data & 0x3F
            else:
                self.addr_map[word - ADDR_MAP_BASE] = data & 0x3F
            return True
        if self.is_memory(word):
            if blocked:
                return False
            if word & 1 == 0:
                self.holding = data
                return True
            memory, index = self.memory_of(word)
            if memory is not None and self.holding is not None:
                memory[index] = (data << 32) | self.holding
            return True
        return False

    def sweep_done(self):
        self.sweeping = False

    def band_clear_done(self):
        self.clearing = False

    # records

    def record_clusters(self, window):
        """Each event with the range of sequence numbers that it may carry.

        Events whose triggering beats lie within window cycles of each other
        (chained) may leave the memories in any order, so they share a range.
        """
        result = []
        events = self.events
        start = 0
        while start < len(events):
            end = start + 1
            while end < len(events) and events[end].burst == events[end - 1].burst \
                    and (window is None or events[end].cycle - events[end - 1].cycle < window):
                end += 1
            cluster = events[start:end]
            low, high = cluster[0].seq, cluster[-1].seq
            same_write = all(e.cycle == cluster[0].cycle and e.row == cluster[0].row
                             and e.group >> 3 == cluster[0].group >> 3 for e in cluster)
            if same_write and window is not None:
                # one state write numbers its events in ascending codeword order
                for n, event in enumerate(sorted(cluster, key=lambda e: e.group)):
                    result.append((low + n, low + n, event))
            else:
                for event in cluster:
                    result.append((low, high, event))
            start = end
        return result


# interrupt bits by release
IRQ_BITS = {"1.0": 0x3, "1.1": 0x3, "1.2": 0x7}


class Cervia:
    def __init__(self, release="1.1"):
        self.release = release
        self.irq_bits = IRQ_BITS[release]
        self.slices = [Slice(k) for k in range(4)]
        self.spare = 0
        self.band = 0
        self.irq_enable = 0
        self.reset_clk()

    def reset_clk(self):
        for s in self.slices:
            s.reset()
        self.spare = 0
        self.band = 0
        self.irq_enable = 0
        self.irq_status = 0
        self.table = None
        self.next_free = 0
        self.not_placed = 0
        self.used = [0] * 4
        self.done = False
        self.full = False
        self.slice_error = None
        self.uncleared = True
        self.row_over = 0
        self.column_over = 0

    # solver

    def table_clear(self):
        self.table = [0] * 256
        self.next_free = 0
        self.uncleared = False
        self.full = False
        self.finish()

    def finish(self):
        self.done = True
        self.irq_status |= 1

    def place(self, entry):
        while self.next_free < 256 and self.table[self.next_free] != 0:
            self.next_free += 1
        if self.next_free >= 256:
            self.mark_full()
            self.not_placed += 1
            return None
        index = self.next_free
        self.table[index] = entry
        self.next_free += 1
        if self.next_free == 256:
            self.mark_full()
        return index

    def mark_full(self):
        self.full = True
        self.irq_status |= 2

    def solve(self, kind):
        """One pass; returns the list of (index or None, entry) in the order found, or None if a slice stopped it."""
        if self.table is None:
            raise ValueError("solver pass on a table that was never cleared")
        self.not_placed = 0
        self.slice_error = None
        found = []
        counts = [0] * 4

        # a refused hold stops the pass before any slice is read
        for k, s in enumerate(self.slices):
            if s.ctrl or s.sweeping or s.clearing:
                self.slice_error = k
                self.irq_status |= 2
                self.end_pass(kind, counts)
                return None

        for k, s in enumerate(self.slices):
            if kind == ROW_PASS:
                for row in range(128):
                    count = s.rows.get(row, 0) & 0xFFFF
                    if count > (self.spare >> 8) & 0xFF:
                        entry = (1 << 31) | (k << 28) | (self.band << 16) | row
                        found.append((self.place(entry), entry))
                        counts[k] += 1
            else:
                for word in range(256):
                    value = s.tally.get(word, 0)
                    for i in range(4):
                        if (value >> (16 * i)) & 0xFFFF > self.spare & 0xFF:
                            entry = (1 << 31) | (1 << 30) | (k << 28) | (self.band << 16) | (4 * word + i)
                            found.append((self.place(entry), entry))
                            counts[k] += 1
        self.end_pass(kind, counts)
        return found

    def end_pass(self, kind, counts):
        for k in range(4):
            if kind == ROW_PASS:
                self.used[k] = self.used[k] & 0xFFFF0000 | min(counts[k], 0xFFFF)
            else:
                self.used[k] = self.used[k] & 0xFFFF | min(counts[k], 0xFFFF) << 16
        if kind == ROW_PASS:
            self.row_over = sum(1 << k for k in range(4) if counts[k] > self.spare & 0xFF)
            over = self.row_over
        else:
            self.column_over = sum(1 << k for k in range(4) if counts[k] > (self.spare >> 8) & 0xFF)
            over = self.column_over
        if over and self.slice_error is None and self.irq_bits & 4:
            self.irq_status |= 4
        self.finish()

    def solver_status(self):
        value = int(self.done) << 1
        value |= int(self.full) << 2
        if self.slice_error is not None:
            value |= 1 << 3
            value |= self.slice_error << 4
        value |= int(self.uncleared) << 6
        value |= self.row_over << 8
        value |= self.column_over << 12
        return value

    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    # AHB: each returns (ok, value, mask) or ok

    def ahb_read(self, addr):
        if addr & 3:
            return False, 0, 0
        if addr == TOP_ID:
            return True, TOP_ID_VALUE, MASK32
        if addr == HSTATUS:
            return True, 0, 1
        if addr == SOLVER_STATUS:
            return True, self.solver_status(), 0xFF7F
        if addr == SPARE:
            return True, self.spare, 0xFFFF
        if addr == BAND:
            return True, self.band, 0xFF
        if addr == NOT_PLACED:
            return True, self.not_placed, 0xFFFF
        if addr == NEXT_FREE:
            return True, self.next_free, 0x1FF
        if USED_BASE <= addr < USED_BASE + 16:
            return True, self.used[(addr - USED_BASE) >> 2], MASK32
        if addr == IRQ_ENABLE:
            return True, self.irq_enable, self.irq_bits
        if addr == IRQ_STATUS:
            return True, self.irq_status, self.irq_bits
        if TABLE_BASE <= addr < TABLE_BASE + 0x400:
            if self.table is None:
                return True, 0, 0
            return True, self.table[(addr - TABLE_BASE) >> 2], MASK32
        channel = (addr >> 16) - 1
        if 0 <= channel < 4:
            s = self.slices[channel]
            word = (addr & 0xFFFF) >> 2
            ok, value = s.read(word)
            if not ok:
                return False, 0, 0
            if value is None:
                return True, 0, 0
            return True, value, s.read_mask(word)
        return False, 0, 0

    def ahb_write(self, addr, data):
        if addr & 3:
            return False
        if addr == SOLVER_CMD:
            if data == TABLE_CLEAR:
                self.table_clear()
            elif data in (ROW_PASS, COLUMN_PASS):
                self.solve(data)
            else:
                raise ValueError("solver command %x" % data)
            return True
        if addr == SPARE:
            self.spare = data & 0xFFFF
            return True
        if addr == BAND:
            self.band = data & 0xFF
            return True
        if addr == IRQ_ENABLE:
            self.irq_enable = data & self.irq_bits
            return True
        if addr == IRQ_STATUS:
            self.irq_status &= ~data & self.irq_bits
            return True
        if TABLE_BASE <= addr < TABLE_BASE + 0x400:
            if self.table is None:
                self.table = [None] * 256
            self.table[(addr - TABLE_BASE) >> 2] = data
            return True
        channel = (addr >> 16) - 1
        if 0 <= channel < 4 and addr < 0x50000:
            return self.slices[channel].write((addr & 0xFFFF) >> 2, data)
        return False


def passfail(beats_by_channel):
    """Pass/fail outputs, one (valid, fail) for each capture cycle; they appear four edges later."""
    cycles = max(len(b) for b in beats_by_channel)
    result = []
    for t in range(cycles):
        valid = fail = False
        for beats in beats_by_channel:
            if t < len(beats) and beats[t][0]:
                valid = True
                fail = fail or beats[t][2] != 0
        result.append((valid, fail))
    return result
