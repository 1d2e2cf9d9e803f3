#!/usr/bin/env python3
# ============================================================================
# dme_model.py : Dornie-DME bit-exact slot-level reference model
# ============================================================================
"""Bit-exact slot-level model of Dornie-DME (four antennas and the top).

Import it and drive ``Model.step`` once per slot, or replay a generated case:

    python3 model/dme_model.py tests/cases/short --trace build/model/short.csv
"""

import argparse
import math
import os
import sys

# ============================================================================
# Constants
# ============================================================================

# The build's interpolator order; it must equal INTERP_ORDER in dme_ant_farrow.v
INTERP_ORDER = 2

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
DELAY_LIMIT = 2048 << 36
HISTORY_PAD = 2052
UNCERTAIN_SLOTS = 64
CORRECTION_TICKS = 32

ID_VALUE = 0x444D4501

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_FLAGS = 0x00C
ADDR_LOSS = 0x010
ADDR_SEG_LEN = 0x014
ADDR_N_INT = 0x018
ADDR_SKY_RATIO = 0x01C
ADDR_SHIFTS = 0x020
ADDR_WEIGHT = 0x030
ADDR_DCORR = 0x040
ADDR_PCORR = 0x050
ADDR_DUMP = 0x100
ADDR_COEF = 0x800

CTRL_ARM = 1 << 0
CTRL_STOP = 1 << 1
CTRL_LOOP_EN = 1 << 2
CTRL_SWAP_REQ = 1 << 3
CTRL_COEF_BANK = 1 << 8

FLAG_OVERFLOW = 1 << 0
FLAG_SWAP_LATE = 1 << 1
FLAG_COEF_REJECT = 1 << 2
FLAGS_W1C = 0xFF7

# ============================================================================
# Fixed-point helpers
# ============================================================================


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return int(magnitude) if value >= 0 else -int(magnitude)


# ============================================================================
# Data path pieces
# ============================================================================


def split_delay(tau):
    """Return (Dt, mu, clamp) for a 49-bit delay with 36 fraction bits."""
    if tau < 0:
        return 0, 0, True
    if tau >= DELAY_LIMIT:
        return 2047, 1023, True
    return (tau >> 36) & 2047, (tau >> 26) & 1023, False


def farrow(a_m1, a_0, a_p1, a_p2, t, order=None):
    if order is None:
        order = INTERP_ORDER
    if order == 3:
        c3 = -a_m1 + 3 * a_0 - 3 * a_p1 + a_p2
        c2 = 3 * a_m1 - 6 * a_0 + 3 * a_p1
        c1 = -2 * a_m1 - 3 * a_0 + 6 * a_p1 - a_p2
    elif order == 2:
        c3 = 0
        c2 = 3 * a_m1 - 6 * a_0 + 3 * a_p1
        c1 = 3 * a_p1 - 3 * a_m1
    else:
        raise ValueError("INTERP_ORDER must be 3 or 2")
    c0 = 6 * a_0

    h2 = c2 + ((c3 * t) >> 10)
    h1 = c1 + ((h2 * t) >> 10)
    h0 = c0 + ((h1 * t) >> 10)
    return saturate((h0 * 683 + 512) >> 10, 11)


QUARTER_TABLE = tuple(round_half_away(511 * math.sin(2 * math.pi * (i + 0.5) / 1024))
                      for i in range(256))


def sine_cosine(p):
    """Table sine and cosine for the top ten phase bits p."""
    quadrant = (p >> 8) & 3
    i = p & 255
    if quadrant == 0:
        return QUARTER_TABLE[i], QUARTER_TABLE[255 - i]
    if quadrant == 1:
        return QUARTER_TABLE[255 - i], -QUARTER_TABLE[i]
    if quadrant == 2:
        return -QUARTER_TABLE[i], -QUARTER_TABLE[255 - i]
    return -QUARTER_TABLE[255 - i], QUARTER_TABLE[i]


def rotate(y_i, y_q, phi):
    s, c = sine_cosine((phi >> 38) & 1023)
    r_i = saturate((y_i * c + y_q * s + 512) >> 10, 12)
    r_q = saturate((y_q * c - y_i * s + 512) >> 10, 12)
    return r_i, r_q


def combine(weights, parts):
    total = 0
    for weight, part in zip(weights, parts):
        total += weight * part
    return saturate((total + 8192) >> 14, 16)


def requantize(value, shift):
    return saturate(value >> shift, 4)


def correlate(z1_i, z1_q, z2_i, z2_q):
    """z1 * conj(z2) in integers."""
    return z1_i * z2_i + z1_q * z2_q, z1_q * z2_i - z1_i * z2_q


# ============================================================================
# Delay and phase model pieces
# ============================================================================


def forward_step(f0, f1, f2, f3):
    return (f0 + f1) & MASK48, (f1 + f2) & MASK48, (f2 + f3) & MASK48


def segment_delay(f0, dcorr):
    return signed(f0, 48) + (signed(dcorr, 32) << 12)


def phase_offset(sky_ratio, f0, dcorr, pcorr):
    tau0 = segment_delay(f0, dcorr)
    product = sky_ratio * tau0
    return (((product >> 12) & MASK48) + (signed(pcorr, 32) << 24)) & MASK48


def phase_rate(sky_ratio, f1):
    return ((sky_ratio * signed(f1, 48)) >> 14) & MASK48


def loop_update(acc_phi, acc_tau, dump, kp, ki):
    """One filter step. dump = (E_I, E_Q, P_I, P_Q, L_I, L_Q), signed.

    Returns (acc_phi, pcorr, acc_tau, dcorr), all 32-bit two's complement.
    """
    e_i, e_q, p_i, p_q, l_i, l_q = dump
    e_phi = signed(p_q if p_i >= 0 else -p_q, 32)
    e_tau = signed((abs(e_i) + abs(e_q)) - (abs(l_i) + abs(l_q)), 32)
    acc_phi = signed(acc_phi + (e_phi >> ki), 32)
    pcorr = signed(acc_phi + (e_phi >> kp), 32)
    acc_tau = signed(acc_tau - (e_tau >> ki), 32)
    dcorr = signed(acc_tau - (e_tau >> kp), 32)
    return acc_phi, pcorr, acc_tau, dcorr


# ============================================================================
# Block model
# ============================================================================


class CoefficientError(Exception):
    pass


class Model:
    """Dornie-DME at slot level.

    Host writes given to ``write`` act at once. Writes given to ``schedule``
    act at the start of slot + write_lag, which lets a caller try both ends of
    the 64-slot uncertainty of a write during the run.
    """

    def __init__(self, interp_order=None, write_lag=0, trace=False):
        if interp_order is None:
            interp_order = INTERP_ORDER
        self.interp_order = interp_order
        self.write_lag = write_lag
        self.slot = 0
        self.pending_writes = {}

        # Register file
        self.seg_len_reg = 256
        self.n_int_reg = 128
        self.sky_ratio_reg = 0
        self.ant_shift = 8
        self.ref_shift = 10
        self.kp = 4
        self.ki = 8
        self.weights = [0x4000] * 4
        self.loop_enable = False
        self.swap_request = False
        self.coef_bank = 0
        self.active_bank = 0
        self.flags = 0
        self.banks = [[[None, None] for _ in range(256)] for _ in range(2)]

        # Timeline state
        self.armed = False
        self.running = False
        self.epoch_slot = None
        self.seg_len = 256
        self.n_int = 128
        self.sky_ratio = 0
        self.tick_offset = 0
        self.seg_ticks = 0
        self.seg_start_slot = None
        self.bank_segment = 0
        self.next_bank_segment = None
        self.next_coefs = None
        self.next_phase = None
        self.coefs = [[0, 0, 0, 0] for _ in range(4)]
        self.diffs = [[0, 0, 0] for _ in range(4)]
        self.seg_dcorr = [0] * 4
        self.next_dcorr = [0] * 4
        self.offsets = [0] * 4
        self.rates = [0] * 4
        self.phases = [0] * 4
        self.taus = [0] * 4

        # Loop state
        self.acc_phi = [0] * 4
        self.acc_tau = [0] * 4
        self.dcorr = [0] * 4
        self.pcorr = [0] * 4
        self.dump = [[0] * 6 for _ in range(4)]
        self.held_corrections = [(0, 0)] * 4
        self.sent_corrections = []
        self.preparation_ticks = []
        self.window_end_ticks = []

        # Data path state
        self.delays = [0] * 4
        self.history_i = [[0] * HISTORY_PAD for _ in range(4)]
        self.history_q = [[0] * HISTORY_PAD for _ in range(4)]
        self.v_history = [[(0, 0), (0, 0), (0, 0)] for _ in range(4)]
        self.ref_previous = (0, 0)
        self.sums = [[0] * 6 for _ in range(4)]

        # Records
        self.trace = [] if trace else None
        self.register_log = {}
        self.register_snapshot = None
        self.events = []

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def write(self, addr, data):
        addr &= 0xFFC
        data &= MASK32

        if addr == ADDR_CTRL:
            self._write_ctrl(data)
        elif addr == ADDR_FLAGS:
            self.flags &= ~(data & FLAGS_W1C)
        elif addr == ADDR_SEG_LEN:
            self.seg_len_reg = data & 0xFFFF
        elif addr == ADDR_N_INT:
            self.n_int_reg = data & 0x3FFF
        elif addr == ADDR_SKY_RATIO:
            self.sky_ratio_reg = data
        elif addr == ADDR_SHIFTS:
            self.ant_shift = data & 0xF
            self.ref_shift = (data >> 8) & 0xF
            self.kp = (data >> 16) & 0x1F
            self.ki = (data >> 24) & 0x1F
        elif ADDR_WEIGHT <= addr < ADDR_WEIGHT + 16:
            self.weights[(addr - ADDR_WEIGHT) >> 2] = signed(data, 16)
        elif addr >= ADDR_COEF:
            self._write_coef(addr, data)

    def read(self, addr):
        addr &= 0xFFC
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_CTRL:
            return ((CTRL_LOOP_EN if self.loop_enable else 0)
                    | (CTRL_SWAP_REQ if self.swap_request else 0)
                    | (CTRL_COEF_BANK if self.coef_bank else 0))
        if addr == ADDR_STATUS:
            return self.status()
        if addr == ADDR_FLAGS:
            return self.flags
        if addr == ADDR_LOSS:
            return 0
        if addr == ADDR_SEG_LEN:
            return self.seg_len_reg
        if addr == ADDR_N_INT:
            return self.n_int_reg
        if addr == ADDR_SKY_RATIO:
            return self.sky_ratio_reg
        if addr == ADDR_SHIFTS:
            return (self.ant_shift | (self.ref_shift << 8)
                    | (self.kp << 16) | (self.ki << 24))
        if ADDR_WEIGHT <= addr < ADDR_WEIGHT + 16:
            return self.weights[(addr - ADDR_WEIGHT) >> 2] & 0xFFFF
        if ADDR_DCORR <= addr < ADDR_DCORR + 16:
            return self.dcorr[(addr - ADDR_DCORR) >> 2] & MASK32
        if ADDR_PCORR <= addr < ADDR_PCORR + 16:
            return self.pcorr[(addr - ADDR_PCORR) >> 2] & MASK32
        if ADDR_DUMP <= addr < ADDR_DUMP + 128:
            antenna = (addr - ADDR_DUMP) >> 5
            index = ((addr - ADDR_DUMP) & 31) >> 2
            if index < 6:
                return self.dump[antenna][index] & MASK32
            return 0
        if addr >= ADDR_COEF:
            if self.coef_bank == self.active_bank:
                return None
            entry = self.banks[self.coef_bank][(addr >> 3) & 255][(addr >> 2) & 1]
            return entry
        return 0

    def status(self):
        return ((1 if self.armed else 0)
                | (2 if self.running else 0)
                | (4 if self.active_bank else 0)
                | (8 if self.swap_request else 0))

    def schedule(self, slot, addr, data):
        when = slot + self.write_lag
        self.pending_writes.setdefault(when, []).append((addr, data))

    def _write_ctrl(self, data):
        self.loop_enable = bool(data & CTRL_LOOP_EN)
        self.coef_bank = 1 if data & CTRL_COEF_BANK else 0
        if data & CTRL_SWAP_REQ:
            self.swap_request = True

        # A request while idle is taken at once, so that the host can fill
        # the first bank through the window of the inactive one.
        if self.swap_request and not self.armed and not self.running:
            self.active_bank ^= 1
            self.swap_request = False
            self.events.append((self.slot, "swap"))

        if data & CTRL_STOP:
            self._go_idle()
        elif data & CTRL_ARM:
            if self.running:
                self._go_idle()
            else:
                self._arm()

        # A request still pending when the model returns to idle is taken then
        if self.swap_request and not self.armed and not self.running:
            self.active_bank ^= 1
            self.swap_request = False
            self.events.append((self.slot, "swap"))

    def _write_coef(self, addr, data):
        if self.coef_bank == self.active_bank:
            self.flags |= FLAG_COEF_REJECT
            return
        entry = (addr >> 3) & 255
        word = (addr >> 2) & 1
        if word:
            data &= 0xFFFF
        self.banks[self.coef_bank][entry][word] = data

    def _read_coefficients(self, bank, segment):
        values = []
        for antenna in range(4):
            row = []
            for index in range(4):
                low, high = self.banks[bank][(segment << 4) | (antenna << 2) | index]
                if low is None or high is None:
                    raise CoefficientError(
                        "bank %d segment %d antenna %d F%d read before written at slot %d"
                        % (bank, segment, antenna, index, self.slot))
                row.append(low | (high << 32))
            values.append(row)
        return values

    # ------------------------------------------------------------------------
    # Sequencer
    # ------------------------------------------------------------------------

    def _go_idle(self):
        self.armed = False
        self.running = False
        self.taus = [0] * 4
        self.phases = [0] * 4

    def _arm(self):
        if not 128 <= self.seg_len_reg <= 65535:
            raise ValueError("SEG_LEN %d outside 128 to 65535" % self.seg_len_reg)
        if not 16 <= self.n_int_reg <= 16383:
            raise ValueError("N_INT %d outside 16 to 16383" % self.n_int_reg)
        self.seg_len = self.seg_len_reg
        self.n_int = self.n_int_reg
        self.sky_ratio = self.sky_ratio_reg

        self.acc_phi = [0] * 4
        self.acc_tau = [0] * 4
        self.dcorr = [0] * 4
        self.pcorr = [0] * 4
        self.held_corrections = [(0, 0)] * 4
        self.sent_corrections = []

        self.coefs = self._read_coefficients(self.active_bank, 0)
        self.bank_segment = 0
        self.seg_dcorr = [0] * 4
        self.offsets = [phase_offset(self.sky_ratio, row[0], 0, 0) for row in self.coefs]
        self.rates = [phase_rate(self.sky_ratio, row[1]) for row in self.coefs]
        self.armed = True
        self.running = False

    def _start_timeline(self, slot):
        self.armed = False
        self.running = True
        self.epoch_slot = slot
        self.tick_offset = 0
        self.seg_ticks = self.seg_len
        self.seg_start_slot = slot
        self.next_coefs = None
        self.next_phase = None
        self.diffs = [[row[0], row[1], row[2]] for row in self.coefs]
        self.sums = [[0] * 6 for _ in range(4)]
        self.events.append((slot, "epoch"))

    def _tick(self, tick):
        if tick > 0:
            self.tick_offset += 1
            if self.tick_offset == self.seg_ticks:
                self._next_segment(tick)
            else:
                for antenna in range(4):
                    f0, f1, f2 = self.diffs[antenna]
                    self.diffs[antenna] = list(forward_step(f0, f1, f2, self.coefs[antenna][3]))

        if self.tick_offset == self.seg_ticks - 96:
            self._preload(tick)
        if self.tick_offset == self.seg_ticks - 40 and self.next_coefs is not None:
            self._prepare(tick)

        for antenna in range(4):
            self.taus[antenna] = segment_delay(self.diffs[antenna][0], self.seg_dcorr[antenna])
            if self.taus[antenna] < 0 or self.taus[antenna] >= DELAY_LIMIT:
                self.flags |= 1 << (4 + antenna)

    def _next_segment(self, tick):
        self.coefs = self.next_coefs
        self.bank_segment = self.next_bank_segment
        self.seg_dcorr = self.next_dcorr
        self.offsets, self.rates = self.next_phase
        self.next_coefs = None
        self.next_phase = None
        self.tick_offset = 0
        self.seg_ticks = self.seg_len
        self.seg_start_slot = self.epoch_slot + 4 * tick
        self.diffs = [[row[0], row[1], row[2]] for row in self.coefs]
        self.events.append((self.seg_start_slot, "segment %d" % self.bank_segment))

    def _preload(self, tick):
        slot = self.epoch_slot + 4 * tick
        if self.bank_segment == 15:
            if self.swap_request:
                self.active_bank ^= 1
                self.swap_request = False
                self.next_bank_segment = 0
                self.events.append((slot, "swap"))
            else:
                self.flags |= FLAG_SWAP_LATE
                self.seg_ticks += self.seg_len
                self.events.append((slot, "late"))
                return
        else:
            self.next_bank_segment = self.bank_segment + 1
        self.next_coefs = self._read_coefficients(self.active_bank, self.next_bank_segment)

    def _prepare(self, tick):
        self.preparation_ticks.append(tick)

        # Corrections from a window reach the models 32 ticks after its last slot
        while self.sent_corrections and self.sent_corrections[0][0] + CORRECTION_TICKS <= tick:
            self.held_corrections = self.sent_corrections.pop(0)[1]

        self.next_dcorr = [held[0] for held in self.held_corrections]
        offsets = []
        rates = []
        for antenna in range(4):
            dcorr, pcorr = self.held_corrections[antenna]
            offsets.append(phase_offset(self.sky_ratio, self.next_coefs[antenna][0], dcorr, pcorr))
            rates.append(phase_rate(self.sky_ratio, self.next_coefs[antenna][1]))
        self.next_phase = (offsets, rates)

    # ------------------------------------------------------------------------
    # Correlators and loop
    # ------------------------------------------------------------------------

    def _correlate(self, slot, v_now, ref_now):
        # Runs one slot late, because E of slot n needs v[n+1].
        window_slot = slot - 1
        if window_slot >= self.epoch_slot:
            ref_i, ref_q = self.ref_previous
            for antenna in range(4):
                history = self.v_history[antenna]
                sums = self.sums[antenna]
                early = correlate(v_now[antenna][0], v_now[antenna][1], ref_i, ref_q)
                prompt = correlate(history[0][0], history[0][1], ref_i, ref_q)
                late = correlate(history[1][0], history[1][1], ref_i, ref_q)
                sums[0] += early[0]
                sums[1] += early[1]
                sums[2] += prompt[0]
                sums[3] += prompt[1]
                sums[4] += late[0]
                sums[5] += late[1]

            if (window_slot - self.epoch_slot + 1) % (2 * self.n_int) == 0:
                self._dump(window_slot)

        for antenna in range(4):
            history = self.v_history[antenna]
            history[1] = history[0]
            history[0] = v_now[antenna]
        self.ref_previous = ref_now

    def _dump(self, last_slot):
        for antenna in range(4):
            self.dump[antenna] = [signed(value, 24) for value in self.sums[antenna]]
        self.sums = [[0] * 6 for _ in range(4)]
        if not self.loop_enable:
            return

        for antenna in range(4):
            self.acc_phi[antenna], self.pcorr[antenna], self.acc_tau[antenna], self.dcorr[antenna] = \
                loop_update(self.acc_phi[antenna], self.acc_tau[antenna],
                            self.dump[antenna], self.kp, self.ki)
        end_tick = (last_slot - self.epoch_slot) >> 2
        self.window_end_ticks.append(end_tick)
        corrections = [(self.dcorr[antenna], self.pcorr[antenna]) for antenna in range(4)]
        self.sent_corrections.append((end_tick, corrections))

    def ambiguous_windows(self):
        """(window end tick, preparation tick) pairs that the rule leaves open."""
        pairs = []
        for end_tick in self.window_end_ticks:
            for tick in self.preparation_ticks:
                if end_tick <= tick < end_tick + CORRECTION_TICKS:
                    pairs.append((end_tick, tick))
        return pairs

    # ------------------------------------------------------------------------
    # One slot
    # ------------------------------------------------------------------------

    def step(self, data, valid, epoch):
        """Process one slot. data and valid hold four entries. Returns out_data."""
        slot = self.slot
        if self.register_snapshot is None:
            self._log_registers(slot - 1)
        for addr, value in self.pending_writes.pop(slot, ()):
            self.write(addr, value)

        if epoch and self.armed:
            self._start_timeline(slot)

        # Model tick and phase
        if self.running:
            offset = slot - self.epoch_slot
            if offset & 3 == 0:
                self._tick(offset >> 2)
            if slot == self.seg_start_slot:
                self.phases = list(self.offsets)
            else:
                self.phases = [(phase + rate) & MASK48
                               for phase, rate in zip(self.phases, self.rates)]
            taus = self.taus
        else:
            taus = (0, 0, 0, 0)
            self.phases = [0, 0, 0, 0]

        # Antenna data paths
        parts_i = []
        parts_q = []
        records = []
        base = slot + HISTORY_PAD
        for antenna in range(4):
            word = data[antenna] if valid[antenna] else 0
            history_i = self.history_i[antenna]
            history_q = self.history_q[antenna]
            history_i.append(signed(word >> 8, 8))
            history_q.append(signed(word, 8))

            target, mu, clamp = split_delay(taus[antenna])
            delay = self.delays[antenna]
            delay += max(-1, min(1, target - delay))
            self.delays[antenna] = delay
            if delay != target:
                self.flags |= 1 << (8 + antenna)

            newest = base - 1 - delay
            y_i = farrow(history_i[newest], history_i[newest - 1], history_i[newest - 2],
                         history_i[newest - 3], mu, self.interp_order)
            y_q = farrow(history_q[newest], history_q[newest - 1], history_q[newest - 2],
                         history_q[newest - 3], mu, self.interp_order)
            r_i, r_q = rotate(y_i, y_q, self.phases[antenna])
            parts_i.append(r_i)
            parts_q.append(r_q)
            if self.trace is not None:
                records.append((taus[antenna], target, delay, mu, self.phases[antenna],
                                y_i, y_q, r_i, r_q))

        # Combiner, reference and requantized streams
        out_i = combine(self.weights, parts_i)
        out_q = combine(self.weights, parts_q)
        ref = (requantize(out_i, self.ref_shift), requantize(out_q, self.ref_shift))
        v_now = [(requantize(parts_i[a], self.ant_shift), requantize(parts_q[a], self.ant_shift))
                 for a in range(4)]

        if self.running:
            self._correlate(slot, v_now, ref)
        else:
            for antenna in range(4):
                history = self.v_history[antenna]
                history[1] = history[0]
                history[0] = v_now[antenna]
            self.ref_previous = ref

        out_data = ((out_i & 0xFFFF) << 16) | (out_q & 0xFFFF)
        if self.trace is not None:
            self.trace.append((slot, self.status(), self.flags, records, out_i, out_q, ref, v_now))
        self._log_registers(slot)
        self.slot += 1
        return out_data

    # ------------------------------------------------------------------------
    # Register history for checks
    # ------------------------------------------------------------------------

    LOGGED = ((ADDR_CTRL, ADDR_STATUS, ADDR_FLAGS, ADDR_LOSS)
              + tuple(ADDR_DCORR + 4 * a for a in range(4))
              + tuple(ADDR_PCORR + 4 * a for a in range(4))
              + tuple(ADDR_DUMP + 32 * a + 4 * v for a in range(4) for v in range(6)))

    def _log_registers(self, slot):
        snapshot = (self.read(ADDR_CTRL), self.status(), self.flags, 0,
                    *[value & MASK32 for value in self.dcorr],
                    *[value & MASK32 for value in self.pcorr],
                    *[value & MASK32 for row in self.dump for value in row])
        if snapshot == self.register_snapshot:
            return
        previous = self.register_snapshot
        for index, value in enumerate(snapshot):
            if previous is None or previous[index] != value:
                self.register_log.setdefault(self.LOGGED[index], []).append((slot, value))
        self.register_snapshot = snapshot

    def value_at(self, addr, slot):
        """Logged register value after the given slot."""
        value = None
        for change_slot, change_value in self.register_log.get(addr, ()):
            if change_slot > slot:
                break
            value = change_value
        return value

    def changes_near(self, addr, slot, margin=UNCERTAIN_SLOTS):
        return [change for change, _ in self.register_log.get(addr, ())
                if slot - margin <= change <= slot + margin]


# ============================================================================
# Case files
# ============================================================================


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_case(stem):
    """Read NAME.*.hex for the path stem tests/cases/NAME."""
    case = {"cfg": [], "act": [], "in": []}
    for value in read_hex(stem + ".cfg.hex"):
        addr, data = value >> 32, value & MASK32
        if addr == 0xFFF:
            break
        case["cfg"].append((addr, data))
    for value in read_hex(stem + ".act.hex"):
        slot = value >> 44
        if slot == 0xFFFFFF:
            break
        case["act"].append((slot, (value >> 32) & 0xFFF, value & MASK32))
    checks = []
    for value in read_hex(stem + ".rd.hex"):
        slot = value >> 76
        if slot == 0xFFFFFF:
            break
        checks.append((slot, (value >> 64) & 0xFFF, (value >> 32) & MASK32, value & MASK32))
    case["rd"] = checks
    length = read_hex(stem + ".len.hex")[0]
    for value in read_hex(stem + ".in.hex")[:length]:
        data = [(value >> (16 * a)) & 0xFFFF for a in range(4)]
        valid = [(value >> (64 + a)) & 1 for a in range(4)]
        case["in"].append((data, valid, (value >> 68) & 1))
    case["exp"] = read_hex(stem + ".exp.hex")[:length]
    return case


def run_case(case, interp_order=None, write_lag=0, trace=False):
    model = Model(interp_order=interp_order, write_lag=write_lag, trace=trace)
    for addr, data in case["cfg"]:
        model.write(addr, data)
    for slot, addr, data in case["act"]:
        model.schedule(slot, addr, data)
    outputs = [model.step(data, valid, epoch) for data, valid, epoch in case["in"]]
    return model, outputs


def write_trace(model, path):
    columns = ["slot", "status", "flags"]
    for antenna in range(4):
        columns += ["%s%d" % (name, antenna) for name in
                    ("tau", "dt", "d", "mu", "phi", "y_i", "y_q", "r_i", "r_q")]
    columns += ["out_i", "out_q", "ref_i", "ref_q"]
    with open(path, "w") as handle:
        handle.write(",".join(columns) + "\n")
        for slot, status, flags, records, out_i, out_q, ref, _ in model.trace:
            fields = [str(slot), "%x" % status, "%03x" % flags]
            for tau, target, delay, mu, phi, y_i, y_q, r_i, r_q in records:
                fields += ["%.9f" % (tau / 2.0 ** 36), str(target), str(delay), str(mu),
                           "%012x" % phi, str(y_i), str(y_q), str(r_i), str(r_q)]
            fields += [str(out_i), str(out_q), str(ref[0]), str(ref[1])]
            handle.write(",".join(fields) + "\n")


# ============================================================================
# Command line
# ============================================================================


def main(argv=None):
    parser = argparse.ArgumentParser(description="Replay a Dornie-DME case through the model.")
    parser.add_argument("stem", help="case path without suffix, e.g. tests/cases/short")
    parser.add_argument("--order", type=int, default=3, choices=(2, 3), help="INTERP_ORDER")
    parser.add_argument("--lag", type=int, default=0, help="slots from act slot to effect")
    parser.add_argument("--trace", help="per-slot CSV, written under build/model/")
    args = parser.parse_args(argv)

    if args.trace:
        root = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
        allowed = os.path.realpath(os.path.join(root, "build", "model"))
        target = os.path.realpath(os.path.abspath(args.trace))
        if os.path.commonpath([allowed, target]) != allowed:
            parser.error("traces go under build/model/")
        os.makedirs(os.path.dirname(target), exist_ok=True)

    case = load_case(args.stem)
    model, outputs = run_case(case, args.order, args.lag, trace=bool(args.trace))

    mismatches = [slot for slot, (got, want) in enumerate(zip(outputs, case["exp"])) if got != want]
    failed_checks = []
    for slot, addr, data, mask in case["rd"]:
        value = model.value_at(addr, slot)
        if value is None or (value & mask) != (data & mask):
            failed_checks.append((slot, addr))

    if args.trace:
        write_trace(model, target)
    print("%s: %d slots, %d output mismatches, %d of %d register checks failed"
          % (os.path.basename(args.stem), len(outputs), len(mismatches),
             len(failed_checks), len(case["rd"])))
    if mismatches:
        print("first output mismatch at slot %d" % mismatches[0])
    for slot, addr in failed_checks[:10]:
        print("register check failed: slot %d addr 0x%03x" % (slot, addr))
    return 1 if mismatches or failed_checks else 0


if __name__ == "__main__":
    sys.exit(main())
