import random
import unittest
from dataclasses import replace

from nakhodka_model import (
    COLUMN_PERMUTATION,
    EVENT_COUNT,
    EVENT_INDEX,
    EVENT_LAST,
    K_SIZES,
    Beat,
    Descriptor,
    Geometry,
    Model,
    bank_of,
    bank_readout,
    bit_reverse,
    demap,
    direct_readout,
    first_d2_position,
    gold_sequence,
    readout_positions,
    refusal_cause,
    scale_llr,
    to_banks,
    word_of,
)


def gold_by_recursion(c_init, length):
    total = 1600 + length + 31
    x1 = [1] + [0] * 30
    x2 = [(c_init >> bit) & 1 for bit in range(31)]
    for n in range(total - 31):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)]


def circular_buffer_by_matrix(k, streams):
    """Rate-matching buffer built the way the standard describes it, with None for <NULL>."""
    columns = 32
    rows = -(-(k + 4) // columns)
    k_pi = rows * columns
    n_dummy = k_pi - k - 4
    padded = [[None] * n_dummy + list(stream) for stream in streams]

    outputs = []
    for stream in (0, 1):
        matrix = [padded[stream][row * columns:(row + 1) * columns] for row in range(rows)]
        permuted = [[matrix[row][COLUMN_PERMUTATION[column]] for column in range(columns)] for row in range(rows)]
        outputs.append([permuted[row][column] for column in range(columns) for row in range(rows)])
    interleaved = []
    for index in range(k_pi):
        source = (COLUMN_PERMUTATION[index // rows] + columns * (index % rows) + 1) % k_pi
        interleaved.append(padded[2][source])
    outputs.append(interleaved)

    buffer = list(outputs[0])
    for index in range(k_pi):
        buffer += [outputs[1][index], outputs[2][index]]
    return buffer, rows


def grid_beats(values, subframe, gain, cells_per_beat=2, symbol=1, rb=0):
    beats = []
    for index in range(0, len(values), cells_per_beat):
        pair = values[index:index + cells_per_beat]
        beats.append(
            Beat(
                re0=pair[0],
                re1=pair[1] if len(pair) > 1 else (0, 0),
                gain=gain,
                symbol=symbol,
                rb=rb,
                subframe=subframe,
                re1_valid=len(pair) > 1,
                last=index + cells_per_beat >= len(values),
            )
        )
    return beats


def descramble_signs(c_init, count):
    return [-1 if bit else 1 for bit in gold_sequence(c_init, count)]


class InterleaverTables(unittest.TestCase):
    def test_sizes(self):
        self.assertEqual(len(K_SIZES), 92)
        self.assertEqual(K_SIZES[0], 40)
        self.assertEqual(K_SIZES[-1], 1024)
        self.assertIn(512, K_SIZES)
        self.assertIn(528, K_SIZES)
        self.assertNotIn(520, K_SIZES)

    def test_permutation_is_bit_reversal(self):
        for column in range(32):
            self.assertEqual(COLUMN_PERMUTATION[bit_reverse(column)], column)

    def test_k0_matches_general_formula(self):
        for k in K_SIZES:
            geometry = Geometry.of(k)
            rows = geometry.rows
            for rv in range(4):
                general = rows * (2 * -(-geometry.n_cb // (8 * rows)) * rv + 2)
                self.assertEqual(geometry.k0(rv), general)

    def test_buffer_matches_matrix_description(self):
        for k in (40, 48, 104, 256, 512, 528, 864, 1024):
            geometry = Geometry.of(k)
            streams = [[(stream, step) for step in range(k + 4)] for stream in range(3)]
            buffer, rows = circular_buffer_by_matrix(k, streams)
            self.assertEqual(rows, geometry.rows)
            self.assertEqual(buffer, geometry.content)


class BankMapping(unittest.TestCase):
    def test_lane_groups_use_distinct_banks(self):
        for lanes in (8, 4):
            for k in K_SIZES:
                geometry = Geometry.of(k)
                for start in range(0, geometry.n_cb, lanes):
                    group = range(start, start + lanes)
                    banks = {bank_of(geometry, position) for position in group}
                    self.assertEqual(len(banks), lanes, f"lanes {lanes} k {k} group at {start}")
                    words = {word_of(position, 1) for position in group}
                    self.assertEqual(len(words), 1)

    def test_readout_beats_use_distinct_banks(self):
        for k in K_SIZES:
            geometry = Geometry.of(k)
            for beat in range(geometry.d // 2):
                positions = readout_positions(geometry, beat)
                banks = {bank_of(geometry, position) for position in positions}
                self.assertEqual(len(banks), 6, f"k {k} beat {beat}")

    def test_readout_positions_hold_expected_steps(self):
        for k in K_SIZES:
            geometry = Geometry.of(k)
            content = geometry.content
            self.assertEqual(content[first_d2_position(geometry)], (2, 0))
            for beat in range(geometry.d // 2):
                step = 2 * beat
                positions = readout_positions(geometry, beat)
                expected = [(0, step), (0, step + 1), (1, step), (2, step + 1), (1, step + 1)]
                self.assertEqual([content[position] for position in positions[:5]], expected)
                carried = (2, step + 2) if step + 2 < geometry.d else None
                self.assertEqual(content[positions[5]], carried)

    def test_bank_readout_matches_direct(self):
        generator = random.Random(7)
        for k in K_SIZES:
            geometry = Geometry.of(k)
            harq = k % 2
            values = [generator.randint(-127, 127) for _ in range(geometry.n_cb)]
            banks = to_banks(values, geometry, harq)
            self.assertEqual(bank_readout(banks, geometry, harq), direct_readout(values, geometry))


class GoldSequence(unittest.TestCase):
    def test_against_recursion(self):
        for c_init in (0, 1, 0x1234567, 0x7FFFFFFF, (0x2A5C << 14) | (3 << 9) | 301):
            self.assertEqual(gold_sequence(c_init, 200), gold_by_recursion(c_init, 200))

    def test_long_run(self):
        self.assertEqual(gold_sequence(0x5EED, 3744), gold_by_recursion(0x5EED, 3744))


class Demapper(unittest.TestCase):
    def test_rounding_shift(self):
        cases = [
            (5, 0, 5),
            (5, 1, 3),
            (-5, 1, -2),
            (3, 2, 1),
            (-2, 2, 0),
            (-3, 2, -1),
            (6, 2, 2),
            (-6, 2, -1),
            (1000, 3, 125),
            (1004, 3, 126),
        ]
        for value, shift, expected in cases:
            self.assertEqual(scale_llr(value, shift), expected, (value, shift))

    def test_saturation(self):
        self.assertEqual(scale_llr(300, 0), 127)
        self.assertEqual(scale_llr(-300, 0), -127)
        self.assertEqual(scale_llr(-256, 1), -127)
        self.assertEqual(scale_llr(127, 0), 127)
        self.assertEqual(scale_llr(-127, 0), -127)
        self.assertEqual(scale_llr(1020, 3), 127)

    def test_qpsk(self):
        self.assertEqual(demap(-10, 20, 999, False, 0), [-10, 20])

    def test_qam16_threshold(self):
        self.assertEqual(demap(-10, 20, 200, True, 0), [-10, 20, 116, 106])
        self.assertEqual(demap(0, 0, 128, True, 0), [0, 0, 81, 81])
        self.assertEqual(demap(0, 0, 1, True, 0), [0, 0, 0, 0])
        self.assertEqual(demap(0, 0, 3, True, 0), [0, 0, 1, 1])
        self.assertEqual(demap(-40, 300, 400, True, 2), [-10, 75, 53, -12])


class Formats(unittest.TestCase):
    def test_descriptor_words(self):
        descriptor = Descriptor(1, True, False, 3, True, 16, 9, 936, 1024, 0x7FFFFFFF)
        words = descriptor.words()
        self.assertEqual(words, (0x943B, 0x040003A8, 0x7FFFFFFF))
        self.assertEqual(Descriptor.from_words(*words), descriptor)
        noisy = (words[0] | 0xFFFF0800, words[1] | 0xF800FC00, words[2] | 0x80000000)
        self.assertEqual(Descriptor.from_words(*noisy), descriptor)

    def test_refusal_causes(self):
        self.assertEqual(refusal_cause(Descriptor()), 0)
        self.assertEqual(refusal_cause(Descriptor(n_sub=0)), 3)
        self.assertEqual(refusal_cause(Descriptor(n_sub=17, n_re=10)), 3)
        self.assertEqual(refusal_cause(Descriptor(n_re=23)), 4)
        self.assertEqual(refusal_cause(Descriptor(n_re=937)), 4)
        self.assertEqual(refusal_cause(Descriptor(k=520)), 5)
        self.assertEqual(refusal_cause(Descriptor(n_re=24, k=40)), 0)

    def test_beat_round_trip(self):
        beat = Beat((-2048, 2047), (-1, 5), 4095, 13, 5, 7, False, True)
        value = beat.pack()
        self.assertEqual(value >> 70, 2)
        self.assertEqual(Beat.unpack(value), beat)


class Pipeline(unittest.TestCase):
    def test_faults_and_subframe_delimiting(self):
        descriptor = Descriptor(new_block=True, final_window=True, n_sub=2, n_re=25, k=40, c_init=0)
        values = [(n, -n) for n in range(26)]
        first = grid_beats(values, 0, 100)
        second = grid_beats(values[:25], 1, 100)
        first[3] = replace(first[3], last=True)
        second[0] = replace(second[0], subframe=3)
        result = Model().run([descriptor], first + second)

        self.assertEqual(len(first), 13)
        self.assertEqual(result.beats_used, 26)
        expected_events = [0] * 26
        expected_events[3] = EVENT_LAST
        expected_events[12] = EVENT_COUNT
        expected_events[13] = EVENT_INDEX
        self.assertEqual(result.events, expected_events)

        # second subframe of the window gives RE n the sum 2n
        signs = descramble_signs(0, 50)
        llrs = []
        for n in range(25):
            llrs += [scale_llr(2 * n, 0), scale_llr(-2 * n, 0)]
        self.assertEqual(result.windows[0].llrs, [sign * llr for sign, llr in zip(signs, llrs)])

    def test_gain_sum_and_own_gain(self):
        values = [(0, 0)] * 24
        combined = Descriptor(new_block=True, qam16=True, n_sub=2, n_re=24, k=40)
        beats = grid_beats(values, 0, 100) + grid_beats(values, 1, 50)
        result = Model().run([combined], beats)
        signs = descramble_signs(0, 96)
        expected = [0, 0, 94, 94] * 24
        self.assertEqual(result.windows[0].llrs, [sign * llr for sign, llr in zip(signs, expected)])

        single = Descriptor(new_block=True, qam16=True, n_sub=1, n_re=24, k=40)
        beats = grid_beats(values, 0, 100)
        beats = [replace(beat, gain=128 if index else 100) for index, beat in enumerate(beats)]
        result = Model().run([single], beats)
        expected = [0, 0, 63, 63] * 2 + [0, 0, 81, 81] * 22
        signs = descramble_signs(0, 96)
        self.assertEqual(result.windows[0].llrs, [sign * llr for sign, llr in zip(signs, expected)])

    def test_gain_taken_once_per_rb_and_symbol(self):
        values = [(0, 0)] * 24
        beats = []
        for subframe in range(2):
            for index, beat in enumerate(grid_beats(values, subframe, 0, symbol=2)):
                if index < 6:
                    fields = {"rb": 1, "gain": 100 if index == 0 else 999}
                else:
                    fields = {"rb": 2, "gain": 56}
                beats.append(replace(beat, **fields))
        descriptor = Descriptor(new_block=True, qam16=True, n_sub=2, n_re=24, k=40)
        result = Model().run([descriptor], beats)
        signs = descramble_signs(0, 96)
        expected = [0, 0, 126, 126] * 12 + [0, 0, 70, 70] * 12
        self.assertEqual(result.windows[0].llrs, [sign * llr for sign, llr in zip(signs, expected)])

    def test_soft_buffer_saturates_and_restarts(self):
        values = [(100, 100)] * 24
        first = Descriptor(new_block=True, n_re=24, k=40, c_init=5)
        again = Descriptor(final_window=True, n_re=24, k=40, c_init=5)
        model = Model()
        result = model.run([first, again], grid_beats(values, 0, 0) * 2)
        positions = result.windows[0].positions
        signs = descramble_signs(5, 48)
        geometry = Geometry.of(40)
        for sign, position in zip(signs, positions):
            self.assertEqual(model.soft[0][position], 127 * sign)
        self.assertEqual(len(result.decoder), 22)
        self.assertTrue(result.decoder[-1][1])
        self.assertFalse(any(last for _, last in result.decoder[:-1]))

        fresh = Descriptor(new_block=True, final_window=True, n_re=24, k=40, c_init=5)
        result = model.run([fresh], grid_beats(values, 0, 0))
        for sign, position in zip(signs, positions):
            self.assertEqual(model.soft[0][position], 100 * sign)
        untouched = set(range(geometry.n_cb)) - set(positions)
        self.assertTrue(all(model.soft[0][position] == 0 for position in untouched))

    def test_window_longer_than_buffer(self):
        geometry = Geometry.of(40)
        positions = geometry.walk(1, 4 * 936)
        order = geometry.walk(1, geometry.n_cb - 3 * geometry.n_dummy)
        self.assertEqual(len(set(order)), len(order))
        self.assertEqual(positions, [order[index % len(order)] for index in range(len(positions))])
        self.assertEqual(positions[0], geometry.k0(1) + (geometry.content[geometry.k0(1)] is None))

    def test_noiseless_block_recovers_signs(self):
        generator = random.Random(11)
        for k, qam16, rv_list in ((40, True, (0,)), (104, False, (0, 2)), (1024, True, (1, 3)), (1024, False, (0,))):
            streams = [[generator.getrandbits(1) for _ in range(k + 4)] for _ in range(3)]
            labels = [[(stream, step) for step in range(k + 4)] for stream in range(3)]
            buffer, _ = circular_buffer_by_matrix(k, labels)
            n_re = 120
            descriptors = []
            beats = []
            covered = set()
            for index, rv in enumerate(rv_list):
                descriptor = Descriptor(
                    new_block=index == 0,
                    final_window=index == len(rv_list) - 1,
                    rv=rv,
                    qam16=qam16,
                    n_re=n_re,
                    k=k,
                    c_init=generator.getrandbits(31),
                )
                selected = []
                position = Geometry.of(k).k0(rv)
                while len(selected) < descriptor.e:
                    if buffer[position] is not None:
                        stream, step = buffer[position]
                        selected.append(streams[stream][step])
                        covered.add(position)
                    position = (position + 1) % len(buffer)
                scrambling = gold_sequence(descriptor.c_init, descriptor.e)
                bits = [bit ^ chip for bit, chip in zip(selected, scrambling)]
                values = []
                for n in range(n_re):
                    chunk = bits[descriptor.qm * n:descriptor.qm * (n + 1)]
                    if qam16:
                        values.append(((1 - 2 * chunk[0]) * (1 + 2 * chunk[2]) * 100, (1 - 2 * chunk[1]) * (1 + 2 * chunk[3]) * 100))
                    else:
                        values.append(((1 - 2 * chunk[0]) * 100, (1 - 2 * chunk[1]) * 100))
                descriptors.append(descriptor)
                beats += grid_beats(values, 0, 316)
            result = Model().run(descriptors, beats)

            steps = []
            for data, _ in result.decoder:
                for index in range(6):
                    value = (data >> (8 * index)) & 0xFF
                    steps.append(value - 256 if value > 127 else value)
            for position, entry in enumerate(buffer):
                if entry is None:
                    continue
                stream, step = entry
                soft = steps[3 * step + stream]
                if position in covered:
                    self.assertEqual(soft > 0, streams[stream][step] == 0, (k, stream, step))
                else:
                    self.assertEqual(soft, 0)


if __name__ == "__main__":
    unittest.main()
