.. ===========================================================================
.. model.rst : Dornie-DME reference model and test cases
.. ===========================================================================

======================================
Dornie-DME reference model
======================================

1. Design
=========

The reference model ``model/dme_model.py`` computes, slot by slot and bit for
bit, what Dornie-DME produces at ``out_data`` and what its registers hold. It
covers sections 3 to 7 of the specification for the whole block: input
zeroing, the delay model with its forward differences and clamp, integer
delay slewing and the step flag, the Farrow interpolator, the fringe rotator
and its 48-bit accumulator, the combiner, the reference and requantized
streams, the correlators, the tracking loop, segment sequencing with bank
swaps, and the registers that a testbench reads. It uses the Python 3
standard library only. ``INTERP_ORDER`` is a parameter of the model (3 or 2).

The model is the arbiter between the RTL and the testbench. Where the RTL and
the model disagree on a generated case, the specification decides, and the
model follows it literally.

2. Level of abstraction
=======================

One call of ``Model.step`` is one sample slot. Stimulus slot 0 is the model's
slot 0, and samples before it read as zero. Everything that happens on clk_s2
or clk_s4 is placed on the slot that the specification names: a tick starts at
slot e + 4k, a phase reload lands on the first slot of its segment, a dump
happens one slot after the window's last slot because E needs v[n+1].

The output FIFO, the AHB timing, the clock-domain handshake, the latencies and
the resets are cycle-level matters for the testbench and are not modelled.
LOSS and OVERFLOW are always 0, since the model cases hold ``out_ready`` high.

Host writes reach the model in two ways. Configuration writes act at once,
before slot 0. Writes during a run act at the start of slot + lag, where the
lag is a parameter of the model. The generator runs every case that has such
writes at lag 0 and at lag 64 and requires identical outputs and checked
register values, so that the testbench may complete each write anywhere in
its 64-slot window.

The model follows these rules where the specification leaves a choice:

* A SWAP_REQ written while the timeline is idle (neither armed nor running)
  swaps the banks at once. This is how the host fills the first bank, because
  the window reaches only the inactive bank and bank 0 is active after reset.
  While armed or running, the request waits for bank segment 15.
* ``in_epoch`` is taken whatever the valid bits of its slot are.
* The L sum of a window's first slot uses v of the slot before it, even when
  that slot precedes the epoch.
* A correction from a window whose last slot lies in tick t applies at the
  first preparation tick p with p >= t + 32. Preparation ticks with
  t <= p < t + 32 are left open by the specification, and a case with LOOP_EN
  set must have none.
* DCORR and PCORR read the loop's latest values. ARM clears them, the
  integrators and the corrections held by the antenna models.
* The dump registers have no reset value and are checked only after the
  first dump.

3. Using the model
==================

The main entry points are listed below.

=========================================  ==========================================
Entry point                                Use
=========================================  ==========================================
``Model(interp_order, write_lag, trace)``  New block at its reset state
``Model.write(addr, data)``                Host write that acts at once
``Model.schedule(slot, addr, data)``       Host write during the run
``Model.step(data, valid, epoch)``         One slot, returns ``out_data``
``Model.read(addr)``                       Register value now
``Model.value_at(addr, slot)``             Register value after a past slot
``load_case(stem)``, ``run_case(case)``    Replay of a generated case
=========================================  ==========================================

The command line replays a case, compares it with its expected outputs and
register checks, and can write a per-slot trace (tau, Dt, D, mu, phi, y and r
for every antenna, with STATUS, FLAGS, the output and the reference):

::

    python3 model/dme_model.py tests/cases/loop --trace build/model/loop.csv

Traces are written only under ``build/model/``. ``--order 2`` replays with the
quadratic interpolator and ``--lag`` moves the run-time writes.

4. Case files
=============

All cases are in ``tests/cases/`` as plain hex text for ``$readmemh``, one
value per line, with no comments and no address marks. They are generated
(section 6) and must not be edited. The files of a case NAME are listed below.

==============  =================================  ===================================================
File            One line per                       Hex digits
==============  =================================  ===================================================
NAME.len.hex    case                               8: number of stimulus slots N
NAME.cfg.hex    register write before the run      11: {addr[11:0], data[31:0]}, ends with fff00000000
NAME.in.hex     stimulus slot 0 to N-1             18: [68] in_epoch, [67:64] valid3..valid0,
                                                   [63:48] in3_data down to [15:0] in0_data
NAME.exp.hex    stimulus slot                      8: expected ``out_data``
NAME.act.hex    host write during the run          17: {slot[23:0], addr[11:0], data[31:0]},
                                                   ends with ffffff00000000000
NAME.rd.hex     register check during the run      25: {slot[23:0], addr[11:0], data[31:0], mask[31:0]},
                                                   ends with slot ffffff
==============  =================================  ===================================================

The testbench applies the cfg lines in order after reset. The last one writes
CTRL with ARM set, and the stimulus starts once STATUS.ARMED reads 1. Every
slot from reset to the stimulus carries no valid sample, its output is zero,
and exactly one output comes out for each such slot. An act write starts when
its slot is presented and may take effect anywhere in the next 64 slots. An
rd check reads its register when its slot is presented and compares the
masked value. The generator places each check where the value is stable from
64 slots before to 64 slots after, and keeps every act and rd access at least
48 slots from the next. The testbench holds ``out_ready`` high and compares
every output transfer with NAME.exp.hex in order.

5. Cases
========

Every antenna sees one band-limited sky signal (24 tones within 0.3 cycles
per sample, 28 units rms per component) with its own receiver noise (8 units
rms), quantized to 8-bit I and Q. Each antenna's sample carries the sky signal
at the delay and fringe phase that the antenna's programmed delay exactly
compensates, with the sky ratio 73.04 (SKY_RATIO 0x490A3D71). Once the
integer delays have slewed to their targets, the combined power is about 3.7
times the summed antenna powers, against 4 for perfect coherence and 1
without compensation. Most cases requantize with ANT_SHIFT 4 and REF_SHIFT 6.
The segments case uses the reset values of SHIFTS (8 and 10), and valid_gaps
uses 9 and 11, which leaves two levels of each requantized component as in a
one-bit correlator. The shifts change only the dump values, never the
combined output. Every case checks all six DUMP words of every antenna after
the first dump, and the loop case checks DCORR and PCORR of every antenna in
six windows.

The cases are listed below. Writes counts the cfg and act lines without their
terminators.

============  ======  =======  =====  =======  =========  ====  ================================================
Case          Slots   SEG_LEN  N_INT  LOOP_EN  Writes     rd    Content
============  ======  =======  =====  =======  =========  ====  ================================================
workload      12,000  128      128    0        808 + 1    33    Delays 140 to 1,843 samples, drifting by up to
                                                                3.1e-3 samples per slot. SWAP_REQ during the
                                                                run, bank swap at slot 7,845.
delay_ends    10,000  256      128    0        360        32    D from 0 to 2,047, the lower clamp on two
                                                                antennas (antenna 1 reaches it when its F0
                                                                passes 2,048 samples and wraps to a negative
                                                                tau), jumps that slew D for up to 1,197 slots,
                                                                every mu value, steps of +1 and -1 at both
                                                                parities of the newest tap.
segments      17,500  128      128    0        904 + 195  36    Coefficients of the inactive bank written in
                                                                the run, swaps at slots 7,837 and 16,541, a
                                                                late swap at 16,029 with an extended segment.
                                                                Reset shifts.
loop          10,000  256      258    1        360        99    Residual delays of +0.45 and -0.3 samples and a
                                                                phase of 0.12 turn, KP 0 and KI 3. Checks of
                                                                DCORR, PCORR and DUMP. A window lasts 129
                                                                ticks, an odd number of clk_s4 cycles.
valid_gaps    6,000   256      128    0        235        30    Single and multi-slot gaps per antenna (21% of
                                                                samples invalid), the epoch in a slot with
                                                                every valid low, unequal weights, two-level
                                                                requantization.
short         3,000   128      128    0        232        30    Like workload with delays of 52 to 656 samples.
upper_clamp   4,000   128      256    1        296        45    Antenna 1 held 1,024 dcorr steps below 2,048
                                                                samples and arriving 0.35 samples later, so
                                                                the loop drives tau to the upper clamp (D held
                                                                at 2,047 from slot 3,113).
antiphase     4,000   128      256    1        297        44    Antenna 2 inverted (0.53 turn) with weight
                                                                -0x4000, so its prompt correlation has P_I
                                                                below 0 in every dump.
arm_epoch     2,200   200      40     0        170        6     Bank 1 active and loaded with segment 0, bank
                                                                0 loaded with segments 0 to 3, then FLAGS
                                                                cleared, an idle SWAP_REQ and ARM, so the run
                                                                is from bank 0. SKY_RATIO 0x03000000.
arm_clear     2,400   272      128    1        520        20    F0 of 3 samples in every segment, KP and KI 0,
                                                                SKY_RATIO 0x01000000. DCORR and PCORR of every
                                                                antenna from the first window on.
============  ======  =======  =====  =======  =========  ====  ================================================

The workload, short and valid_gaps cases also carry an ``in_epoch`` strobe
during the run, which the running timeline ignores. The arm_epoch and
arm_clear cases carry one white source instead of the sky signal, I and Q
uniform in -120 to 120, delayed by 0, 1, 0 and 1 samples and turned by 0,
0.1, -0.1 and 0.2 turns on antennas 0 to 3. The testbench runs them after a
command race that the model does not follow (doc/verification.rst), so each
case starts where the specification leaves the block in a known state. The loop gains of the specification are small against a case of this
length: after 19 windows the loop case's DCORR values stay below a thousandth
of a sample, so the case checks the loop arithmetic and the path of each
correction into tau and phi rather than a closed loop.

6. Regenerating the cases
=========================

The cases are regenerated with

::

    make cases

which runs ``python3 model/gen_cases.py --out tests/cases``. Names given
after the options regenerate only those cases. The seeds are fixed, so the
files are reproduced exactly. All ten cases take about 8 s together, and none
takes more than 3 s.

The generator fails, and writes nothing for the case, if a run-time write
changes an output between lag 0 and lag 64, if a window of a LOOP_EN case ends
within 32 ticks before a preparation tick, if a coefficient is read before it
was written, or if a case misses what it exists for (the lower clamp, all four
step kinds and every mu value in delay_ends, only the upper clamp and D held
at 2,047 in upper_clamp, a negative P_I in antiphase, the swap, late swap and swap in
segments, a check of every DUMP word of every antenna, and the required STATUS
and FLAGS checks).

7. Unit tests
=============

``make model-test`` runs ``tests/test_model.py``, which checks the model
against independent arithmetic: the Farrow output at mu = 0 and on a slow
sine at both orders, the quarter-wave table and its quadrants against
``math.sin``, rotation by known phases, the combiner's rounding and
saturation, forward differences against the direct cubic, phase offset and
rate against a floating-point R x tau, the clamp, slewing, the taps, the
correlator windows, the bank swap and late swap, the 32-tick correction rule,
a hand-computed loop update, and the format of every case file with a replay
of ``short``.
