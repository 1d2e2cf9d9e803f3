.. ===========================================================================
.. interface.rst : Dornie-DME ports, registers and bus timing
.. ===========================================================================

======================================
Dornie-DME interface
======================================

1. Design
=========

Seen from outside, ``dme_top`` has three interfaces. Four antenna sample
streams enter on clk_smp, one combined stream leaves on clk_smp with
valid/ready flow control, and an AHB-Lite slave on hclk gives the host the
coefficient banks, the commands and the status. This document gives what a
testbench observes at those ports, cycle by cycle where the design fixes it.
The function behind the ports (delay model, interpolation, rotation,
combining and tracking) is given in doc/specification.rst.

Every figure here is normative. Where the order of two events is called
free, a test must accept each of the outcomes listed.

2. Ports
========

2.1 Top ports
-------------

The ports of ``dme_top`` are grouped by interface below.

====================  ===  =====  =======  ========================================
Port                  Dir  Width  Clock    Function
====================  ===  =====  =======  ========================================
clk_smp               in   1               sample clock, 115 MHz
hclk                  in   1               AHB clock, 100 MHz
rst_n                 in   1      async    sample-domain reset, active low
hresetn               in   1      async    AHB reset, active low
in0_data..in3_data    in   16     clk_smp  antenna samples, I in 15:8, Q in 7:0
in0_valid..in3_valid  in   1      clk_smp  sample valid per antenna
in_epoch              in   1      clk_smp  epoch strobe
out_data              out  32     clk_smp  combined sample, I in 31:16, Q in 15:0
out_valid             out  1      clk_smp  output valid
out_ready             in   1      clk_smp  output ready
ahb_hsel              in   1      hclk     AHB-Lite slave select
ahb_haddr             in   12     hclk     address
ahb_htrans            in   2      hclk     transfer type
ahb_hwrite            in   1      hclk     write
ahb_hsize             in   3      hclk     size
ahb_hburst            in   3      hclk     burst (ignored)
ahb_hprot             in   4      hclk     protection (ignored)
ahb_hwdata            in   32     hclk     write data
ahb_hready            in   1      hclk     bus ready
ahb_hrdata            out  32     hclk     read data
ahb_hreadyout         out  1      hclk     slave ready
ahb_hresp             out  1      hclk     response (1 is ERROR)
test_mode             in   1      static   clock and reset bypass
scan_en               in   1      static   scan shift enable
scan_in               in   10     shift    chains 0 to 7 feed u_ant0 to u_ant3
scan_out              out  10     shift    chains 8 and 9 are top flops
====================  ===  =====  =======  ========================================

In the functional mode ``test_mode`` and ``scan_en`` are held at 0. The scan
chains and the shift mode are described in doc/integration.rst.

2.2 Sample inputs
-----------------

Every rising edge of clk_smp samples the four data ports, the four valid bits
and ``in_epoch``, and every edge from slot 0 on is one slot (section 3.2). The
inputs have no flow control. A sample whose valid bit is 0 still takes its
slot and is stored as zero. ``in_epoch`` is taken with the sample of its slot
whatever the valid bits say, and it is ignored unless STATUS.ARMED is set.

2.3 Combined output
-------------------

``out_data`` and ``out_valid`` are launched from flops at the east edge, and
``out_ready`` is sampled at the rising edge of clk_smp. A transfer takes place
at every edge at which ``out_valid`` and ``out_ready`` are both 1. No output
depends combinationally on ``out_ready``. Once ``out_valid`` is 1 it stays 1
with ``out_data`` unchanged until a transfer. The transfers carry slots 0, 1,
2 and so on in order, minus discarded slots.

``out_valid`` rises at edge E0+40 with the sample of slot 0 (section 3.2). With
``out_ready`` held high it then stays 1, and one transfer takes place in every
cycle. After a pause of ``out_ready`` the transfers resume in the first cycle
with ``out_ready`` at 1, again one per cycle.

The output FIFO holds 1,024 samples, counting every stage from its write
register to ``out_data``. With ``out_ready`` high, 6 samples are in it at every
edge. Each cycle in which ``out_valid`` is 1 and ``out_ready`` is 0 adds one
sample, and because the combiner delivers one sample per slot without pause,
the level never falls again until the next ``rst_n``. A sample that reaches
the write register while the FIFO holds 1,024 is discarded, and a sample
transferred in the same or the previous cycle still counts as held, because
``out_ready`` reaches the count through one register. It is counted in LOSS
and sets FLAGS.OVERFLOW. Once such pauses since ``rst_n`` add up to N cycles,
with N at least 1,018, LOSS reads N - 1,017, or one more where a transfer
came in the cycle before a discard (run ``fifo``: 1,351 cycles, LOSS 335).

2.4 Latencies
-------------

The latencies are fixed by the design and listed below. A latency from port
to port counts rising clk_smp edges from the edge that samples the input to
the edge that launches the output.

+-------------------------------------------------------------+--------+
| Path                                                        | Cycles |
+=============================================================+========+
| LAT_IO, ``in<a>_data`` of slot n to ``out_data`` of slot n  | 36     |
| (FIFO empty, ``out_ready`` 1, any delay)                    |        |
+-------------------------------------------------------------+--------+
| REF_LATENCY, edge launching partition ``rot_data`` of slot  | 8      |
| n to the edge at which the top launches ``ref_data`` of     |        |
| slot n                                                      |        |
+-------------------------------------------------------------+--------+

LAT_IO is made up of the stages below, counted from the edge t that samples
``in<a>_data`` of slot n.

=============  ==============================================================
Edge           Stage
=============  ==============================================================
t              input port register
t+1            partition feed register launches ``smp_data``
t+2            partition samples ``smp_data``
t+25           partition launches ``rot_data``, 23 edges after sampling
t+26 to t+30   combiner input register, weighting, two adder stages and the
               combined sample register
t+31           FIFO write register
t+32 to t+35   SRAM write, SRAM read, read register and prefetch queue
t+36           ``out_data`` launched
=============  ==============================================================

The combined sample of slot n also feeds the reference, and ``ref_data`` of
slot n is launched at t+33. Note that the interpolator reads x[n-2-D] for
slot n (specification section 3.2), so an impulse at the input of slot k
appears in the output of slot k+2 at zero delay, 38 edges after it was
sampled.

2.5 Neighbour clock
-------------------

The neighbours that exchange samples with the block on clk_smp balance their
trees to the 5.1 ns insertion limit at the slow corner. The SDC models them
with the virtual clock ``clk_smp_neighbour``, which launches ``in*`` and
``out_ready`` and holds ``out_data`` and ``out_valid``.

A neighbour's tree is a balanced tree of the same cells and wires, so its
latency scales with the corner as this block's own does. The latency of
``clk_smp_neighbour`` at each corner is 5.1 ns times the ratio of this
block's mean clk_smp register arrival at that corner to its mean at the slow
corner, from the routed run T5 (flat, extracted, functional mode).

========  ======================  =======  ==========================
Corner    Mean clk_smp arrival    Ratio    Neighbour latency
========  ======================  =======  ==========================
slow      4.681 ns                1.000    5.10 ns
typical   2.952 ns                0.631    3.22 ns
fast      1.998 ns                0.427    2.18 ns
========  ======================  =======  ==========================

The SDC picks the figure of the one corner whose cell library is loaded, as
sign-off loads one corner a session. A flow session with several corners
takes the slow figure.

3. Resets
=========

3.1 Lengths
-----------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own clock. Their minimum lengths are listed below.

=========  ==============  ==================  ================================
Reset      Minimum (ns)    Clocks that run     Released through
=========  ==============  ==================  ================================
rst_n      140             clk_smp and hclk    two flops on clk_smp
hresetn    140             clk_smp and hclk    two flops on hclk
=========  ==============  ==================  ================================

Both clocks must run throughout either reset, because each reset also clears
the far end of the hclk to clk_s4 handshake, which is clocked by the other
clock. The 140 ns cover four clk_s4 periods, enough for the synchronizers, the
divider start and the three clk_s4 periods that a synchronized clear needs to
reach the far end of the handshake. The two resets may be asserted and
released in any order. In ``test_mode`` each reset port drives its flops
directly.

3.2 Sample-domain reset
-----------------------

Asserting ``rst_n`` sets ``out_valid`` and ``out_data`` to 0 at once and
empties the output FIFO. The registers take their reset values and bank 0
becomes the active bank. The coefficient SRAMs keep their contents.

The release is counted from edge E0, the first rising edge of clk_smp at which
the first synchronizer stage samples ``rst_n`` high. The events that follow are
listed below.

=======  ====================================================================
Edge     Event
=======  ====================================================================
E0       first synchronizer stage samples ``rst_n`` high
E0+1     sample domain leaves reset
E0+3     clk_s2 and clk_s4 rise for the first time, ready flag set
E0+4     slot 0, the first edge at which samples and ``in_epoch`` are taken
E0+40    ``out_data`` of slot 0 launched, ``out_valid`` rises
=======  ====================================================================

Samples and ``in_epoch`` presented at edges before E0+4 are ignored.

The AHB side serves a sample-domain access only once the ready flag, set by
the clk_s4 edge at E0+3, has passed two hclk flops. Until then every access to
a sample-domain address ends with ERROR after one wait state, while ID and
unmapped addresses answer OKAY. An access whose address phase is sampled at
the second rising hclk edge after E0+3 or later is served, or one edge later
if the synchronizer resolves late. An access sampled earlier ends with ERROR.

3.3 AHB reset
-------------

Asserting ``hresetn`` sets ``ahb_hreadyout`` to 1, ``ahb_hresp`` to OKAY and
``ahb_hrdata`` to 0 at once. The sample domain keeps running with its
registers and its output stream.

The AHB side leaves reset two hclk edges after ``hresetn`` rises. A transfer
may start from the third rising hclk edge after ``hresetn`` rises. One
presented earlier is ignored and answered OKAY without a wait state, as the
bus master is held in the same reset. The clk_s4 side learns of the reset and
of its release through two clk_s4 flops, and holds a new request until the
release has passed them. The first sample-domain access after ``hresetn``
alone therefore takes up to 25 hclk cycles of data phase, or 32 for a
coefficient window read, against the 19 and 26 of section 4.3.

3.4 Resets during traffic
-------------------------

The outcome of a reset that meets traffic is listed below.

+------------------------------+---------------------------------------------+
| Event                        | Outcome at the ports                        |
+==============================+=============================================+
| ``rst_n`` during a           | The access ends with ERROR within five hclk |
| sample-domain access         | edges of the assertion, or with OKAY within |
|                              | three if its acknowledge had already passed |
|                              | the two-flop hclk synchronizer. A write     |
|                              | took place whole or not at all, and one     |
|                              | that ended OKAY took place.                 |
+------------------------------+---------------------------------------------+
| ``rst_n`` during output      | ``out_valid`` falls at once. The samples in |
| traffic                      | the FIFO are lost and are not counted in    |
|                              | LOSS, which is reset.                       |
+------------------------------+---------------------------------------------+
| ``hresetn`` during an access | The bus side returns to idle at once. An    |
|                              | access that has not reached the clk_s4 side |
|                              | is dropped whole, and one that has reached  |
|                              | it completes whole in the sample domain.    |
+------------------------------+---------------------------------------------+
| ``hresetn`` during output    | No effect on the samples or the output.     |
| traffic                      |                                             |
+------------------------------+---------------------------------------------+
| Both resets                  | Each domain behaves as in sections 3.2 and  |
|                              | 3.3. Sample-domain accesses end with ERROR  |
|                              | until the ready flag has passed.            |
+------------------------------+---------------------------------------------+

3.5 Test mode
-------------

With ``test_mode`` at 1 and ``scan_en`` at 0, every clock root is the
``clk_smp`` port, the AHB clock included, and the ``hclk`` port is not used.
The bus is then sampled at the rising edges of clk_smp. Each reset port drives
its flops directly, without a synchronizer, and the minimum lengths of section
3.1 still apply. The outcome at the register port is listed below, with edges
counted on clk_smp.

+------------------------------+---------------------------------------------+
| Event                        | Outcome at the ports                        |
+==============================+=============================================+
| ``hresetn`` asserted         | ``ahb_hreadyout`` is 1 and ``ahb_hresp``    |
|                              | OKAY at once.                               |
+------------------------------+---------------------------------------------+
| ``hresetn`` released         | A transfer sampled at the first rising edge |
|                              | after the release is served. The registers  |
|                              | of the sample domain keep their values.     |
+------------------------------+---------------------------------------------+
| ``rst_n`` asserted           | The registers take their reset values at    |
|                              | once. A sample-domain access sampled after  |
|                              | the assertion ends with ERROR, one in       |
|                              | flight ends as in section 3.4, and ID and   |
|                              | unmapped addresses answer OKAY.             |
+------------------------------+---------------------------------------------+
| ``rst_n`` released           | The ready flag is set at the first rising   |
|                              | edge and passes two flops. A sample-domain  |
|                              | access sampled at the first or second edge  |
|                              | ends with ERROR, and one sampled at the     |
|                              | third edge or later is served.              |
+------------------------------+---------------------------------------------+

The sample path has no slot timing in test mode, because clk_s2 and clk_s4
run at the clk_smp rate. With every valid bit low and the model idle, every
output transfer carries zero.

4. Register port
================

4.1 Transfers
-------------

The AHB-Lite slave accepts only 32-bit transfers (HSIZE = 2) to word
addresses. Any other size ends with a two-cycle ERROR response.
``ahb_haddr[1:0]``, ``ahb_hburst`` and ``ahb_hprot`` are ignored. A transfer
starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are sampled high
together, so NONSEQ and SEQ are alike and IDLE and BUSY are ignored.

Only one transfer is in progress at a time. Every transfer gets at least one
wait state, and the next address phase is taken in the last cycle of the data
phase, the second cycle of an ERROR response included. ``ahb_hwdata`` is
sampled at the end of the first cycle of the data phase. ``ahb_hrdata`` is
valid in the last cycle of a read and is 0 in the last cycle of a write or of
an ERROR.

Three kinds of access are served in the hclk domain. ID reads and writes
return the ID value or are ignored, accesses to unmapped addresses read 0 or
are ignored, and all of them end OKAY whatever the state of the sample
domain. A transfer of another size ends with ERROR. Every other register lives
in the sample domain and is reached through the handshake of section 4.2, with
wait states until the clk_s4 side answers. While the sample domain is in reset
or not yet ready, such an access ends with ERROR after one wait state.

4.2 Handshake
-------------

The AHB side holds address, write data and direction in hclk flops without
reset and toggles a request. The clk_s4 side synchronizes the request in two
flops and one stage more, performs the access in one clk_s4 cycle and toggles
an acknowledge with held read data and response, which the AHB side
synchronizes alike. An access that meets a reset of either domain ends with
ERROR, except as section 3.4 gives, and a write then took place whole or not
at all.

4.3 Bus timing
--------------

The length of each kind of access is listed below. The data phase is counted
in hclk cycles from the edge that samples the address phase to the edge that
ends the data phase, so one wait state gives 2 cycles.

==================================================  =======  ===========  ========
Access                                              Served   Data phase   Response
==================================================  =======  ===========  ========
ID, unmapped address                                hclk     2            OKAY
Any size other than 32 bits                         hclk     3            ERROR
Sample-domain address, sample domain not ready      hclk     3            ERROR
Register read or write, coefficient window write    clk_s4   16 to 19     OKAY
Coefficient window read                             clk_s4   23 to 26     OKAY
Coefficient window access to the active bank        clk_s4   17 to 20     ERROR
==================================================  =======  ===========  ========

An ERROR response takes two cycles with ``ahb_hresp`` at 1, the first with
``ahb_hreadyout`` at 0 and the second with ``ahb_hreadyout`` at 1.

The range of a register access follows from the crossing. The request toggle
leaves at the first edge of the data phase and waits up to one clk_s4 period
(34.78 ns) for its first clk_s4 edge. The access takes place at the third
clk_s4 edge after that, 104.34 ns later. The acknowledge is captured at the
next hclk edge and ends the data phase four hclk edges later. This gives 10 ns
plus 104.34 to 139.12 ns plus 0 to 10 ns plus 40 ns, or 16 to 19 cycles. A
window read adds two clk_s4 periods for the SRAM and its output register, and
a rejected window access adds the second ERROR cycle. These ranges hold when
every synchronizer resolves at its first edge, as in RTL simulation. In
silicon each crossing can take one receiving cycle more.

4.4 Register map
----------------

The registers are listed below. Reset values are for ``rst_n``, except ID,
which is a constant.

==============  ============  ======  ==========  ==============================================
Offset          Name          Access  Reset       Content
==============  ============  ======  ==========  ==============================================
0x000           ID            RO      0x444D4501  block identifier
0x004           CTRL          RW      0x00000000  commands and bank select (section 4.5)
0x008           STATUS        RO      0x00000000  model and bank state (section 4.5)
0x00C           FLAGS         W1C     0x00000000  sticky event flags (section 4.5)
0x010           LOSS          RW      0x00000000  15:0 discarded samples, saturating at 0xFFFF,
                                                  any write clears
0x014           SEG_LEN       RW      0x00000100  15:0 segment length in ticks, 128 to 65,535
0x018           N_INT         RW      0x00000080  13:0 window length in slot pairs, 16 to 16,383
0x01C           SKY_RATIO     RW      0x00000000  31:0 sky frequency over sample rate, 24
                                                  fraction bits
0x020           SHIFTS        RW      0x08040A08  requantization shifts and loop gains
                                                  (section 4.5)
0x030+4a        WEIGHT0..3    RW      0x00004000  15:0 weight of antenna a, two's complement,
                                                  0x4000 is unity
0x040+4a        DCORR0..3     RO      0x00000000  31:0 dcorr of antenna a, 2^-24 samples
0x050+4a        PCORR0..3     RO      0x00000000  31:0 pcorr of antenna a, 2^-24 turns
0x100+32a+4v    DUMP          RO      0x00000000  field v of antenna a, v = 0 to 5 for E_I, E_Q,
                                                  P_I, P_Q, L_I, L_Q, 24 bits sign-extended
0x800+8k+4w     COEF window   RW      not reset   word w of entry k in bank COEF_BANK
                                                  (section 4.6)
==============  ============  ======  ==========  ==============================================

Unused bits read 0 and are ignored on write. Every other address in 0x000 to
0xFFF is unmapped, including the DUMP words v = 6 and 7. Writes to ID, STATUS,
DCORR, PCORR and DUMP are ignored and end OKAY. SEG_LEN, N_INT and SKY_RATIO
are sampled when ARM is written and hold until the next ARM. SEG_LEN and N_INT
are not checked against their ranges, and a value outside them gives an
unspecified timeline. ARM clears DCORR and PCORR, and they read 0 until the
first loop update of the new run. The DUMP registers keep the last window
dumped.

A read shows an event of the sample domain once its address phase begins at
least 12 clk_s4 cycles (48 slots) after the event's slot for STATUS, 20 for
FLAGS and LOSS, and, counted from the last slot of the window, 30 for DUMP
and 50 for DCORR and PCORR. The loop updates DCORR and PCORR one antenna
after another.

4.5 Register fields
-------------------

The fields of CTRL are listed below.

=====  ==========  =================  ======================================================
Bit    Name        Access             Function
=====  ==========  =================  ======================================================
0      ARM         W1, reads 0        load segment 0 of the active bank and arm the model
1      STOP        W1, reads 0        return the model to idle
2      LOOP_EN     RW                 enable the tracking loop
3      SWAP_REQ    W1 sets, reads     request a bank swap, cleared when the swap is taken
                   pending
8      COEF_BANK   RW                 bank reached through the coefficient window
=====  ==========  =================  ======================================================

Every write to CTRL loads LOOP_EN and COEF_BANK from its data, so a write that
sets ARM, STOP or SWAP_REQ must carry their intended values. Writing 0 to
SWAP_REQ has no effect.

The fields of STATUS are listed below.

=====  ============  ============================================================
Bit    Name          Meaning
=====  ============  ============================================================
0      ARMED         ARM done in all four partitions, waiting for ``in_epoch``,
                     set at most 80 clk_s4 cycles (2.8 us) after the ARM write
                     completes
1      RUNNING       timeline running
2      ACTIVE_BANK   bank read by the sequencer
3      SWAP_REQ      swap pending, the same bit as CTRL.SWAP_REQ
=====  ============  ============================================================

The fields of FLAGS are listed below. Writing 1 to a field clears it and
writing 0 leaves it.

=====  ============  ============================================================
Bits   Name          Set by
=====  ============  ============================================================
0      OVERFLOW      an output sample discarded (section 2.3)
1      SWAP_LATE     no swap request at the preload tick of bank segment 15
2      COEF_REJECT   a coefficient window access to the active bank
7:4    CLAMP         bit 4 + a, a tick of antenna a with tau outside its range
11:8   STEP          bit 8 + a, a slot of antenna a with D different from Dt
=====  ============  ============================================================

The fields of SHIFTS are listed below.

=======  ==========  =======  ==================================================
Bits     Name        Reset    Function
=======  ==========  =======  ==================================================
3:0      ANT_SHIFT   8        requantization shift of the antenna streams
11:8     REF_SHIFT   10       requantization shift of the reference
20:16    KP          4        proportional gain shift of the loop
28:24    KI          8        integral gain shift of the loop
=======  ==========  =======  ==================================================

4.6 Coefficient window
----------------------

The window reaches bank COEF_BANK, and only while that bank is not the
active bank. Word w of entry k lies at 0x800 + 8k + 4w. Entry k holds segment
k[7:4], antenna k[3:2] and coefficient k[1:0] (F0 to F3). Word 0 is bits 31:0
and word 1 bits 47:32 of the coefficient. Bits 31:16 of word 1 read 0 and are
ignored on write.

A SWAP_REQ written while the model is idle (neither arming, armed nor
running, where arming lasts from the ARM write until ARMED) is taken in the
next clk_s4 cycle, so STATUS.ACTIVE_BANK has changed by the time the write
completes. This is how the host loads the first bank. After ``rst_n`` bank 0
is active and COEF_BANK is 0, so the host writes bank 1 through the window
with COEF_BANK at 1 and then sets SWAP_REQ.

After a STOP, or an ARM while running, that cut a segment load, a request is
taken once that load has ended, within 17 clk_s4 cycles after the STOP or ARM
write completes. After an ARM that meets the epoch and returns the model to
idle (section 5.2), it is taken once the load started by that ARM has ended,
within 18 clk_s4 cycles. An ARM written before such a load has ended waits for
it too, and a request pending then is taken first, so that the ARM loads
segment 0 of the new active bank.

While the model is arming, armed or running, a request waits for the preload
tick of bank segment 15 (specification section 4.3).

5. Conflicts
============

5.1 Coefficient store
---------------------

The host reaches only the bank that is not active, and the sequencer reads
only the active bank, so the two never meet on one SRAM. The cases where
requests meet are settled below.

+---------------------------------+--------------------------------------------+
| Case                            | Outcome                                    |
+=================================+============================================+
| Host write or read against the  | Cannot meet. They use different banks, and |
| sequencer's read                | the sequencer reads nothing in the cycle   |
|                                 | of a swap.                                 |
+---------------------------------+--------------------------------------------+
| Window access while COEF_BANK   | ERROR, nothing written, COEF_REJECT set.   |
| is the active bank              | This holds for reads too.                  |
+---------------------------------+--------------------------------------------+
| Window access in the clk_s4     | The swap is taken first. The access then   |
| cycle of a bank swap            | finds its bank active and is rejected as   |
|                                 | above. Seen from the bus, a window access  |
|                                 | made while a swap is pending ends OKAY on  |
|                                 | the inactive bank or with ERROR, and the   |
|                                 | order is free. A write that ended OKAY     |
|                                 | before the swap is in the new active bank. |
+---------------------------------+--------------------------------------------+
| Window read whose bank becomes  | OKAY, with the data read before the swap.  |
| active during its SRAM cycles   |                                            |
+---------------------------------+--------------------------------------------+
| Window access while the sample  | ERROR after one wait state, nothing        |
| domain is in reset or not ready | written, COEF_REJECT not set.              |
+---------------------------------+--------------------------------------------+
| Window write in flight at       | ERROR, or OKAY as section 3.4 gives. The   |
| ``rst_n``                       | write took place whole or not at all, and  |
|                                 | one that ended OKAY took place. A write    |
|                                 | that took place stays in the SRAM, and no  |
|                                 | other word changes.                        |
+---------------------------------+--------------------------------------------+
| SWAP_REQ reaching the register  | Counted as late. SWAP_LATE is set, the     |
| file in the clk_s4 cycle of the | segment is extended and the request is     |
| segment 15 check                | taken at the next check. Seen from the bus |
|                                 | the order is free.                         |
+---------------------------------+--------------------------------------------+
| Correction broadcast in the     | The preparation tick samples the values    |
| cycle of a preparation tick     | held before that cycle.                    |
+---------------------------------+--------------------------------------------+
| Loop corrections and segment    | A correction applies at the first          |
| reloads that overlap            | preparation tick at least 32 ticks after   |
|                                 | the tick that holds its window's last      |
|                                 | slot, and never at one before that slot.   |
|                                 | Between the two the order is free          |
|                                 | (specification section 6.3).               |
+---------------------------------+--------------------------------------------+

5.2 Commands, flags and data path
---------------------------------

The other cases where two requests meet on one register or resource are
settled below.

+---------------------------------+--------------------------------------------+
| Case                            | Outcome                                    |
+=================================+============================================+
| SWAP_REQ and ARM in one CTRL    | The swap happens first, and ARM then loads |
| write, model idle               | segment 0 of the new active bank.          |
+---------------------------------+--------------------------------------------+
| SWAP_REQ and ARM in one write,  | ARM arms again from the current active     |
| model armed                     | bank. The request waits for bank segment   |
|                                 | 15.                                        |
+---------------------------------+--------------------------------------------+
| SWAP_REQ and ARM in one write,  | ARM returns the model to idle, and the     |
| model running                   | pending swap is then taken as for an idle  |
|                                 | model (section 4.6). If the write reaches  |
|                                 | the sequencer in the cycle of the segment  |
|                                 | 15 check, the swap is taken at that check, |
|                                 | without SWAP_LATE.                         |
+---------------------------------+--------------------------------------------+
| SWAP_REQ pending when the model | The swap is taken as soon as the model is  |
| becomes idle (STOP, or ARM      | idle and any segment load in progress has  |
| while running)                  | ended (section 4.6). If the STOP or ARM    |
|                                 | write reaches the sequencer in the cycle   |
|                                 | of the segment 15 check, the swap is taken |
|                                 | at that check, without SWAP_LATE.          |
+---------------------------------+--------------------------------------------+
| ARM and STOP in one write       | STOP wins and the model is idle.           |
+---------------------------------+--------------------------------------------+
| ARM while armed                 | The model arms again. ARMED falls and      |
|                                 | rises again, and the corrections held by   |
|                                 | the models are cleared. ARMED reads 0 from |
|                                 | at most 6 clk_s4 cycles (209 ns) after the |
|                                 | write completes, so the host waits for it  |
|                                 | to fall before it waits for ARMED.         |
+---------------------------------+--------------------------------------------+
| ARM while running               | The model returns to idle, as with STOP.   |
|                                 | A second ARM is needed to arm it.          |
+---------------------------------+--------------------------------------------+
| ARM meeting the ``in_epoch``    | The model either arms again or returns to  |
| that starts the timeline        | idle, and the order is free. It never runs |
|                                 | from a partial load. It returns to idle    |
|                                 | only if the epoch started the timeline     |
|                                 | before the partitions took the ARM, and    |
|                                 | STATUS then shows neither ARMED nor        |
|                                 | RUNNING and a SWAP_REQ is taken as section |
|                                 | 4.6 gives.                                 |
+---------------------------------+--------------------------------------------+
| SEG_LEN, N_INT or SKY_RATIO     | No effect until the next ARM.              |
| written while armed or running  |                                            |
+---------------------------------+--------------------------------------------+
| WEIGHT write during traffic     | The new weight applies whole from one      |
|                                 | slot on, and the other weights are         |
|                                 | unchanged. The slot lies within 64 slots   |
|                                 | of the write (specification section 3.5).  |
|                                 |                                            |
+---------------------------------+--------------------------------------------+
| SHIFTS or LOOP_EN written       | Each field changes whole at one clk_s4     |
| during a run                    | edge. Which slot, tick or dump first sees  |
|                                 | it is free. A loop update that the change  |
|                                 | meets uses the new value for the antennas  |
|                                 | processed after it.                        |
+---------------------------------+--------------------------------------------+
| FLAGS clear in the cycle a flag | The flag stays set, since a new event wins |
| is set                          | over a clear.                              |
+---------------------------------+--------------------------------------------+
| OVERFLOW cleared while samples  | OVERFLOW stays set.                        |
| are being discarded             |                                            |
+---------------------------------+--------------------------------------------+
| LOSS written during an overflow | LOSS restarts from 0 and counts a discard  |
|                                 | of the clearing cycle, so it reads 1 when  |
|                                 | the FIFO was full then. OVERFLOW is not    |
|                                 | changed.                                   |
+---------------------------------+--------------------------------------------+
| DUMP read during a dump         | Each read returns one whole field of the   |
|                                 | old or of the new window. The six fields   |
|                                 | of an antenna are not read atomically.     |
+---------------------------------+--------------------------------------------+
| DCORR or PCORR read during a    | The old or the new value, and the order is |
| loop update                     | free.                                      |
+---------------------------------+--------------------------------------------+
