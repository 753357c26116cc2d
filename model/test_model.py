import pathlib
import random
import unittest

import dtu_model as model
from dtu_model import Lane, Tone

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# independent field arithmetic, shift and add

def multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
    return product


def power_of_two(exponent):
    value = 1
    for _ in range(exponent):
        value = multiply(value, 2)
    return value


def evaluate(codeword, point):
    value = 0
    for byte in codeword:
        value = multiply(value, point) ^ byte
    return value


def failing_roots(codeword, parity):
    return [i for i in range(parity) if evaluate(codeword, power_of_two(i))]


# independent descrambler

def descramble(bits, state):
    recovered = []
    for bit in bits:
        recovered.append(bit ^ (state >> 17 & 1) ^ (state >> 22 & 1))
        state = (state << 1 | bit) & 0x7FFFFF
    return recovered


def resynchronizes(data, scrambled, state):
    return descramble(scrambled, state)[23:] == data[23:]


def scramble_bits(bits, state):
    scrambler = model.Scrambler(state)
    return [scrambler.bit(bit) for bit in bits]


# fill sequence, from the hand-worked file and from the data scrambler on a zero input

def hand_sequence(test):
    lines = (CASES / "fill_sequence.txt").read_text().splitlines()
    test.assertTrue(lines[0].startswith("//"), "fill_sequence.txt: no comment line")
    for number, line in enumerate(lines[1:], 2):
        test.assertRegex(line, r"^[01]+$", "fill_sequence.txt line %d" % number)
    bits = [int(bit) for bit in "".join(lines[1:])]
    test.assertEqual(len(bits), 64, "fill_sequence.txt: bit count")
    return bits


def zero_input_sequence(count):
    scrambler = model.Scrambler(0x7FFFFF)
    return [scrambler.bit(0) for _ in range(count)]


def readback(sequence, steps):
    return sum((sequence[12 * steps - 23 + j] if 12 * steps - 23 + j >= 0 else 1) << j for j in range(23))


def pattern(sequence, tone):
    return sum(sequence[12 * tone + n] << n for n in range(12))


# lane set-up

def entry(index, load):
    return index << 4 | load


def running_lane(parity=2, length=32, dtu_size=1, revision=model.BASE):
    lane = Lane(revision)
    lane.write(model.CODE, parity | length << 8 | dtu_size << 16)
    lane.write(model.CTRL, 1)
    return lane


def load_table(lane, entries, tone_count, frame_size):
    padded = list(entries) + [0] * (-len(entries) % 4)
    for word in range(len(padded) // 2):
        lane.write_window(word, padded[2 * word] | padded[2 * word + 1] << 16)
    lane.write(model.SHADOW, tone_count | frame_size << 16)


def swap_in(lane, entries, frame_size):
    load_table(lane, entries, len(entries), frame_size)
    lane.write(model.SWAP, model.ARM | (lane.symbol + 1) % 65536)


def advance(lane, count):
    for _ in range(count):
        lane.strobe()


def bit_string(stream, start, count):
    text = "".join(format(byte, "08b")[::-1] for byte in stream[start:])
    return text[:count]


class FieldTest(unittest.TestCase):
    def test_multiply_matches_shift_and_add(self):
        for a in range(256):
            for b in range(256):
                self.assertEqual(model.gf_mul(a, b), multiply(a, b))

    def test_generator_by_hand(self):
        # (x + 1)(x + 2) = x^2 + 3x + 2
        self.assertEqual(model.generator(2), [1, 3, 2])
        self.assertEqual(model.EXP[8], 0x1D)


class ReedSolomonTest(unittest.TestCase):
    def test_codewords_vanish_at_roots(self):
        generator = random.Random(1)
        for parity in range(2, 17):
            for length in (32, 33, 100, 254, 255):
                data = [generator.randrange(256) for _ in range(length - parity)]
                codeword = model.rs_codeword(data, parity)
                self.assertEqual(len(codeword), length)
                self.assertEqual(codeword[:length - parity], data)
                self.assertEqual(failing_roots(codeword, parity), [], (parity, length))

    def test_root_check_catches_bad_codeword(self):
        data = [random.Random(2).randrange(256) for _ in range(190)]
        codeword = model.rs_codeword(data, 10)
        flipped = list(codeword)
        flipped[57] ^= 0x08
        self.assertEqual(failing_roots(flipped, 10), list(range(10)))
        self.assertNotEqual(evaluate(codeword, power_of_two(10)), 0)

    def test_zero_data_gives_zero_parity(self):
        self.assertEqual(model.rs_parity([0] * 30, 16), [0] * 16)


class ScramblerTest(unittest.TestCase):
    def test_byte_order_by_hand(self):
        scrambler = model.Scrambler()
        # bit 0 comes back 18 bits later (byte 2 bit 2) and 23 bits later (byte 2 bit 7)
        self.assertEqual([scrambler.byte(value) for value in (0x01, 0x00, 0x00)], [0x01, 0x00, 0x84])

    def test_descrambler_recovers_after_23_bits(self):
        generator = random.Random(3)
        for _ in range(200):
            data = [generator.randrange(2) for _ in range(300)]
            scrambled = scramble_bits(data, generator.randrange(1 << 23))
            self.assertTrue(resynchronizes(data, scrambled, generator.randrange(1 << 23)))

    def test_resynchronization_check_catches_flipped_bit(self):
        generator = random.Random(4)
        data = [generator.randrange(2) for _ in range(300)]
        scrambled = scramble_bits(data, 0)
        scrambled[100] ^= 1
        self.assertFalse(resynchronizes(data, scrambled, 0))
        recovered = descramble(scrambled, 0)
        errors = [k for k in range(300) if recovered[k] != data[k]]
        self.assertEqual(errors, [100, 118, 123])


class FillSequenceTest(unittest.TestCase):
    def test_sequence_against_hand_file(self):
        self.assertEqual(model.fill_sequence(64), hand_sequence(self))

    def test_scrambler_steps_and_state_against_hand_file(self):
        hand = hand_sequence(self)
        scrambler = model.FillScrambler()
        produced = []
        for steps in range(6):
            self.assertEqual(scrambler.state, readback(hand, steps), "state after %d steps" % steps)
            produced += [scrambler.bits() >> n & 1 for n in range(12)]
            scrambler.step()
        self.assertEqual(produced[:64], hand)

    def test_specification_values_against_hand_file(self):
        # FILL before tone k is sent, and tone k's fill pattern, as the specification lists them
        hand = hand_sequence(self)
        self.assertEqual([readback(hand, k) for k in range(6)],
                         [0x7FFFFF, 0x0007FF, 0x3E0000, 0x0003E0, 0x1FF800, 0x3E01FF])
        self.assertEqual([pattern(hand, k) for k in range(5)], [0x000, 0x7C0, 0x000, 0x3FF, 0x7C0])

    def test_long_run_against_data_scrambler(self):
        steps = 4000
        expected = zero_input_sequence(12 * steps + 12)
        self.assertEqual(model.fill_sequence(len(expected)), expected)
        scrambler = model.FillScrambler()
        for k in range(steps):
            self.assertEqual(scrambler.state, readback(expected, k), k)
            self.assertEqual(scrambler.bits(), pattern(expected, k), k)
            scrambler.step()


class FillTest(unittest.TestCase):
    # frames of 4 bytes under six tones of load 12: tones take 12, 12, 8, 0, 0 and 0 bits
    TAKEN = [12, 12, 8, 0, 0, 0]

    def run_lane(self, revision, symbols):
        lane = running_lane(revision=revision)
        lane.send_dtus(range(90))
        swap_in(lane, [entry(k, 12) for k in range(6)], 4)
        tones = []
        readings = []
        for _ in range(symbols):
            lane.strobe()
            tones += lane.send_symbol()
            readings.append(lane.read(model.FILL))
        return lane, tones, readings

    def test_fill_bits_follow_tones_sent(self):
        base, plain, base_readings = self.run_lane(model.BASE, 4)
        b1, filled, b1_readings = self.run_lane(model.B1, 4)
        sequence = zero_input_sequence(12 * len(filled))
        self.assertEqual(len(filled), 24)
        for k, (zero_tone, fill_tone) in enumerate(zip(plain, filled)):
            mask = model.fill_mask(self.TAKEN[k % 6], 12)
            self.assertEqual(zero_tone.bits & mask, 0, k)
            self.assertEqual(fill_tone.bits & ~mask, zero_tone.bits, k)
            self.assertEqual(fill_tone.bits & mask, pattern(sequence, k) & mask, k)
            self.assertEqual(fill_tone._replace(bits=0), zero_tone._replace(bits=0))
        expected = [readback(sequence, 6 * (symbol + 1)) for symbol in range(4)]
        self.assertEqual(base_readings, expected)
        self.assertEqual(b1_readings, expected)
        self.assertEqual(base.status, b1.status)

    def test_first_tones_by_hand(self):
        lane = running_lane(revision=model.B1)
        lane.send_dtus(range(30))
        swap_in(lane, [entry(k, 12) for k in range(6)], 1)
        self.assertEqual(lane.read(model.FILL), 0x7FFFFF)
        lane.strobe()
        tones = lane.send_symbol()
        self.assertEqual([tone.bits for tone in tones], [lane.stream[0], 0x7C0, 0x000, 0x3FF, 0x7C0, 0x1F0])

    def test_dropped_tones_do_not_step(self):
        for revision, last_bits in ((model.B1, 0x3FF), (model.BASE, 0x000)):
            lane = running_lane(revision=revision)
            lane.send_dtus(range(30))
            swap_in(lane, [entry(k, 12) for k in range(3)], 2)
            lane.strobe()
            lane.next_tone()
            lane.strobe()
            self.assertTrue(lane.status & model.OVERRUN)
            tones = lane.send_symbol()
            self.assertEqual([tone.bits for tone in tones],
                             [lane.stream[2] | (lane.stream[3] & 0xF) << 8, lane.stream[3] >> 4, last_bits])
            self.assertEqual(lane.read(model.FILL), 0x1FF800)

    def test_stop_and_reset_return_to_start(self):
        lane, tones, readings = self.run_lane(model.B1, 1)
        self.assertNotEqual(readings[0], 0x7FFFFF)
        lane.write(model.CTRL, 0)
        self.assertEqual(lane.read(model.FILL), 0x7FFFFF)
        lane.write(model.CTRL, 1)
        self.assertEqual(lane.read(model.FILL), 0x7FFFFF)
        lane.send_dtus(range(30))
        lane.strobe()
        self.assertEqual([tone.bits >> 8 for tone in lane.send_symbol()[2:5]], [0x0, 0x3, 0x7])
        lane.reset()
        self.assertEqual(lane.read(model.FILL), 0x7FFFFF)

    def test_fill_register_ignores_writes(self):
        lane = Lane(model.B1)
        lane.write(model.FILL, 0)
        self.assertEqual(lane.read(model.FILL), 0x7FFFFF)


class SwapLateTest(unittest.TestCase):
    def test_target_zero_before_first_strobe(self):
        for revision, flag in ((model.B1, model.SWAP_LATE), (model.BASE, 0)):
            lane = Lane(revision)
            lane.write(model.SWAP, model.ARM | 0)
            self.assertEqual(lane.read(model.STATUS) & model.SWAP_LATE, flag, revision)

    def test_on_time_late_and_unarmed(self):
        cases = [(0, model.ARM | 1, 0), (0, model.ARM | 32767, 0), (0, model.ARM | 32768, model.SWAP_LATE),
                 (5, model.ARM | 5, model.SWAP_LATE), (5, model.ARM | 4, model.SWAP_LATE), (5, 5, 0),
                 (65535, model.ARM | 0, 0), (65535, model.ARM | 32766, 0), (65535, model.ARM | 32767, model.SWAP_LATE)]
        for symbol, command, flag in cases:
            lane = running_lane(revision=model.B1)
            advance(lane, symbol)
            lane.write(model.SWAP, command)
            self.assertEqual(lane.read(model.STATUS) & model.SWAP_LATE, flag, (symbol, hex(command)))

    def test_cleared_by_writing_one(self):
        lane = Lane(model.B1)
        lane.write(model.SWAP, model.ARM | 0)
        lane.strobe()
        self.assertEqual(lane.read(model.STATUS) & 0x1FF, model.SWAP_LATE | model.SWAP_ERR)
        lane.write(model.STATUS, 0xFF)
        self.assertEqual(lane.read(model.STATUS) & 0x1FF, model.SWAP_LATE)
        lane.write(model.STATUS, model.SWAP_LATE)
        self.assertEqual(lane.read(model.STATUS) & 0x1FF, 0)

    def test_stays_through_swap_and_clears_on_core_reset(self):
        lane = running_lane(revision=model.B1)
        load_table(lane, [entry(k, 8) for k in range(4)], 4, 4)
        lane.write(model.SWAP, model.ARM | 0)
        lane.write(model.SWAP, model.ARM | 2)
        lane.strobe()
        self.assertEqual(lane.select, 0)
        lane.strobe()
        self.assertEqual(lane.read(model.STATUS) & 0x1FF, model.SWAP_LATE | model.SWAP_DONE)
        lane.reset()
        self.assertEqual(lane.read(model.STATUS), 0)


class BufferTest(unittest.TestCase):
    def test_byte_lanes_by_hand(self):
        self.assertEqual(model.dfb_location(0), (0, 0))
        self.assertEqual(model.dfb_location(5), (1, 1))
        self.assertEqual(model.dfb_location(2047), (511, 3))
        self.assertEqual(model.dfb_location(2049), (0, 1))
        words = model.dfb_image([0x11, 0x22, 0x33, 0x44, 0x55])
        self.assertEqual(words[:2], [0x44332211, 0x00000055])


class PackingTest(unittest.TestCase):
    def test_small_frame_with_partial_and_leftover_tones(self):
        # 0xA5 is 1,0,1,0,0,1,0,1 from bit 0
        entries = [entry(7, 3), entry(9, 4), entry(2, 5), entry(4, 2)]
        tones, short = model.pack_symbol(entries, [0xA5])
        self.assertFalse(short)
        self.assertEqual([(tone.index, tone.load, tone.bits) for tone in tones],
                         [(7, 3, 0x5), (9, 4, 0x4), (2, 5, 0x1), (4, 2, 0x0)])
        self.assertEqual([tone.first for tone in tones], [True, False, False, False])

    def test_tone_across_bytes(self):
        tones, short = model.pack_symbol([entry(1, 12), entry(2, 12)], [0x3C, 0x81])
        self.assertEqual([tone.bits for tone in tones], [0x13C, 0x008])

    def test_load_zero_and_thirteen(self):
        entries = [entry(3, 0), entry(5, 13), entry(6, 15), entry(0x7FF, 1) | 0x8000]
        tones, short = model.pack_symbol(entries, [0xFF, 0xFF, 0xFF, 0xFF])
        self.assertEqual([(tone.index, tone.load, tone.bits) for tone in tones],
                         [(3, 0, 0), (5, 12, 0xFFF), (6, 12, 0xFFF), (0x7FF, 1, 1)])
        self.assertEqual([tone.load_error for tone in tones], [False, True, True, False])
        self.assertTrue(short)
        self.assertEqual(model.tone_word(tones[1]), 0x05CFFF)

    def test_one_bit_short_of_a_tone(self):
        # 8F = 9 - 1 and 8F = 19 - 11
        tones, short = model.pack_symbol([entry(1, 9)], [0xC3])
        self.assertEqual((tones[0].bits, short), (0x0C3, False))
        tones, short = model.pack_symbol([entry(1, 12), entry(2, 7)], [0xC3])
        self.assertEqual([tone.bits for tone in tones], [0x0C3, 0x000])

    def test_leftover_bits_against_bit_string(self):
        generator = random.Random(5)
        for leftover in range(1, 12):
            for _ in range(20):
                frame = [generator.randrange(256) for _ in range(generator.randrange(1, 40))]
                loads = []
                while sum(loads) < 8 * len(frame) + leftover:
                    loads.append(generator.randrange(13))
                loads[-1] -= sum(loads) - 8 * len(frame) - leftover
                tones, short = model.pack_symbol([entry(k, load) for k, load in enumerate(loads)], frame)
                self.assertFalse(short)
                text = bit_string(frame, 0, 8 * len(frame)) + "0" * leftover
                for tone in tones:
                    expected = int(text[:tone.load][::-1] or "0", 2)
                    self.assertEqual(tone.bits, expected)
                    text = text[tone.load:]


class FrameTest(unittest.TestCase):
    def symbols(self, lane, count):
        result = []
        for _ in range(count):
            lane.strobe()
            result.append(lane.send_symbol())
        return result

    def test_next_frame_starts_after_leftover_tones(self):
        for leftover in range(1, 12):
            lane = running_lane()
            lane.send_dtus(range(30, 90))
            loads = [12] * 10 + [leftover]
            frame_size = (sum(loads) - leftover) // 8
            swap_in(lane, [entry(k, load) for k, load in enumerate(loads)], frame_size)
            first, second = self.symbols(lane, 2)
            self.assertEqual(first[-1].bits, 0)
            text = bit_string(lane.stream, frame_size, 12)
            self.assertEqual(second[0].bits, int(text[::-1], 2), leftover)
            self.assertEqual(lane.status & model.FRAME_ERR, 0)

    def test_single_byte_frames_under_full_table(self):
        lane = running_lane()
        lane.send_dtus(range(60))
        swap_in(lane, [entry(k, 12) for k in range(2048)], 1)
        symbols = self.symbols(lane, 3)
        self.assertEqual([symbol[0].bits for symbol in symbols], lane.stream[:3])
        self.assertTrue(all(tone.bits == 0 for symbol in symbols for tone in symbol[1:]))

    def test_short_table_discards_rest_of_frame(self):
        lane = running_lane()
        lane.send_dtus(range(30))
        swap_in(lane, [entry(1, 4), entry(2, 4)], 3)
        first, second = self.symbols(lane, 2)
        self.assertEqual([tone.bits for tone in first], [lane.stream[0] & 0xF, lane.stream[0] >> 4])
        self.assertEqual(second[0].bits, lane.stream[3] & 0xF)
        self.assertTrue(lane.read(model.STATUS) & model.FRAME_ERR)

    def test_early_strobe_drops_unsent_tones(self):
        lane = running_lane()
        lane.send_dtus(range(30))
        swap_in(lane, [entry(1, 8), entry(2, 8), entry(3, 8)], 3)
        lane.strobe()
        self.assertEqual(lane.next_tone().bits, lane.stream[0])
        lane.strobe()
        self.assertTrue(lane.read(model.STATUS) & model.OVERRUN)
        self.assertEqual([tone.bits for tone in lane.send_symbol()], lane.stream[3:6])

    def test_load_error_set_when_sent(self):
        lane = running_lane()
        lane.send_dtus(range(30))
        swap_in(lane, [entry(1, 8), entry(2, 13)], 1)
        lane.strobe()
        lane.next_tone()
        self.assertEqual(lane.status & model.LOAD_ERR, 0)
        self.assertEqual(lane.next_tone().load, 12)
        self.assertTrue(lane.status & model.LOAD_ERR)

    def test_underrun_waits_without_skipping(self):
        lane = running_lane()
        swap_in(lane, [entry(1, 8), entry(2, 8)], 2)
        lane.strobe()
        self.assertIsNone(lane.next_tone())
        self.assertTrue(lane.status & model.UNDERRUN)
        lane.send_dtus([0x5A, 0x33])
        self.assertEqual([tone.bits for tone in lane.send_symbol()], lane.stream[:2])


class FramingTest(unittest.TestCase):
    def test_dtu_first_rule(self):
        lane = running_lane(parity=2, length=32, dtu_size=2)
        for position in range(120):
            lane.dtu_byte(position, position % 60 == 0)
        self.assertEqual(lane.status & model.DTU_ERR, 0)
        self.assertEqual(len(lane.stream), 128)

    def test_stray_first_does_not_restart_count(self):
        lane = running_lane(parity=2, length=32, dtu_size=1)
        for position in range(30):
            lane.dtu_byte(position, position in (0, 10))
        self.assertTrue(lane.status & model.DTU_ERR)
        lane.write(model.STATUS, model.DTU_ERR)
        lane.dtu_byte(30, True)
        self.assertEqual(lane.status & model.DTU_ERR, 0)

    def test_missing_first_sets_error(self):
        lane = running_lane()
        lane.dtu_byte(0, False)
        self.assertTrue(lane.status & model.DTU_ERR)

    def test_codewords_follow_without_gap(self):
        lane = running_lane(parity=4, length=40, dtu_size=1)
        lane.send_dtus(range(72))
        scrambler = model.Scrambler()
        scrambled = [scrambler.byte(value) for value in range(72)]
        expected = model.rs_codeword(scrambled[:36], 4) + model.rs_codeword(scrambled[36:], 4)
        self.assertEqual(lane.stream, expected)

    def test_invalid_code_keeps_lane_stopped(self):
        lane = running_lane(parity=17)
        self.assertTrue(lane.status & model.CFG_ERR)
        self.assertFalse(lane.dtu_byte(0, True))
        lane.write(model.CODE, 16 | 255 << 8 | 16 << 16)
        lane.write(model.CTRL, 1)
        self.assertFalse(lane.running)
        lane.write(model.CTRL, 0)
        lane.write(model.CTRL, 1)
        self.assertTrue(lane.running)


class SwapTest(unittest.TestCase):
    def lane_at(self, symbol):
        lane = running_lane()
        lane.send_dtus(range(300))
        advance(lane, symbol)
        load_table(lane, [entry(k, 8) for k in range(4)], 4, 4)
        return lane

    def swap_strobe(self, symbol, target, limit=40000):
        lane = self.lane_at(symbol)
        lane.write(model.SWAP, model.ARM | target)
        for _ in range(limit):
            lane.strobe()
            if lane.status & (model.SWAP_DONE | model.SWAP_ERR):
                return lane.symbol
        return None

    def test_on_time_and_late_at_wrap(self):
        self.assertEqual(self.swap_strobe(65535, 0), 0)
        self.assertEqual(self.swap_strobe(65535, 65535), 0)
        self.assertEqual(self.swap_strobe(65535, 65534), 0)
        self.assertEqual(self.swap_strobe(65530, 3), 3)
        self.assertEqual(self.swap_strobe(65530, 32761), 32761)
        self.assertEqual(self.swap_strobe(65530, 32762), 65531)
        self.assertEqual(self.swap_strobe(5, 65535), 6)

    def test_swap_changes_table_with_first_tone(self):
        lane = self.lane_at(65534)
        lane.write(model.SWAP, model.ARM | 65535)
        lane.strobe()
        self.assertEqual((lane.symbol, lane.read(model.STATUS) >> 16), (65535, 1))
        self.assertEqual(lane.read(model.ACTIVE), 4 | 4 << 16)
        self.assertEqual(lane.read(model.SHADOW), 0)
        self.assertEqual(lane.read(model.SWAP), 65535)
        self.assertEqual(lane.next_tone(), Tone(0, 8, lane.stream[0], True, False))

    def test_second_command_replaces_first(self):
        lane = self.lane_at(10)
        lane.write(model.SWAP, model.ARM | 12)
        lane.write(model.SWAP, model.ARM | 14)
        advance(lane, 3)
        self.assertEqual(lane.select, 0)
        lane.strobe()
        self.assertEqual(lane.select, 1)

    def test_cancel(self):
        lane = self.lane_at(10)
        lane.write(model.SWAP, model.ARM | 11)
        lane.write(model.SWAP, 11)
        lane.strobe()
        self.assertEqual((lane.select, lane.status), (0, 0))

    def test_refused_until_word_zero_written(self):
        lane = running_lane()
        lane.write_window(0, entry(0, 8))
        lane.write(model.SHADOW, 4 | 4 << 16)
        lane.write(model.SWAP, model.ARM | 1)
        lane.strobe()
        self.assertEqual((lane.select, lane.status), (0, model.SWAP_ERR))
        self.assertEqual(lane.read(model.SWAP), 1)
        lane.write_window(1, entry(2, 8))
        lane.write(model.SWAP, model.ARM | 2)
        lane.strobe()
        self.assertEqual(lane.select, 1)

    def test_refused_after_core_reset(self):
        lane = self.lane_at(0)
        lane.reset()
        lane.write(model.SHADOW, 4 | 4 << 16)
        lane.write(model.SWAP, model.ARM | 1)
        lane.strobe()
        self.assertEqual((lane.select, lane.status), (0, model.SWAP_ERR))

    def test_refused_for_bad_sizes(self):
        for shadow in (0, 4, 4 << 16, 2049 | 4 << 16, 4 | 2049 << 16):
            lane = self.lane_at(0)
            lane.write(model.SHADOW, shadow)
            lane.write(model.SWAP, model.ARM | 1)
            lane.strobe()
            self.assertEqual(lane.status, model.SWAP_ERR, hex(shadow))
        lane = self.lane_at(0)
        lane.write(model.SHADOW, 2048 | 2048 << 16)
        lane.write(model.SWAP, model.ARM | 1)
        lane.strobe()
        self.assertEqual(lane.status & (model.SWAP_DONE | model.SWAP_ERR), model.SWAP_DONE)

    def test_stopped_lane_counts_and_swaps(self):
        lane = Lane()
        load_table(lane, [entry(k, 8) for k in range(4)], 4, 4)
        lane.write(model.SWAP, model.ARM | 2)
        advance(lane, 2)
        self.assertEqual((lane.symbol, lane.select, lane.next_tone()), (2, 1, None))


class GoldenTest(unittest.TestCase):
    def read(self, name):
        lines = (CASES / name).read_text().splitlines()
        self.assertTrue(lines[0].startswith("// generated"))
        return [int(line, 16) for line in lines[1:]]

    def test_golden_tones_decode_to_input(self):
        parity, length, dtu_size, tone_count, frame_size, input_count, total = self.read("golden_config.hex")
        input_bytes = self.read("golden_input.hex")
        table = self.read("golden_table.hex")
        words = self.read("golden_tones.hex")
        self.assertEqual((len(input_bytes), len(table), len(words)), (input_count, 2048, total))

        stream = []
        for symbol in range(total // tone_count):
            text = ""
            for position in range(tone_count):
                word = words[symbol * tone_count + position]
                load = word >> 12 & 0xF
                self.assertEqual(word >> 16, table[position] >> 4 & 0x7FF)
                self.assertEqual(load, min(table[position] & 0xF, 12))
                self.assertEqual(word & 0xFFF, word & 0xFFF & ((1 << load) - 1))
                text += format(word & 0xFFF, "012b")[::-1][:load]
            self.assertEqual(text[8 * frame_size:].strip("0"), "")
            stream += [int(text[8 * k:8 * k + 8][::-1], 2) for k in range(frame_size)]

        data = []
        for start in range(0, len(stream), length):
            codeword = stream[start:start + length]
            self.assertEqual(failing_roots(codeword, parity), [])
            data += codeword[:length - parity]
        bits = [byte >> k & 1 for byte in data for k in range(8)]
        recovered = descramble(bits, 0)
        self.assertEqual([sum(recovered[8 * n + k] << k for k in range(8)) for n in range(len(data))], input_bytes)
        self.assertEqual(len(input_bytes), dtu_size * (length - parity))


if __name__ == "__main__":
    unittest.main()
