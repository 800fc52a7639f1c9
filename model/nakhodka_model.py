from dataclasses import dataclass, field
from functools import lru_cache

# turbo interleaver sizes up to 1024, "Multiplexing and channel coding" section 5.1.3.2.3, table 5.1.3-3
K_SIZES = tuple(range(40, 513, 8)) + tuple(range(528, 1025, 16))

# inter-column permutation of "Multiplexing and channel coding" table 5.1.4-1
COLUMN_PERMUTATION = (
    0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30,
    1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
)

SUBBLOCK_COLUMNS = 32
GOLD_OFFSET = 1600
LLR_LIMIT = 127
N_SUB_RANGE = (1, 16)
N_RE_RANGE = (24, 936)
MAX_N_CB = 3 * SUBBLOCK_COLUMNS * 33
HARQ_WORD_BITS = 9


def saturate(value, limit=LLR_LIMIT):
    return max(-limit, min(limit, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bit_reverse(value, width=5):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


@dataclass(frozen=True)
class Descriptor:
    harq: int = 0
    new_block: bool = False
    final_window: bool = False
    rv: int = 0
    qam16: bool = False
    n_sub: int = 1
    llr_shift: int = 0
    n_re: int = 936
    k: int = 1024
    c_init: int = 0

    @classmethod
    def from_words(cls, desc0, desc1, desc2):
        return cls(
            harq=desc0 & 1,
            new_block=bool((desc0 >> 1) & 1),
            final_window=bool((desc0 >> 2) & 1),
            rv=(desc0 >> 3) & 3,
            qam16=bool((desc0 >> 5) & 1),
            n_sub=(desc0 >> 6) & 0x1F,
            llr_shift=(desc0 >> 12) & 0xF,
            n_re=desc1 & 0x3FF,
            k=(desc1 >> 16) & 0x7FF,
            c_init=desc2 & 0x7FFFFFFF,
        )

    def words(self):
        desc0 = (
            (self.harq & 1)
            | (int(self.new_block) << 1)
            | (int(self.final_window) << 2)
            | ((self.rv & 3) << 3)
            | (int(self.qam16) << 5)
            | ((self.n_sub & 0x1F) << 6)
            | ((self.llr_shift & 0xF) << 12)
        )
        desc1 = (self.n_re & 0x3FF) | ((self.k & 0x7FF) << 16)
        desc2 = self.c_init & 0x7FFFFFFF
        return desc0, desc1, desc2

    @property
    def qm(self):
        return 4 if self.qam16 else 2

    @property
    def e(self):
        return self.qm * self.n_re


def refusal_cause(descriptor):
    if not N_SUB_RANGE[0] <= descriptor.n_sub <= N_SUB_RANGE[1]:
        return 3
    if not N_RE_RANGE[0] <= descriptor.n_re <= N_RE_RANGE[1]:
        return 4
    if descriptor.k not in K_SIZES:
        return 5
    return 0


@dataclass(frozen=True)
class Beat:
    re0: tuple = (0, 0)
    re1: tuple = (0, 0)
    gain: int = 0
    symbol: int = 0
    rb: int = 0
    subframe: int = 0
    re1_valid: bool = True
    last: bool = False

    def pack(self):
        value = self.re0[0] & 0xFFF
        value |= (self.re0[1] & 0xFFF) << 12
        value |= (self.re1[0] & 0xFFF) << 24
        value |= (self.re1[1] & 0xFFF) << 36
        value |= (self.gain & 0xFFF) << 48
        value |= (self.symbol & 0xF) << 60
        value |= (self.rb & 0x7) << 64
        value |= (self.subframe & 0x7) << 67
        value |= int(self.re1_valid) << 70
        value |= int(self.last) << 71
        return value

    @classmethod
    def unpack(cls, value):
        return cls(
            re0=(to_signed(value, 12), to_signed(value >> 12, 12)),
            re1=(to_signed(value >> 24, 12), to_signed(value >> 36, 12)),
            gain=(value >> 48) & 0xFFF,
            symbol=(value >> 60) & 0xF,
            rb=(value >> 64) & 0x7,
            subframe=(value >> 67) & 0x7,
            re1_valid=bool((value >> 70) & 1),
            last=bool((value >> 71) & 1),
        )


# gold sequence, "Physical channels and modulation" section 7.2
# state bit i holds x(n + i)

def _x1_step(state):
    feedback = (state ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def _x2_step(state):
    feedback = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def _advance(step, state, count):
    for _ in range(count):
        state = step(state)
    return state


# x1 starts at 1 and x2 is linear in c_init, so both are advanced by N_c here
X1_ADVANCED = _advance(_x1_step, 1, GOLD_OFFSET)
X2_ADVANCE_COLUMNS = tuple(_advance(_x2_step, 1 << bit, GOLD_OFFSET) for bit in range(31))


def x2_advanced(c_init):
    state = 0
    for bit in range(31):
        if (c_init >> bit) & 1:
            state ^= X2_ADVANCE_COLUMNS[bit]
    return state


def gold_sequence(c_init, length):
    x1 = X1_ADVANCED
    x2 = x2_advanced(c_init)
    bits = []
    for _ in range(length):
        bits.append((x1 ^ x2) & 1)
        x1 = _x1_step(x1)
        x2 = _x2_step(x2)
    return bits


# demapping, shift and saturation

def scale_llr(value, shift):
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    return saturate(value)


def demap(i_sum, q_sum, gain, qam16, shift):
    values = [i_sum, q_sum]
    if qam16:
        threshold = (81 * gain) >> 7
        values += [threshold - abs(i_sum), threshold - abs(q_sum)]
    return [scale_llr(value, shift) for value in values]


class Geometry:
    """Circular buffer of one code block size.

    content[w] is (stream, step) for the bit d_step of stream 0, 1 or 2 held at
    position w, or None for a dummy position. position[stream][step] is the
    inverse.
    """

    def __init__(self, k):
        self.k = k
        self.d = k + 4
        self.rows = -(-self.d // SUBBLOCK_COLUMNS)
        self.k_pi = SUBBLOCK_COLUMNS * self.rows
        self.n_dummy = self.k_pi - self.d
        self.n_cb = 3 * self.k_pi

        # subblock interleaver and bit collection, "Multiplexing and channel coding" sections 5.1.4.1.1 and 5.1.4.1.2
        self.content = [None] * self.n_cb
        for index in range(self.k_pi):
            column, row = divmod(index, self.rows)
            plain = SUBBLOCK_COLUMNS * row + COLUMN_PERMUTATION[column]
            shifted = (COLUMN_PERMUTATION[column] + SUBBLOCK_COLUMNS * row + 1) % self.k_pi
            self.content[index] = self._entry(0, plain)
            self.content[self.k_pi + 2 * index] = self._entry(1, plain)
            self.content[self.k_pi + 2 * index + 1] = self._entry(2, shifted)

        self.position = [[None] * self.d for _ in range(3)]
        for position, entry in enumerate(self.content):
            if entry is not None:
                self.position[entry[0]][entry[1]] = position

    def _entry(self, stream, index):
        if index < self.n_dummy:
            return None
        return (stream, index - self.n_dummy)

    @staticmethod
    @lru_cache(maxsize=None)
    def of(k):
        return Geometry(k)

    def k0(self, rv):
        # R (2 ceil(N_cb / 8R) rv + 2) with N_cb = 96 R, "Multiplexing and channel coding" section 5.1.4.1.2
        return self.rows * (24 * rv + 2)

    def walk(self, rv, count):
        # bit selection with wrap, dummies skipped
        positions = []
        position = self.k0(rv)
        while len(positions) < count:
            if self.content[position] is not None:
                positions.append(position)
            position += 1
            if position == self.n_cb:
                position = 0
        return positions


# soft buffer bank mapping

def bank_of(geometry, position):
    if position < geometry.k_pi:
        column = position // geometry.rows
        return (position + 1 + 4 * (column >= 16)) % 8
    slot, stream_bit = divmod(position - geometry.k_pi, 2)
    column = slot // geometry.rows
    return 4 * stream_bit + (slot + 2 * (column >= 16)) % 4


def word_of(position, harq):
    return (harq << HARQ_WORD_BITS) | (position >> 3)


def readout_positions(geometry, beat):
    """Six reads of the readout beat carrying steps 2 beat and 2 beat + 1.

    Order: d0 of both steps, then d1 and d2 of slot (j, r), then d1 and d2 of
    slot (j + 16, r).
    """
    row, column = divmod(2 * beat + geometry.n_dummy, SUBBLOCK_COLUMNS)
    low = bit_reverse(column) * geometry.rows + row
    high = low + 16 * geometry.rows
    interlaced = geometry.k_pi
    return (
        low,
        high,
        interlaced + 2 * low,
        interlaced + 2 * low + 1,
        interlaced + 2 * high,
        interlaced + 2 * high + 1,
    )


def first_d2_position(geometry):
    row, column = divmod((geometry.n_dummy - 1) % geometry.k_pi, SUBBLOCK_COLUMNS)
    slot = bit_reverse(column) * geometry.rows + row
    return geometry.k_pi + 2 * slot + 1


def pack_steps(first, second):
    value = 0
    for index, llr in enumerate(first + second):
        value |= (llr & 0xFF) << (8 * index)
    return value


def direct_readout(values, geometry):
    beats = []
    count = geometry.d // 2
    for beat in range(count):
        steps = []
        for step in (2 * beat, 2 * beat + 1):
            steps.append(tuple(values[geometry.position[stream][step]] for stream in range(3)))
        beats.append((pack_steps(*steps), beat == count - 1))
    return beats


def to_banks(values, geometry, harq, banks=None):
    if banks is None:
        banks = [[0] * (2 << HARQ_WORD_BITS) for _ in range(8)]
    for position in range(geometry.n_cb):
        banks[bank_of(geometry, position)][word_of(position, harq)] = values[position]
    return banks


def bank_readout(banks, geometry, harq):
    def read(position):
        return banks[bank_of(geometry, position)][word_of(position, harq)]

    beats = []
    count = geometry.d // 2
    carry = read(first_d2_position(geometry))
    for beat in range(count):
        d0_low, d0_high, d1_low, d2_low, d1_high, d2_high = (
            read(position) for position in readout_positions(geometry, beat)
        )
        first = (d0_low, d1_low, carry)
        second = (d0_high, d1_high, d2_low)
        carry = d2_high
        beats.append((pack_steps(first, second), beat == count - 1))
    return beats


# traces returned by a run

@dataclass
class WindowTrace:
    descriptor: Descriptor
    first_beat: int
    last_beat: int
    llrs: list
    positions: list


@dataclass
class BlockTrace:
    harq: int
    k: int
    last_beat: int
    first_output: int
    outputs: int


@dataclass
class Result:
    decoder: list = field(default_factory=list)
    events: list = field(default_factory=list)
    windows: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    beats_used: int = 0


EVENT_LAST = 1
EVENT_INDEX = 2
EVENT_COUNT = 4


class Model:
    def __init__(self):
        self.reset()

    def reset(self):
        self.soft = [[0] * MAX_N_CB for _ in range(2)]
        self.block_k = [None, None]

    def run(self, descriptors, beats):
        result = Result()
        cursor = 0
        for descriptor in descriptors:
            if not isinstance(descriptor, Descriptor):
                descriptor = Descriptor.from_words(*descriptor)
            cursor = self._window(descriptor, beats, cursor, result)
        result.beats_used = cursor
        return result

    def _window(self, descriptor, beats, cursor, result):
        cause = refusal_cause(descriptor)
        if cause:
            raise ValueError(f"descriptor refused with cause {cause}: {descriptor}")
        geometry = Geometry.of(descriptor.k)
        harq = descriptor.harq
        soft = self.soft[harq]

        # block start
        if descriptor.new_block:
            soft[:] = [0] * MAX_N_CB
            self.block_k[harq] = descriptor.k
        elif self.block_k[harq] is None:
            self.block_k[harq] = descriptor.k
        elif self.block_k[harq] != descriptor.k:
            raise ValueError(f"k changes inside a block on process {harq}")

        n_re = descriptor.n_re
        i_sums = [0] * n_re
        q_sums = [0] * n_re
        gain_sums = {}
        llrs = []
        first_beat = cursor

        for subframe in range(descriptor.n_sub):
            final = subframe == descriptor.n_sub - 1
            count = 0
            previous_cell = None
            while count < n_re:
                if cursor >= len(beats):
                    raise ValueError("beats end inside a window")
                beat = beats[cursor]
                if not isinstance(beat, Beat):
                    beat = Beat.unpack(beat)

                # subframe delimiting and faults
                elements = [beat.re0]
                dropped = False
                if beat.re1_valid:
                    if count + 1 < n_re:
                        elements.append(beat.re1)
                    else:
                        dropped = True
                ends = count + len(elements) == n_re
                event = 0
                if beat.last != ends:
                    event |= EVENT_LAST
                if beat.subframe != subframe % 8:
                    event |= EVENT_INDEX
                if dropped:
                    event |= EVENT_COUNT
                result.events.append(event)

                # gain of the rb and symbol
                cell = (beat.symbol, beat.rb)
                if cell != previous_cell:
                    gain_sums[cell] = (gain_sums.get(cell, 0) + beat.gain) & 0xFFFF
                previous_cell = cell
                gain = beat.gain if descriptor.n_sub == 1 else gain_sums[cell]

                # combining and demapping
                for offset, (i_value, q_value) in enumerate(elements):
                    n = count + offset
                    i_sums[n] = to_signed(i_sums[n] + i_value, 16)
                    q_sums[n] = to_signed(q_sums[n] + q_value, 16)
                    if final:
                        llrs += demap(i_sums[n], q_sums[n], gain, descriptor.qam16, descriptor.llr_shift)

                count += len(elements)
                cursor += 1

        # descrambling
        scrambling = gold_sequence(descriptor.c_init, len(llrs))
        llrs = [-llr if bit else llr for llr, bit in zip(llrs, scrambling)]

        # bit selection and accumulation
        positions = geometry.walk(descriptor.rv, len(llrs))
        for llr, position in zip(llrs, positions):
            soft[position] = saturate(soft[position] + llr)
        result.windows.append(WindowTrace(descriptor, first_beat, cursor - 1, llrs, positions))

        # readout
        if descriptor.final_window:
            first_output = len(result.decoder)
            result.decoder += direct_readout(soft, geometry)
            result.blocks.append(
                BlockTrace(harq, descriptor.k, cursor - 1, first_output, geometry.d // 2)
            )
        return cursor
