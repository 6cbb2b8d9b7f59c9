# Shamal-PCC reference model

import numpy as np

NUM_LANES = 8
TAPS = 32
BLOCK = 64
NUM_ENGINES = NUM_LANES // 4
MAX_DELAY = 440
GUARD = 64
FRACTION_BITS = 22
DELAY_MASK = (1 << 31) - 1

ID_VALUE = 0x5043_0801
ID_VERSIONS = {1: 0x5043_0801, 2: 0x5043_0802}

ADDR_ID = 0x0000
ADDR_CTRL = 0x0004
ADDR_STATUS = 0x0008
ADDR_DELAY = 0x000C
ADDR_DELAY_RATE = 0x0010
ADDR_MU = 0x0014
ADDR_EPS = 0x0018
ADDR_POWER_FLOOR = 0x001C
ADDR_IRQ_STATUS = 0x0020
ADDR_IRQ_ENABLE = 0x0024
ADDR_LATE_COUNT = 0x0028
ADDR_SAT_COUNT = 0x002C
ADDR_ACTIVE_PAGE = 0x0030
ADDR_SAMPLE_COUNT = 0x0034
ADDR_COMP_POWER = 0x0038
ADDR_CLEAN_POWER = 0x003C
ADDR_COEF = 0x8000
ADDR_COEF_END = 0x9FFC

IRQ_LATE = 1
IRQ_SAT = 2
IRQ_CLAMP = 4


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def clamp(value, low, high):
    return max(low, min(high, value))


def unpack_sample(word):
    return signed(word, 12), signed(word >> 16, 12)


def pack_sample(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def pack_coef(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_coef(word):
    return signed(word, 16), signed(word >> 16, 16)


def coef_word_index(lane, coef_set, page, tap):
    return (lane << 8) | (coef_set << 6) | (page << 5) | tap


def delay_value(samples):
    return int(round(samples * (1 << FRACTION_BITS))) & DELAY_MASK


def farrow(p0, p1, p2, p3, f):
    # Evaluate one component exactly as the interpolator does
    k1 = p2 - p0
    k2 = 2 * p0 - 5 * p1 + 4 * p2 - p3
    k3 = -p0 + 3 * p1 - 3 * p2 + p3
    u2 = k2 + ((k3 * f) >> 10)
    u1 = k1 + ((u2 * f) >> 10)
    u0 = (u1 * f + 1024) >> 11
    assert fits(k1, 14) and fits(k2, 16) and fits(k3, 15)
    assert fits(u2, 17) and fits(u1, 17)
    return p1 + u0


def leading_zeros31(value):
    return 31 - value.bit_length()


def step_size(power, mu, eps):
    # Form E, z and step for one engine and block
    energy = power + max(eps, 4096)
    assert 0 < energy < (1 << 31)
    zeros = leading_zeros31(energy)
    reciprocal = ((1 << 46) - 1) // (energy << zeros)
    assert reciprocal < (1 << 16)
    step = (mu * reciprocal) >> 16
    return energy, zeros, reciprocal, step


def coefficient_delta(step, gradient, zeros):
    delta = (step * gradient + (1 << (31 - zeros))) >> (32 - zeros)
    return clamp(delta, -65536, 65535)


class PccModel:
    """Sample-indexed model of the whole datapath.

    ref and comp are lists of 32-bit tdata words. events is a list of
    (k, address, data) register writes applied between sample k-1 and k.
    version is the ID register's version: 2 adds the block power registers. block_power lists
    (block, tag, composite sum, cleaned sum) for every block that ended.
    """

    def __init__(self, ref, comp, events=(), version=1):
        if version not in ID_VERSIONS:
            raise ValueError(f"no release with ID version {version}")
        self.version = version
        self.ref = [unpack_sample(word) for word in ref]
        self.comp = [unpack_sample(word) for word in comp]
        self.events = sorted(list(events), key=lambda event: event[0])
        self.reset()

    # Reset state

    def reset(self):
        self.ctrl = 0
        self.delay_pending = None
        self.rate = 0
        self.mu = 0
        self.eps = 0x1000
        self.power_floor = 0x1_0000
        self.irq_status = 0
        self.irq_enable = 0
        self.late_count = 0
        self.sat_count = 0
        self.sample_count = 0
        self.clamp_count = 0
        self.block_tag = 0
        self.comp_power = 0
        self.clean_power = 0
        self.held_clean_power = 0
        self.block_power = []
        self.comp_sum = 0
        self.clean_sum = 0
        self.past_end_reads = 0
        self.limit_before = -506

        self.delay_prev = 0
        self.limit_prev = -506
        self.delay_trace = []
        self.limit_trace = []
        self.clamp_trace = []

        self.bank_i = np.zeros((NUM_LANES, 256), dtype=np.int64)
        self.bank_q = np.zeros((NUM_LANES, 256), dtype=np.int64)
        self.active_page = [[0] * 4 for _ in range(NUM_LANES)]
        self.pending_swaps = {}

        self.block_adapt = []
        self.block_set = []
        self.block_mu = []
        self.block_eps = []
        self.block_floor = []

        self.gradient_i = np.zeros((NUM_ENGINES, TAPS), dtype=np.int64)
        self.gradient_q = np.zeros((NUM_ENGINES, TAPS), dtype=np.int64)
        self.quarter = {}
        self.update_log = []

        count = len(self.comp)
        self.xd_i = np.zeros(count, dtype=np.int64)
        self.xd_q = np.zeros(count, dtype=np.int64)
        self.estimate_i = [0] * count
        self.estimate_q = [0] * count
        self.clean_i = [0] * count
        self.clean_q = [0] * count

    # Register writes

    def write_register(self, address, data):
        data &= 0xFFFF_FFFF
        if address == ADDR_CTRL:
            self.ctrl = data & 0x7
        elif address == ADDR_DELAY:
            self.delay_pending = data & DELAY_MASK
        elif address == ADDR_DELAY_RATE:
            self.rate = signed(data, 16)
        elif address == ADDR_MU:
            self.mu = data & 0xFFFF
        elif address == ADDR_EPS:
            self.eps = data & 0xFF_FFFF
        elif address == ADDR_POWER_FLOOR:
            self.power_floor = data & DELAY_MASK
        elif address == ADDR_IRQ_STATUS:
            self.irq_status &= ~data & 0x7
        elif address == ADDR_IRQ_ENABLE:
            self.irq_enable = data & 0x7
        elif ADDR_COEF <= address <= ADDR_COEF_END and address % 4 == 0:
            index = (address - ADDR_COEF) >> 2
            lane = index >> 8
            word = index & 0xFF
            coef_i, coef_q = unpack_coef(data)
            self.bank_i[lane, word] = coef_i
            self.bank_q[lane, word] = coef_q
        elif address in (ADDR_ID, ADDR_STATUS, ADDR_LATE_COUNT, ADDR_SAT_COUNT,
                         ADDR_ACTIVE_PAGE, ADDR_SAMPLE_COUNT):
            pass
        elif self.version >= 2 and address in (ADDR_COMP_POWER, ADDR_CLEAN_POWER):
            pass
        else:
            raise ValueError(f"write to unmapped address 0x{address:04x}")

    def read_register(self, address):
        if address == ADDR_ID:
            return ID_VERSIONS[self.version]
        if address == ADDR_CTRL:
            return self.ctrl
        if address == ADDR_STATUS:
            return 0
        if address == ADDR_DELAY:
            return self.delay_prev
        if address == ADDR_DELAY_RATE:
            return self.rate & 0xFFFF
        if address == ADDR_MU:
            return self.mu
        if address == ADDR_EPS:
            return self.eps
        if address == ADDR_POWER_FLOOR:
            return self.power_floor
        if address == ADDR_IRQ_STATUS:
            return self.irq_status
        if address == ADDR_IRQ_ENABLE:
            return self.irq_enable
        if address == ADDR_LATE_COUNT:
            return self.late_count
        if address == ADDR_SAT_COUNT:
            return self.sat_count
        if address == ADDR_ACTIVE_PAGE:
            return self.active_page_word()
        if address == ADDR_SAMPLE_COUNT:
            return self.sample_count & 0xFFFF_FFFF
        if self.version >= 2 and address == ADDR_COMP_POWER:
            # The read also holds the cleaned sum and tag of the same block for CLEAN_POWER
            self.held_clean_power = (self.block_tag << 30) | self.clean_power
            return (self.block_tag << 30) | self.comp_power
        if self.version >= 2 and address == ADDR_CLEAN_POWER:
            return self.held_clean_power
        if ADDR_COEF <= address <= ADDR_COEF_END and address % 4 == 0:
            index = (address - ADDR_COEF) >> 2
            lane = index >> 8
            word = index & 0xFF
            return pack_coef(int(self.bank_i[lane, word]), int(self.bank_q[lane, word]))
        raise ValueError(f"read of unmapped address 0x{address:04x}")

    def active_page_word(self):
        word = 0
        for lane in range(NUM_LANES):
            for coef_set in range(4):
                word |= self.active_page[lane][coef_set] << (4 * lane + coef_set)
        return word

    def coef_words(self):
        words = []
        for lane in range(NUM_LANES):
            for address in range(256):
                words.append(pack_coef(int(self.bank_i[lane, address]), int(self.bank_q[lane, address])))
        return words

    # Reference window

    def reference(self, index):
        if index < 0:
            return 0, 0
        if index >= len(self.ref):
            self.past_end_reads += 1
            return 0, 0
        return self.ref[index]

    def xd(self, index):
        if index < 0:
            return 0, 0
        return int(self.xd_i[index]), int(self.xd_q[index])

    # Delay and interpolator

    def form_delay(self, n):
        self.limit_before = self.limit_prev
        imax = min(MAX_DELAY, n - 2 - self.limit_prev)
        if self.delay_pending is not None:
            candidate = self.delay_pending
            from_write = True
        else:
            candidate = self.delay_prev + self.rate
            from_write = False
        if candidate < 0:
            candidate = 0
        clamped = False
        if (candidate >> FRACTION_BITS) > imax:
            candidate = imax << FRACTION_BITS
            clamped = True
        if from_write:
            self.delay_pending = None
        integer = candidate >> FRACTION_BITS
        self.limit_prev = max(self.limit_prev, n - integer - 2 - GUARD)
        self.delay_prev = candidate
        self.delay_trace.append(candidate)
        self.limit_trace.append(self.limit_prev)
        self.clamp_trace.append(clamped)
        if clamped:
            self.irq_status |= IRQ_CLAMP
            self.clamp_count += 1
        return candidate

    def interpolate(self, n, delay):
        integer = delay >> FRACTION_BITS
        fraction = (delay >> (FRACTION_BITS - 10)) & 0x3FF
        base = n - integer
        assert base - 2 >= self.limit_before, "window entry already overwritten"
        p0 = self.reference(base + 1)
        p1 = self.reference(base)
        p2 = self.reference(base - 1)
        p3 = self.reference(base - 2)
        xd_i = farrow(p0[0], p1[0], p2[0], p3[0], fraction)
        xd_q = farrow(p0[1], p1[1], p2[1], p3[1], fraction)
        assert fits(xd_i, 13) and fits(xd_q, 13)
        return xd_i, xd_q

    # Block start

    def start_block(self, block):
        for lane, coef_set in self.pending_swaps.pop(block, []):
            self.active_page[lane][coef_set] ^= 1
        self.block_adapt.append(self.ctrl & 1)
        self.block_set.append((self.ctrl >> 1) & 3)
        self.block_mu.append(self.mu)
        self.block_eps.append(self.eps)
        self.block_floor.append(self.power_floor)

    def quarter_sum(self, quarter):
        if quarter < 0:
            return 0
        return self.quarter.get(quarter, 0)

    def lane_power(self, lane, block):
        return self.quarter_sum(2 * block - lane) + self.quarter_sum(2 * block + 1 - lane)

    # Coefficient update

    def update(self, block):
        for engine in range(NUM_ENGINES):
            lane = 4 * engine + block % 4
            power = self.lane_power(lane, block)
            record = {"block": block, "lane": lane, "power": power, "written": False}
            self.update_log.append(record)
            if not self.block_adapt[block]:
                continue
            if self.block_set[block] != self.block_set[block + 1]:
                continue
            if power < self.block_floor[block]:
                continue
            energy, zeros, reciprocal, step = step_size(power, self.block_mu[block], self.block_eps[block])
            coef_set = self.block_set[block + 1]
            active = self.active_page[lane][coef_set]
            read_base = (coef_set << 6) | (active << 5)
            write_base = (coef_set << 6) | ((active ^ 1) << 5)
            for tap in range(TAPS):
                gradient_i = int(self.gradient_i[engine, tap])
                gradient_q = int(self.gradient_q[engine, tap])
                delta_i = coefficient_delta(step, gradient_i, zeros)
                delta_q = coefficient_delta(step, gradient_q, zeros)
                coef_i = int(self.bank_i[lane, read_base + tap])
                coef_q = int(self.bank_q[lane, read_base + tap])
                self.bank_i[lane, write_base + tap] = clamp(coef_i + delta_i, -32768, 32767)
                self.bank_q[lane, write_base + tap] = clamp(coef_q + delta_q, -32768, 32767)
            self.pending_swaps.setdefault(block + 2, []).append((lane, coef_set))
            record.update(written=True, set=coef_set, energy=energy, zeros=zeros,
                          reciprocal=reciprocal, step=step)

    # Sample

    def regressors(self, newest, count):
        first = newest - count + 1
        values_i = np.zeros(count, dtype=np.int64)
        values_q = np.zeros(count, dtype=np.int64)
        start = max(first, 0)
        if newest >= 0:
            values_i[start - first:] = self.xd_i[start:newest + 1]
            values_q[start - first:] = self.xd_q[start:newest + 1]
        return values_i[::-1], values_q[::-1]

    def take(self, n):
        block = n // BLOCK
        if n % BLOCK == 0:
            self.start_block(block)
        coef_set = self.block_set[block]

        delay = self.form_delay(n)
        xd_i, xd_q = self.interpolate(n, delay)
        self.xd_i[n] = xd_i
        self.xd_q[n] = xd_q

        # Sum the eight lanes
        history_i, history_q = self.regressors(n, NUM_LANES * TAPS)
        total_i = 0
        total_q = 0
        for lane in range(NUM_LANES):
            page = self.active_page[lane][coef_set]
            base = (coef_set << 6) | (page << 5)
            coef_i = self.bank_i[lane, base:base + TAPS]
            coef_q = self.bank_q[lane, base:base + TAPS]
            h_i = history_i[lane * TAPS:(lane + 1) * TAPS]
            h_q = history_q[lane * TAPS:(lane + 1) * TAPS]
            lane_i = int(np.dot(h_i, coef_i) - np.dot(h_q, coef_q))
            lane_q = int(np.dot(h_i, coef_q) + np.dot(h_q, coef_i))
            assert fits(lane_i, 36) and fits(lane_q, 36)
            total_i += lane_i
            total_q += lane_q
        assert fits(total_i, 39) and fits(total_q, 39)
        self.estimate_i[n] = total_i
        self.estimate_q[n] = total_q

        # Cancel, round and saturate
        comp_i, comp_q = self.comp[n]
        raw_i = (comp_i * (1 << 14) - total_i + (1 << 13)) >> 14
        raw_q = (comp_q * (1 << 14) - total_q + (1 << 13)) >> 14
        error_i = clamp(raw_i, -2048, 2047)
        error_q = clamp(raw_q, -2048, 2047)
        if error_i != raw_i or error_q != raw_q:
            self.irq_status |= IRQ_SAT
            self.sat_count = min(self.sat_count + 1, 0xFFFF)
        self.clean_i[n] = error_i
        self.clean_q[n] = error_q
        self.sample_count += 1

        # Sum the block's composite and cleaned power
        comp_square = comp_i * comp_i + comp_q * comp_q
        clean_square = error_i * error_i + error_q * error_q
        if n % BLOCK == 0:
            self.comp_sum = comp_square
            self.clean_sum = clean_square
        else:
            self.comp_sum += comp_square
            self.clean_sum += clean_square
        if n % BLOCK == BLOCK - 1:
            assert self.comp_sum < (1 << 30) and self.clean_sum < (1 << 30)
            self.block_tag = 1 if self.block_tag == 3 else self.block_tag + 1
            self.comp_power = self.comp_sum
            self.clean_power = self.clean_sum
            self.block_power.append((block, self.block_tag, self.comp_power, self.clean_power))

        # Update from the finished gradient of the previous block
        if n % BLOCK == 0 and block > 0:
            self.update(block - 1)
            self.gradient_i[:] = 0
            self.gradient_q[:] = 0

        # Accumulate quarter power
        quarter = n // 32
        self.quarter[quarter] = self.quarter.get(quarter, 0) + xd_i * xd_i + xd_q * xd_q

        # Accumulate gradients
        for engine in range(NUM_ENGINES):
            lane = 4 * engine + block % 4
            seg_i = history_i[lane * TAPS:(lane + 1) * TAPS]
            seg_q = history_q[lane * TAPS:(lane + 1) * TAPS]
            self.gradient_i[engine] += error_i * seg_i + error_q * seg_q
            self.gradient_q[engine] += error_q * seg_i - error_i * seg_q
            assert np.all(np.abs(self.gradient_i[engine]) < (1 << 31))
            assert np.all(np.abs(self.gradient_q[engine]) < (1 << 31))

    def run(self):
        events = list(self.events)
        position = 0
        for n in range(len(self.comp)):
            while position < len(events) and events[position][0] <= n:
                _, address, data = events[position]
                self.write_register(address, data)
                position += 1
            self.take(n)
        while position < len(events):
            _, address, data = events[position]
            self.write_register(address, data)
            position += 1
        return self

    # Results

    def clean_words(self):
        return [pack_sample(i, q) for i, q in zip(self.clean_i, self.clean_q)]

    def residual_power(self, first, last):
        return sum(self.clean_i[n] ** 2 + self.clean_q[n] ** 2 for n in range(first, last))

    def composite_power(self, first, last):
        return sum(self.comp[n][0] ** 2 + self.comp[n][1] ** 2 for n in range(first, last))
