# ============================================================================
# test_model.py : unit tests of the reference model
# ============================================================================

import cmath
import math
import os
import random
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dme_model as dme  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
CASE_NAMES = ("workload", "delay_ends", "segments", "loop", "valid_gaps", "short",
              "upper_clamp", "antiphase", "arm_epoch", "arm_clear")
SKY_RATIO = round(73.04 * (1 << 24))


def to_fixed(samples):
    return int(round(samples * (1 << 36))) & dme.MASK48


def circular_distance(a, b):
    difference = (a - b) % 1.0
    return min(difference, 1.0 - difference)


def configured_model(coefficients, seg_len=128, n_int=16, loop=False, trace=True,
                     shifts=0x06000604):
    """Model with bank 1 loaded, swapped in while idle, and armed.

    coefficients maps bank segment to one (F0, F1, F2, F3) for every antenna.
    """
    model = dme.Model(trace=trace)
    model.write(dme.ADDR_SHIFTS, shifts)
    model.write(dme.ADDR_SEG_LEN, seg_len)
    model.write(dme.ADDR_N_INT, n_int)
    model.write(dme.ADDR_SKY_RATIO, SKY_RATIO)
    model.write(dme.ADDR_CTRL, dme.CTRL_COEF_BANK)
    for segment, values in coefficients.items():
        for antenna in range(4):
            for index, value in enumerate(values):
                entry = (segment << 4) | (antenna << 2) | index
                model.write(dme.ADDR_COEF + 8 * entry, value & dme.MASK32)
                model.write(dme.ADDR_COEF + 8 * entry + 4, value >> 32)
    model.write(dme.ADDR_CTRL, dme.CTRL_COEF_BANK | dme.CTRL_SWAP_REQ)
    model.write(dme.ADDR_CTRL, dme.CTRL_ARM | (dme.CTRL_LOOP_EN if loop else 0))
    return model


def noise_word(rng):
    return ((rng.randint(-60, 60) & 0xFF) << 8) | (rng.randint(-60, 60) & 0xFF)


# ============================================================================
# Data path
# ============================================================================


class FarrowTest(unittest.TestCase):

    def test_zero_fraction_gives_four_times_a0(self):
        rng = random.Random(1)
        for order in (3, 2):
            for _ in range(500):
                taps = [rng.randint(-128, 127) for _ in range(4)]
                y = dme.farrow(taps[0], taps[1], taps[2], taps[3], 0, order)
                self.assertLessEqual(abs(y - 4 * taps[1]), 1, (order, taps, y))
        self.assertEqual(dme.farrow(-7, 100, 55, 3, 0), 400)

    def test_slow_sine_is_interpolated(self):
        period = 64.0
        samples = [round(100 * math.sin(2 * math.pi * k / period)) for k in range(200)]
        # Input rounding, the Horner truncations and the 683/1024 gain allow
        # about 5 units at the peak of a 400-unit output.
        for order in (3, 2):
            errors = []
            for m in range(10, 190, 7):
                for t in range(0, 1024, 31):
                    y = dme.farrow(samples[m + 1], samples[m], samples[m - 1], samples[m - 2],
                                   t, order)
                    expected = 400 * math.sin(2 * math.pi * (m - t / 1024.0) / period)
                    errors.append(y - expected)
            worst = max(abs(error) for error in errors)
            rms = math.sqrt(sum(error * error for error in errors) / len(errors))
            self.assertLess(worst, 5.0, "order %d peak error %.2f" % (order, worst))
            self.assertLess(rms, 1.5, "order %d rms error %.2f" % (order, rms))


class RotatorTest(unittest.TestCase):

    def test_quarter_table_against_sine(self):
        for i in range(256):
            exact = 511 * math.sin(2 * math.pi * (i + 0.5) / 1024)
            self.assertEqual(dme.QUARTER_TABLE[i], math.floor(exact + 0.5), i)
            self.assertLessEqual(abs(dme.QUARTER_TABLE[i] - exact), 0.5)

    def test_quadrants_against_sine_and_cosine(self):
        for p in range(1024):
            angle = 2 * math.pi * (p + 0.5) / 1024
            s, c = dme.sine_cosine(p)
            self.assertLessEqual(abs(s - 511 * math.sin(angle)), 0.5 + 1e-9, p)
            self.assertLessEqual(abs(c - 511 * math.cos(angle)), 0.5 + 1e-9, p)

    def test_rotation_of_a_constant(self):
        for y in (complex(400, 0), complex(0, -300), complex(-250, 180)):
            for turns in (0.0, 0.125, 0.25, 0.375, 0.5, 0.7, 0.93):
                phi = int(turns * (1 << 48))
                r_i, r_q = dme.rotate(int(y.real), int(y.imag), phi)
                expected = y * cmath.exp(-2j * math.pi * turns) * 511 / 1024
                self.assertLess(abs(complex(r_i, r_q) - expected), 1.5, (y, turns))


class CombinerTest(unittest.TestCase):

    def test_unity_weights_sum(self):
        self.assertEqual(dme.combine([0x4000] * 4, [100, 200, -50, 3]), 253)

    def test_rounding_and_saturation(self):
        self.assertEqual(dme.combine([0x2000, 0, 0, 0], [1, 0, 0, 0]), 1)
        self.assertEqual(dme.combine([0x2000, 0, 0, 0], [-1, 0, 0, 0]), 0)
        self.assertEqual(dme.combine([0x2000, 0, 0, 0], [-3, 0, 0, 0]), -1)
        self.assertEqual(dme.combine([0x4000] * 4, [20000] * 4), 32767)
        self.assertEqual(dme.combine([0x4000] * 4, [-20000] * 4), -32768)

    def test_requantize(self):
        self.assertEqual(dme.requantize(100, 4), 6)
        self.assertEqual(dme.requantize(-100, 4), -7)
        self.assertEqual(dme.requantize(500, 4), 7)
        self.assertEqual(dme.requantize(-500, 4), -8)


# ============================================================================
# Delay and phase model
# ============================================================================


class DelayModelTest(unittest.TestCase):

    def test_forward_differences_match_cubic(self):
        rng = random.Random(2)
        for _ in range(20):
            coefficients = [rng.randint(-(1 << 47), (1 << 47) - 1) for _ in range(4)]
            f0, f1, f2 = (value & dme.MASK48 for value in coefficients[:3])
            f3 = coefficients[3] & dme.MASK48
            for kk in range(300):
                direct = (coefficients[0] + kk * coefficients[1]
                          + kk * (kk - 1) // 2 * coefficients[2]
                          + kk * (kk - 1) * (kk - 2) // 6 * coefficients[3])
                self.assertEqual(f0, direct & dme.MASK48, kk)
                f0, f1, f2 = dme.forward_step(f0, f1, f2, f3)

    def test_clamp(self):
        self.assertEqual(dme.split_delay(-1), (0, 0, True))
        self.assertEqual(dme.split_delay(-(5 << 36)), (0, 0, True))
        self.assertEqual(dme.split_delay(2048 << 36), (2047, 1023, True))
        self.assertEqual(dme.split_delay((2048 << 36) - 1), (2047, 1023, False))
        self.assertEqual(dme.split_delay(0), (0, 0, False))
        self.assertEqual(dme.split_delay(to_fixed(5.5)), (5, 512, False))

    def test_delay_correction_can_clamp(self):
        f0 = to_fixed(2047.9)
        self.assertEqual(dme.split_delay(dme.segment_delay(f0, 0))[2], False)
        self.assertEqual(dme.split_delay(dme.segment_delay(f0, 1 << 23))[2], True)
        self.assertEqual(dme.split_delay(dme.segment_delay(to_fixed(0.2), -(1 << 23)))[2], True)

    def test_phase_offset_against_float(self):
        rng = random.Random(3)
        for _ in range(200):
            ratio = rng.randint(50 << 24, 100 << 24)
            tau = rng.uniform(-10.0, 2050.0)
            dcorr = rng.randint(-(1 << 31), (1 << 31) - 1)
            pcorr = rng.randint(-(1 << 31), (1 << 31) - 1)
            offset = dme.phase_offset(ratio, to_fixed(tau), dcorr, pcorr)
            delay = int(round(tau * (1 << 36))) / 2.0 ** 36 + dcorr / 2.0 ** 24
            expected = math.fmod(ratio / 2.0 ** 24 * delay + pcorr / 2.0 ** 24, 1.0) % 1.0
            self.assertLess(circular_distance(offset / 2.0 ** 48, expected), 1e-9,
                            (ratio, tau, dcorr, pcorr))

    def test_phase_rate_against_float(self):
        rng = random.Random(4)
        for _ in range(200):
            ratio = rng.randint(50 << 24, 100 << 24)
            step = rng.uniform(-0.02, 0.02)
            rate = dme.phase_rate(ratio, to_fixed(step))
            expected = (ratio / 2.0 ** 24 * round(step * 2 ** 36) / 2.0 ** 36 / 4) % 1.0
            self.assertLess(circular_distance(rate / 2.0 ** 48, expected), 1e-12)


# ============================================================================
# Tracking loop
# ============================================================================


class LoopTest(unittest.TestCase):

    def test_first_update_from_hand_computed_dump(self):
        # e_phi = 300, e_tau = 1200 - 500 = 700, KP 4, KI 8
        dump = (1000, -200, 5000, 300, 400, 100)
        self.assertEqual(dme.loop_update(0, 0, dump, 4, 8), (1, 19, -2, -45))

        # P_I < 0 turns e_phi to 300, e_tau = 3 - 9000 = -8997
        dump = (1, -2, -5, -300, -8000, 1000)
        self.assertEqual(dme.loop_update(0, 0, dump, 4, 8), (1, 19, 36, 599))

        # Shifts round towards minus infinity: e_phi = -300
        dump = (0, 0, 7, -300, 0, 0)
        self.assertEqual(dme.loop_update(10, 0, dump, 4, 8), (8, -11, 0, 0))

    def test_accumulators_wrap_at_32_bits(self):
        dump = (0, 0, 0, (1 << 23) - 1, 0, 0)
        acc_phi, _, _, _ = dme.loop_update((1 << 31) - 1, 0, dump, 0, 0)
        self.assertEqual(acc_phi, -(1 << 31) + (1 << 23) - 2)


# ============================================================================
# Whole-model runs
# ============================================================================


class SequencerTest(unittest.TestCase):

    def constant_delays(self, count, delay=3.25, step=0.001):
        return {segment: (to_fixed(delay + 128 * step * segment), to_fixed(step), 0, 0)
                for segment in range(count)}

    def run_zero_input(self, model, slots, epoch):
        for slot in range(slots):
            model.step([0] * 4, [1] * 4, 1 if slot == epoch else 0)

    def test_delay_and_phase_follow_the_segments(self):
        seg_len = 128
        coefficients = {0: (to_fixed(20.3), to_fixed(0.01), to_fixed(1e-4), to_fixed(-1e-7)),
                        1: (to_fixed(22.0), to_fixed(-0.02), 0, to_fixed(3e-8)),
                        2: (to_fixed(19.5), 0, 0, 0)}
        model = configured_model(coefficients, seg_len=seg_len)
        epoch = 5
        self.run_zero_input(model, epoch + 8 * seg_len + 20, epoch)

        ratio = SKY_RATIO / 2.0 ** 24
        for segment in (0, 1):
            f0, f1, f2, f3 = (dme.signed(value, 48) for value in coefficients[segment])
            first = epoch + 4 * seg_len * segment
            for kk in (0, 1, 57, seg_len - 1):
                record = model.trace[first + 4 * kk + 2][3][0]
                direct = f0 + kk * f1 + kk * (kk - 1) // 2 * f2 + kk * (kk - 1) * (kk - 2) // 6 * f3
                self.assertEqual(record[0], direct, (segment, kk))

            phases = [model.trace[first + k][3][0][4] / 2.0 ** 48 for k in range(4 * seg_len)]
            self.assertLess(circular_distance(phases[0], (ratio * f0 / 2.0 ** 36) % 1.0), 1e-9)
            rate = (ratio * f1 / 2.0 ** 36 / 4) % 1.0
            for k in (1, 100, 4 * seg_len - 1):
                self.assertLess(circular_distance(phases[k], (phases[0] + k * rate) % 1.0), 1e-9)

        before = model.trace[epoch - 1][3][0]
        self.assertEqual((before[0], before[4]), (0, 0))

    def test_integer_delay_slews_one_per_slot(self):
        model = configured_model({0: (to_fixed(10.0), 0, 0, 0), 1: (to_fixed(10.0), 0, 0, 0)})
        epoch = 3
        self.run_zero_input(model, 40, epoch)
        delays = [model.trace[slot][3][2][2] for slot in range(epoch, epoch + 12)]
        self.assertEqual(delays, [1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 10, 10])
        self.assertEqual(model.flags & 0xF00, 0xF00)
        self.assertEqual(model.flags & 0xF0, 0)

    def test_taps_use_the_integer_delay(self):
        model = configured_model({0: (to_fixed(7.0), 0, 0, 0), 1: (to_fixed(7.0), 0, 0, 0)})
        rng = random.Random(5)
        words = [noise_word(rng) for _ in range(120)]
        for slot, word in enumerate(words):
            model.step([word] * 4, [1] * 4, 1 if slot == 0 else 0)
        for slot in range(30, 120):
            record = model.trace[slot][3][1]
            source = dme.signed(words[slot - 2 - 7] >> 8, 8)
            self.assertEqual(record[5], dme.farrow(0, source, 0, 0, 0))

    def test_correlator_windows(self):
        coefficients = self.constant_delays(3)
        model = configured_model(coefficients, n_int=16)
        rng = random.Random(6)
        epoch = 9
        for slot in range(epoch + 100):
            model.step([noise_word(rng) for _ in range(4)], [1] * 4, 1 if slot == epoch else 0)
            if slot == epoch + 2 * 2 * 16:
                checked = [list(row) for row in model.dump]

        for antenna in range(4):
            sums = [0] * 6
            for n in range(epoch + 32, epoch + 64):
                ref = model.trace[n][6]
                for lag, index in ((1, 0), (0, 2), (-1, 4)):
                    v = model.trace[n + lag][7][antenna]
                    sums[index] += v[0] * ref[0] + v[1] * ref[1]
                    sums[index + 1] += v[1] * ref[0] - v[0] * ref[1]
            self.assertEqual(checked[antenna], sums, antenna)

    def test_idle_swap_and_epoch_while_idle(self):
        model = dme.Model()
        model.write(dme.ADDR_CTRL, dme.CTRL_SWAP_REQ)
        self.assertEqual(model.read(dme.ADDR_STATUS), 0x4)
        model.step([0] * 4, [1] * 4, 1)
        self.assertEqual(model.read(dme.ADDR_STATUS), 0x4)
        model.write(dme.ADDR_CTRL, dme.CTRL_COEF_BANK)
        model.write(dme.ADDR_COEF, 5)
        self.assertTrue(model.flags & dme.FLAG_COEF_REJECT)

    def test_swap_late_extends_the_segment(self):
        seg_len = 128
        coefficients = self.constant_delays(16)
        epoch = 2
        for request in (False, True):
            model = configured_model(coefficients, seg_len=seg_len, trace=False)
            if request:
                model.schedule(100, dme.ADDR_CTRL, dme.CTRL_SWAP_REQ)
                segment = {0: (to_fixed(100.0), 0, 0, 0)}
                for antenna in range(4):
                    for index, value in enumerate(segment[0]):
                        entry = (antenna << 2) | index
                        model.schedule(10, dme.ADDR_COEF + 8 * entry, value & dme.MASK32)
                        model.schedule(10, dme.ADDR_COEF + 8 * entry + 4, value >> 32)
            preload = epoch + 4 * (15 * seg_len + seg_len - 96)
            end = epoch + 4 * 16 * seg_len + 8
            late = None
            for slot in range(end + 1):
                model.step([0] * 4, [1] * 4, 1 if slot == epoch else 0)
                if slot == preload - 1:
                    self.assertEqual(model.active_bank, 1)
                if slot == preload:
                    late = bool(model.flags & dme.FLAG_SWAP_LATE)
            delay = model.taus[0] / 2.0 ** 36
            if request:
                self.assertFalse(late)
                self.assertEqual(model.active_bank, 0)
                self.assertAlmostEqual(delay, 100.0)
            else:
                self.assertTrue(late)
                self.assertEqual(model.active_bank, 1)
                expected = 3.25 + 0.128 * 15 + 0.001 * (seg_len + 2)
                self.assertAlmostEqual(delay, expected, places=6)

    def test_correction_waits_for_the_preparation_tick(self):
        seg_len = 128
        model = configured_model(self.constant_delays(4), seg_len=seg_len, n_int=16,
                                 loop=True, trace=False)
        rng = random.Random(7)
        epoch = 4
        after_window = {}
        for slot in range(epoch + 4 * seg_len + 4):
            model.step([noise_word(rng) for _ in range(4)], [1] * 4, 1 if slot == epoch else 0)
            if (slot - epoch) % 32 == 0 and slot > epoch:
                after_window[(slot - epoch - 1) // 4] = list(model.dcorr)

        # Windows of 32 slots end at ticks 7, 15 and so on. The preparation
        # tick of segment 0 is tick 88, so the window ending at tick 55 is
        # the last one that reaches segment 1.
        self.assertEqual(model.seg_dcorr, after_window[55])
        self.assertNotEqual(after_window[55], after_window[63])
        self.assertNotEqual(after_window[55], [0] * 4)


# ============================================================================
# Generated cases
# ============================================================================


class CaseFilesTest(unittest.TestCase):

    WIDTHS = {"len": 8, "cfg": 11, "in": 18, "exp": 8, "act": 17, "rd": 25}

    def test_files_are_complete(self):
        for name in CASE_NAMES:
            lines = {}
            for suffix, width in self.WIDTHS.items():
                path = os.path.join(CASES, "%s.%s.hex" % (name, suffix))
                with open(path) as handle:
                    lines[suffix] = handle.read().split()
                for line in lines[suffix]:
                    self.assertEqual(len(line), width, (name, suffix, line))
                    int(line, 16)
            count = int(lines["len"][0], 16)
            self.assertEqual(len(lines["in"]), count, name)
            self.assertEqual(len(lines["exp"]), count, name)
            self.assertEqual(lines["cfg"][-1], "fff00000000", name)
            self.assertEqual(int(lines["cfg"][-2][:3], 16), dme.ADDR_CTRL, name)
            self.assertTrue(int(lines["cfg"][-2][3:], 16) & dme.CTRL_ARM, name)
            self.assertEqual(lines["act"][-1], "ffffff00000000000", name)
            self.assertEqual(lines["rd"][-1][:6], "ffffff", name)

    def test_short_case_replays(self):
        case = dme.load_case(os.path.join(CASES, "short"))
        model, outputs = dme.run_case(case)
        self.assertEqual(outputs, case["exp"])
        for slot, addr, data, mask in case["rd"]:
            self.assertEqual(model.value_at(addr, slot) & mask, data & mask, (slot, addr))

    def test_upper_clamp_case_holds_the_top(self):
        case = dme.load_case(os.path.join(CASES, "upper_clamp"))
        model, outputs = dme.run_case(case, trace=True)
        self.assertEqual(outputs, case["exp"])
        clamped = [record for _, _, _, records, _, _, _, _ in model.trace
                   for record in records[1:2] if record[0] >= dme.DELAY_LIMIT]
        self.assertTrue(clamped)
        self.assertEqual({record[1:4] for record in clamped}, {(2047, 2047, 1023)})
        self.assertEqual(model.flags & 0xF0, 0x20)

    def test_antiphase_case_has_a_negative_prompt(self):
        case = dme.load_case(os.path.join(CASES, "antiphase"))
        model, outputs = dme.run_case(case)
        self.assertEqual(outputs, case["exp"])
        e_i, e_q, p_i, p_q, l_i, l_q = model.dump[2]
        self.assertLess(p_i, 0)
        self.assertNotEqual(p_q, 0)
        negated = dme.loop_update(0, 0, model.dump[2], model.kp, model.ki)
        flipped = dme.loop_update(0, 0, (e_i, e_q, -p_i, -p_q, l_i, l_q), model.kp, model.ki)
        self.assertEqual(negated[:2], flipped[:2])


if __name__ == "__main__":
    unittest.main()
