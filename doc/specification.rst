.. ===========================================================================
.. specification.rst : Dornie-DME functional specification
.. ===========================================================================

======================================
Dornie-DME delay and phase engine
======================================

1. Design
=========

Dornie-DME is the geometric delay and fringe-phase tracking engine of a
four-antenna array combiner, built in IHP SG13G2 for a 115 MHz sample clock.
Each antenna stream is delayed by a host-programmed cubic delay model,
interpolated to a fraction of a sample, rotated by the fringe phase that the
same model predicts and summed with the other three into one combined stream.
Early, prompt and late correlations of each antenna against the combined sum
feed a tracking loop that corrects each antenna's model.

The design has two levels. The antenna partition ``dme_ant`` is hardened once
and placed four times (``u_ant0`` to ``u_ant3``). The top ``dme_top`` holds the
shared logic, the clock and reset generation and 4 of the 12 SRAMs.

Every figure of this document is normative. Where a behaviour is called
unspecified, a test must not depend on it.

The RTL was frozen at commit 9e09a08. Every later change needs a reason from
a report, a review or a failing test, and is recorded in
``runs/rtl_changes.rst``.

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The four clocks are listed below. The SDC names are the same at both levels.

=========  ==========================================  ===========
Clock      Source                                      Period (ns)
=========  ==========================================  ===========
clk_smp    port ``clk_smp``                            8.695
clk_s2     divide-by-2 of clk_smp in ``dme_clkgen``    17.390
clk_s4     divide-by-4 of clk_smp in ``dme_clkgen``    34.780
hclk       port ``hclk``, asynchronous to the others   10.000
=========  ==========================================  ===========

The divider flops run on clk_smp. clk_s2 toggles at every clk_smp rising edge.
clk_s4 toggles only at the clk_smp edges where clk_s2 rises, so that clk_s2 and
clk_s4 rise together. The divider flops take the sample-domain reset
synchronously, one clk_smp cycle after the reset synchronizer releases, so that
a divided clock stops low and never gives a short pulse. Each of the four clock
roots leaves ``dme_clkgen`` through a clock mux wrapper that selects clk_smp
when ``test_mode`` is 1. The clk_smp root passes a delay cell and a like mux
whose other input is the undelayed clk_smp, with its select also on
``test_mode``, so that all roots leave the generator within 0.1 ns of each
other in ``func`` and bypass alike in ``shift``.

An RTL assertion in ``dme_clkgen`` checks that clk_s4 rises only at a clk_smp
edge where clk_s2 also rises.

2.2 Modes
---------

Two timing modes exist. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1 and a 25 MHz clock on the ``clk_smp`` port reaches every
flop and SRAM through the bypass muxes.

2.3 Resets
----------

``rst_n`` resets the sample domain (every clk_smp, clk_s2 and clk_s4 flop,
the divider and the register file). It is asserted asynchronously and released
through one two-flop synchronizer on clk_smp. ``hresetn`` resets the AHB
domain through its own two-flop synchronizer on hclk. In ``test_mode`` each
reset wrapper passes its port straight to the flops. SRAM contents are not
reset.

The effect of each reset is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Own domain
     - Seen by the other domain
   * - ``rst_n`` alone
     - The sample domain returns to its reset state. The register file takes
       its reset values, the model goes idle, the output FIFO empties and
       ``out_valid`` is 0. Sample inputs are ignored. Bank 0 becomes the
       active bank.
     - An AHB access in flight ends with ERROR, or with OKAY if its
       acknowledge had already passed the hclk synchronizer
       (doc/interface.rst). While the sample domain is in reset or not yet
       ready, every access to a sample-domain address ends with ERROR. ID
       reads stay OKAY.
   * - ``hresetn`` alone
     - The AHB side returns to idle. ``ahb_hreadyout`` is 1 and ``ahb_hresp``
       is OKAY.
     - The sample domain keeps running with its registers. A transfer that has
       not reached the clk_s4 side is dropped whole. A transfer that has
       reached it completes whole.

The hclk to clk_s4 handshake (doc/interface.rst) is cleared at both ends when
either reset is asserted. A foreign reset is synchronized into the receiving clock
before it clears anything, and the request and acknowledge toggles pass one
stage more than that clear, so that a toggle cleared by a reset is never taken
for a new transfer.

The minimum assertion length of either reset is 140 ns (four clk_s4 periods).
It covers the two-flop synchronizers, the divider start and the three clk_s4
periods that a synchronized clear needs to reach the far end of the handshake.

Let E0 be the first rising edge of clk_smp at which the first synchronizer
stage samples ``rst_n`` high. The sample domain leaves reset at E0+1, the
divided clocks first rise at E0+3 and slot 0 (section 3.1) is the sample
presented to the input ports at edge E0+4. Samples and ``in_epoch`` presented
at earlier edges are ignored.

The flops that drive the enable, write enable, address and data of the
coefficient SRAMs (the sequencer, the register file and the clk_s4 end of the
AHB request handshake) take ``rst_n`` through two more clk_smp flops. Their
reset is asserted at the second rising clk_smp edge after ``rst_n`` falls,
when the divider has stopped, so that no coefficient SRAM input moves while a
clk_s4 edge is on its way to the macros. It is released at E0+2, before the
first clk_s4 edge. A window write in flight at ``rst_n`` therefore takes place
whole or not at all, and no other word changes.

The AHB side leaves reset two hclk edges after ``hresetn`` rises, through its
synchronizer. A transfer may start from the third rising hclk edge after
``hresetn`` rises; one presented earlier is ignored and answered OKAY, as the
bus master is held in the same reset.

The AHB side accepts a sample-domain access only once a ready flag from the
released clk_s4 side has passed its synchronizer. That takes at most
10 clk_s4 periods after E0.

3. Data path
============

3.1 Slots and input samples
---------------------------

Every clk_smp cycle after reset is one sample slot, numbered from slot 0. The
sample of antenna a in slot n is

    x_a[n] = in<a>_valid ? in<a>_data : 0

with I in bits 15:8 and Q in bits 7:0, each an 8-bit two's complement value.
An invalid slot is stored as zero, and the pointers and the phase accumulator
advance as in any other slot. Samples of slots before slot 0 read as zero
(x_a[m] = 0 for m < 0), whatever the SRAMs hold after power-up.

3.2 Delay and interpolation
---------------------------

For each slot the model (section 4) gives a target delay tau in samples with
36 fraction bits. tau is a 49-bit two's complement sum that never wraps
(section 4.2). It is split into an integer delay Dt and a fractional delay mu:

=======================  ===============================  ================
tau                      Dt                               mu
=======================  ===============================  ================
tau < 0                  0                                0 (clamp flag)
tau >= 2048 x 2^36       2047                             1023 (clamp flag)
otherwise                tau[46:36]                       tau[35:26]
=======================  ===============================  ================

The usable integer delay range is 0 to 2,047 samples. The integer delay used,
D[n], moves towards Dt by at most one sample per slot:

    D[n] = D[n-1] + clamp(Dt[n] - D[n-1], -1, +1),  D[-1] = 0

and the step flag is set in every slot where D[n] differs from Dt[n]. The
fractional delay is used as given (mu[n] = mu of slot n).

The interpolator evaluates the stream at position n - 2 - D[n] - mu[n]/1024.
With m = n - 2 - D[n] the four taps are

    a_m1 = x[m+1],  a_0 = x[m],  a_p1 = x[m-1],  a_p2 = x[m-2]

so the newest tap is x[n-1-D] and the oldest x[n-4-D]. At D = 2047 the oldest
tap is x[n-2051].

3.3 Farrow interpolator
-----------------------

I and Q are interpolated alike with integer Lagrange coefficients scaled by 6.
``>>>`` is an arithmetic shift right (rounding towards minus infinity). The
parameter ``INTERP_ORDER`` selects the order, 3 (cubic) or 2 (quadratic).

===========  ==========================================  =========================
Coefficient  INTERP_ORDER = 3                            INTERP_ORDER = 2
===========  ==========================================  =========================
C3           -a_m1 + 3 a_0 - 3 a_p1 + a_p2               0
C2           3 a_m1 - 6 a_0 + 3 a_p1                     3 a_m1 - 6 a_0 + 3 a_p1
C1           -2 a_m1 - 3 a_0 + 6 a_p1 - a_p2             3 a_p1 - 3 a_m1
C0           6 a_0                                       6 a_0
===========  ==========================================  =========================

With t = mu (0 to 1023):

    h2 = C2 + ((C3 * t) >>> 10)
    h1 = C1 + ((h2 * t) >>> 10)
    h0 = C0 + ((h1 * t) >>> 10)
    y  = sat11((h0 * 683 + 512) >>> 10)

sat11 saturates to -1024 to 1023. y is about four times the interpolated
sample.

3.4 Fringe rotator
------------------

The phase phi[n] is a 48-bit unsigned fraction of a turn (section 4.4). Its
top ten bits p = phi[47:38] address a quarter-wave table T of 256 entries:

    T(i) = round(511 * sin(2 pi (i + 0.5) / 1024)),  i = 0 to 255

With q = p[9:8] and i = p[7:0]:

=====  ==============  ==============
q      s (sine)        c (cosine)
=====  ==============  ==============
0      T(i)            T(255 - i)
1      T(255 - i)      -T(i)
2      -T(i)           -T(255 - i)
3      -T(255 - i)     T(i)
=====  ==============  ==============

round() rounds half away from zero. The rotated sample is

    r_I = sat12((y_I * c + y_Q * s + 512) >>> 10)
    r_Q = sat12((y_Q * c - y_I * s + 512) >>> 10)

sat12 saturates to -2048 to 2047. This is y multiplied by exp(-j 2 pi phi).

3.5 Combiner
------------

With the weights w_a (16-bit two's complement, 0x4000 is unity):

    out_I[n] = sat16((sum_a w_a * r_aI[n] + 8192) >>> 14)
    out_Q[n] = sat16((sum_a w_a * r_aQ[n] + 8192) >>> 14)

``out_data`` carries out_I in bits 31:16 and out_Q in bits 15:0. A weight
change, like a change of REF_SHIFT or ANT_SHIFT, takes effect at an
unspecified slot within 64 slots of its AHB write, because slots still in the
pipeline may already use it. The host changes them where that does not
matter.

3.6 Reference and requantization
--------------------------------

sat4 saturates to -8 to 7. The reference of slot n is

    ref_I[n] = sat4(out_I[n] >>> REF_SHIFT),  ref_Q alike

and the requantized antenna stream is

    v_aI[n] = sat4(r_aI[n] >>> ANT_SHIFT),  v_aQ alike

3.7 Output FIFO
---------------

Combined samples enter the output FIFO in slot order, one per slot. The FIFO
holds exactly 1,024 samples, counting every stage from the SRAMs to
``out_data``. A sample that arrives while the FIFO holds 1,024 is discarded:
the combiner never stalls, the loss counter (LOSS) counts it, and the sticky
flag OVERFLOW is set. Because the input never stops, output pauses accumulate:
once the demodulator has held ``out_ready`` low for about 1,024 slots in total
(less the samples in flight ahead of the FIFO, given in interface.rst), the
next sample is lost. When the FIFO is empty, ``out_valid`` is 0 (underflow is
not an error).

``out_valid`` and ``out_data`` follow the usual valid/ready rule: once
``out_valid`` is 1 it stays 1 with ``out_data`` unchanged until a cycle with
``out_ready`` 1. The transfers carry slots 0, 1, 2 and so on in order, minus
discarded slots.

3.8 Latencies
-------------

The port-to-port latencies, LAT_IO and REF_LATENCY, are given in
doc/interface.rst. The correlator alignment of section 5 counts in slots, not
cycles.

4. Delay and phase model
========================

4.1 Timeline
------------

The host loads a bank of coefficients, writes CTRL.ARM and waits for
STATUS.ARMED. The next ``in_epoch`` (slot e) starts the timeline: slot e is
timeline sample 0, and tick k covers slots e + 4k to e + 4k + 3. An
``in_epoch`` while the model is not armed is ignored. ``in_epoch`` is taken
whatever the valid bits of its slot say. Writing CTRL.STOP, or
CTRL.ARM while running, returns the model to idle. When idle or armed the
model gives tau = 0, phi = 0 and rate 0 (the accumulator holds 0). The slot at
which a STOP takes effect is unspecified.

SEG_LEN, N_INT and SKY_RATIO are sampled when ARM is written and hold until
the next ARM. SEG_LEN counts ticks (128 to 65,535) and N_INT counts slot pairs
(16 to 16,383).

The sequencer takes a STOP, or an ARM while running, two clk_s4 cycles before
the partitions, and the tracking loop takes an ARM in the same cycle as the
sequencer. A segment 15 check whose preload tick (section 4.3) is one of the
last three ticks that the partitions run sets no SWAP_LATE, and a pending
request is then taken as for an idle model.

4.2 Segments and forward differences
------------------------------------

A segment lasts SEG_LEN ticks. Segment j of the timeline uses the coefficients
F0 to F3 of segment (j mod 16) of the active bank. Each is a 48-bit two's
complement value with 36 fraction bits. Within a segment, at tick offset kk:

    f0(0) = F0,  f1(0) = F1,  f2(0) = F2
    f0(kk+1) = f0(kk) + f1(kk)
    f1(kk+1) = f1(kk) + f2(kk)
    f2(kk+1) = f2(kk) + F3

all modulo 2^48. The delay of every slot of tick kk is

    tau = f0(kk) + (dcorr << 12)

where dcorr is the segment's delay correction (section 6). Both terms are
sign-extended to 49 bits, so that tau never wraps and a correction that moves
tau beyond the usable range is clamped (section 3.2).

4.3 Segment sequencing and bank swap
------------------------------------

Two ticks of each segment matter to the sequencer:

==============  ================  ==============================================
Tick offset     Name              Action
==============  ================  ==============================================
SEG_LEN - 96    preload           The next segment's F0 to F3 are read from the
                                  active bank and sent to every model.
SEG_LEN - 40    preparation       Corrections are sampled (section 6.3) and the
                                  next segment's phase offset and rate are
                                  computed.
==============  ================  ==============================================

At the preload tick of bank segment 15, the sequencer looks at
CTRL.SWAP_REQ. If it is set, the active bank changes at that tick, SWAP_REQ
clears and segment 0 of the new bank is preloaded. If it is not set, the host
is late: the sticky flag SWAP_LATE is set, nothing is preloaded, and at the
segment boundary the current segment is extended by SEG_LEN ticks. An extended
segment keeps running its forward differences and its phase rate, without a
phase reload and without new corrections. The check is repeated at the
extended segment's preload tick.

ARM loads segment 0 of the active bank into every model, computes its phase
offset and rate with zero corrections and then sets STATUS.ARMED. Timeline
segment 0 is bank segment 0.

4.4 Phase accumulator
---------------------

SKY_RATIO (R) is a 32-bit unsigned value with 24 fraction bits, the sky
frequency over the sample rate (73.04 at 8.4 GHz). For each segment the model
computes, from the segment's F0 and F1, its delay correction dcorr and phase
correction pcorr:

    tau0   = F0 + (dcorr << 12)                       (49-bit, as tau)
    offset = ((R * tau0)[59:12] + (pcorr << 24)) mod 2^48
    rate   = (R * F1)[61:14]

The products are signed (R unsigned, tau0 and F1 two's complement) and exact;
the bit ranges select from the full product. phi of the segment's first slot
is offset, and each following slot adds rate modulo 2^48:

    phi[e + 4 K] = offset       (K the segment's first tick)
    phi[n + 1]   = phi[n] + rate

An extended segment keeps adding its rate. The reload lands on the named slot
exactly. The 48-bit offset and rate registers are written on clk_s4 and read
by the clk_smp accumulator's reload mux in one clk_smp cycle, without any
multicycle exception.

4.5 Clamp and step flags
------------------------

A partition raises its clamp flag for each tick whose tau lies outside 0 to
2048 x 2^36 - 1, and its step flag for each slot whose integer delay differs
from the target (section 3.2). The register file gathers them as sticky flags
per antenna.

5. Correlators
==============

While the timeline runs, each partition correlates its requantized stream v
with the reference in windows of N_INT slot pairs. Window w covers slots
e + 2 N_INT w to e + 2 N_INT (w + 1) - 1. With z1 * conj(z2) computed in
integers,

    E = sum over the window of v[n+1] * conj(ref[n])
    P = sum over the window of v[n]   * conj(ref[n])
    L = sum over the window of v[n-1] * conj(ref[n])

Each of E_I, E_Q, P_I, P_Q, L_I, L_Q is a 24-bit two's complement sum. At the
end of each window the six sums are copied to the dump registers and the
accumulators restart. The L sum of the first window uses v of the slot before
the epoch, taken from the idle data path. A window whose last slot runs
before a STOP takes effect is dumped, and its last E term takes v of the next
slot from the idle data path. A window that a STOP cuts is not dumped.
The dump registers reset to 0.

6. Tracking loop
================

6.1 Detectors and filter
------------------------

After each dump the loop processes antennas 0 to 3 in turn. With LOOP_EN set:

    e_phi = P_I >= 0 ? P_Q : -P_Q
    e_tau = (abs(E_I) + abs(E_Q)) - (abs(L_I) + abs(L_Q))

    acc_phi[a] = acc_phi[a] + (e_phi >>> KI)        (all in 32 bits)
    pcorr[a]   = acc_phi[a] + (e_phi >>> KP)
    acc_tau[a] = acc_tau[a] - (e_tau >>> KI)
    dcorr[a]   = acc_tau[a] - (e_tau >>> KP)

acc and corr values are 32-bit two's complement and wrap. KP and KI are 0 to
31. ARM also clears the corrections that each model holds. pcorr counts 2^-24 turns and dcorr 2^-24 samples. Both loops are negative
feedback: an antenna whose phase leads the reference gets a positive pcorr,
which the rotator subtracts, and one that lags in delay (early power above
late power) gets a smaller delay. With LOOP_EN clear the
loop changes nothing. ARM clears every acc and corr to zero.

From an ARM until STATUS.ARMED next rises, every dump that reaches the loop
is dropped, so a window that ended before the ARM changes neither the loop
nor the models. The loop does not see a STOP, so a window dumped at a STOP
(section 5) still updates it.

6.2 Broadcast
-------------

The loop broadcasts each antenna's new dcorr and pcorr to the four models. A
model keeps the last values sent for its antenna.

6.3 Corrections and segment reloads
-----------------------------------

A model samples its held dcorr and pcorr at the preparation tick, and they
apply to the whole next segment (section 4.4). A correction from window w
applies at the first preparation tick at least 32 ticks after the tick that
holds the window's last slot. It never applies at a preparation tick that
comes before that last slot. Between these two bounds it is unspecified which
segment takes it first. Tests choose SEG_LEN and N_INT so that no window ends
in that interval.

7. Register port
================

The register port, with its transfers, handshake, register map and the
outcome of conflicting requests, is specified in doc/interface.rst.

8. Ports
========

8.1 Top ports
-------------

The ports of ``dme_top`` are listed with their timing in doc/interface.rst.

8.2 Partition ports
-------------------

Every partition port is registered inside the partition, and the top
registers the other end. The ports are listed below.

==================  ===  =====  =========  ===================================================
Port                Dir  Width  Clock      Function
==================  ===  =====  =========  ===================================================
clk_smp             in   1                 sample clock
clk_s2              in   1                 divide-by-2 clock
clk_s4              in   1                 divide-by-4 clock
rst_n               in   1      async      synchronized sample-domain reset, active low
scan_en             in   1                 scan enable
scan_in             in   2                 scan chain inputs
scan_out            out  2                 scan chain outputs (0 in RTL)
ant_id              in   2      static     antenna number, tied in the top
smp_data            in   16     clk_smp    sample x[n] (already zero when invalid)
smp_epoch           in   1      clk_smp    epoch strobe, with the sample of its slot
ref_data            in   8      clk_smp    reference, I in 7:4, Q in 3:0
rot_data            out  24     clk_smp    rotated sample, I in 23:12, Q in 11:0
cfg_seg_len         in   16     clk_s4     SEG_LEN
cfg_n_int           in   14     clk_s4     N_INT
cfg_sky_ratio       in   32     clk_s4     SKY_RATIO
cfg_ant_shift       in   4      clk_s4     ANT_SHIFT
cmd_arm             in   1      clk_s4     one-cycle ARM command
cmd_stop            in   1      clk_s4     one-cycle STOP command
coef_valid          in   1      clk_s4     coefficient broadcast strobe
coef_ant            in   2      clk_s4     antenna of the coefficient
coef_idx            in   2      clk_s4     F0 to F3
coef_data           in   48     clk_s4     coefficient value
corr_valid          in   1      clk_s4     correction broadcast strobe
corr_ant            in   2      clk_s4     antenna of the correction
corr_delay          in   32     clk_s4     dcorr
corr_phase          in   32     clk_s4     pcorr
seg_preload         out  1      clk_s4     one-cycle strobe at each preload tick
armed               out  1      clk_s4     ARM done, waiting for an epoch
running             out  1      clk_s4     timeline running
flag_clamp          out  1      clk_s4     clamp event this tick
flag_step           out  1      clk_s4     step-limit event, held for one clk_s4 cycle
dump_toggle         out  1      clk_s2     toggles when new dump values are held
dump_data           out  144    clk_s2     E_I, E_Q, P_I, P_Q, L_I, L_Q, E_I in 143:120
==================  ===  =====  =========  ===================================================

The SRAM wrappers are instantiated directly in the level that owns them, as
``u_dbuf_ram0`` and ``u_dbuf_ram1`` in ``dme_ant`` and ``u_ofifo_ram0``,
``u_ofifo_ram1``, ``u_coef_ram0`` and ``u_coef_ram1`` in ``dme_top``. Each
wrapper holds its macro as ``u_sram``. The clock roots leave ``dme_clkgen``
(instance ``u_clkgen``) through the mux wrappers ``u_mux_smp``, ``u_mux_s2``,
``u_mux_s4`` and ``u_mux_hclk``, each holding its kit cell as ``u_cell``.

The partition has no parameter override. ``INTERP_ORDER`` is a parameter of
``dme_ant_farrow`` with its default set in the source.

The top's sequencer answers a ``seg_preload`` of partition 0 (all four are in
step) by sending the 16 coefficients of the next segment, four per antenna, on
consecutive clk_s4 cycles within 24 clk_s4 cycles of the strobe. ARM is sent as ``cmd_arm`` together with the 16
coefficients of bank segment 0.
