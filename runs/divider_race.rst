.. ===========================================================================
.. divider_race.rst : epoch start one tick early in simulation
.. ===========================================================================

=============================================
Run B1: epoch start one tick early
=============================================

1. Symptom
==========

The first full bench run (commit f9e3d2a with the bench added) failed only in
``epoch_phase``, and only when ``in_epoch`` was sampled one clk_smp edge after
a clk_s4 rising edge::

    BENCH FAIL: 2991 errors in test=epoch_phase
    ERROR 51675.385 ns: case short slot 19: out_data 002a004c, expected 008effdc

The model's timeline started four slots (one tick) early.

2. Cause
========

The partition's clk_smp ``start`` level rose at a clk_smp edge that was also
a clk_s4 edge. In a zero-delay simulation the divider flops update together
with every clk_smp flop, so the clk_s4 flops saw ``start`` at that edge; in
silicon, with the trees balanced, they see it one clk_s4 edge later. The
fixed capture of the tick record six cycles after the epoch then took tick 1.

A first fix (commit b069488) assigned the divider flops with blocking
assignments. The mutation run reads the RTL through Yosys, which writes the
divider back as ordinary flops, and failed the same run, as would every
gate-level simulation.

3. Fix
======

Commit 62ddc2a makes the design independent of that ordering: a clk_s4
toggle sampled on clk_smp gives the clk_s4 phase, and ``start`` never changes
at a clk_s4 edge (a start due there waits one cycle). The divider is again a
pair of plain flops.

=====================================  ======================  ================
Build                                  epoch_phase             other 10 runs
=====================================  ======================  ================
f9e3d2a, plain divider                 fail (phase 0)          pass
b069488, blocking divider              pass; fails via Yosys   pass
62ddc2a, start avoids clk_s4 edges     pass, also via Yosys    pass
=====================================  ======================  ================
