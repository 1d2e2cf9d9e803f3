.. ===========================================================================
.. integration.rst : Dornie-DME integration notes for the chip
.. ===========================================================================

======================================
Dornie-DME integration notes
======================================

1. Design
=========

Dornie-DME is handed to the chip as one hard block, ``dme_top``, a rectangle
of 3,651.84 x 1,855.98 um in IHP SG13G2. It contains four placed copies of the
hardened partition ``dme_ant`` and the shared logic with four SRAMs. The chip
sees a sample interface on the west edge, the combined output on the east
edge, the AHB-Lite port, clocks and resets on the north edge and the test
ports on the south edge. What is seen at those ports is specified in
doc/interface.rst, and the function in doc/specification.rst.

2. Hand-off views
=================

The views for the chip and the make targets that build them are listed
below. Paths are relative to the checkout, and ``build/`` is not committed.

+-------------+---------+--------------+-------------------------------------+-----------------------+
| View        | Level   | Target       | File                                | State                 |
+=============+=========+==============+=====================================+=======================+
| RTL         | both    | none         | ``rtl/``, listed in ``design.json`` | complete              |
|             |         |              | and ``designs/dme_ant.json``        |                       |
+-------------+---------+--------------+-------------------------------------+-----------------------+
| SDC, both   | both    | none         | ``constraints/dme_top_func.sdc``,   | complete              |
| modes       |         |              | ``dme_top_shift.sdc``,              |                       |
|             |         |              | ``dme_ant_func.sdc``,               |                       |
|             |         |              | ``dme_ant_shift.sdc``               |                       |
+-------------+---------+--------------+-------------------------------------+-----------------------+
| Netlist     | dme_ant | ant-synth    | ``build/dme_ant/synth/1_synth.v``   | synthesized, before   |
|             |         |              |                                     | scan                  |
+-------------+---------+--------------+-------------------------------------+-----------------------+
| Netlist     | dme_top | top-synth    | ``build/dme_top/synth.v``           | synthesized, with the |
|             |         |              |                                     | partitions as black   |
|             |         |              |                                     | boxes                 |
+-------------+---------+--------------+-------------------------------------+-----------------------+
| Netlist     | both    | top-flat     | ``build/flat/dme_top.v``,           | from placement        |
|             |         |              | ``build/flat/dme_ant.v``            |                       |
+-------------+---------+--------------+-------------------------------------+-----------------------+
| SPEF        | both    | top-flat     | ``build/flat/*_estimated.spef``     | estimated from        |
|             |         |              |                                     | placement, not        |
|             |         |              |                                     | extracted             |
+-------------+---------+--------------+-------------------------------------+-----------------------+
| LEF         | dme_ant | ant-abstract | ``build/dme_ant/abstract/``         | from placement        |
|             |         |              | ``dme_ant.lef``                     |                       |
+-------------+---------+--------------+-------------------------------------+-----------------------+
| Liberty     | dme_ant | ant-abstract | ``build/dme_ant/abstract/``         | from placement, with  |
|             |         |              | ``dme_ant_slow.lib``, ``_typ.lib``, | a trial clock tree    |
|             |         |              | ``_fast.lib``                       |                       |
+-------------+---------+--------------+-------------------------------------+-----------------------+
| LEF         | dme_top |              |                                     | not built yet         |
+-------------+---------+--------------+-------------------------------------+-----------------------+
| Liberty     | dme_top |              |                                     | not built yet         |
+-------------+---------+--------------+-------------------------------------+-----------------------+
| GDS         | both    |              |                                     | not built yet         |
+-------------+---------+--------------+-------------------------------------+-----------------------+
| Routed      | both    |              |                                     | not built yet         |
| netlist and |         |              |                                     |                       |
| extracted   |         |              |                                     |                       |
| SPEF        |         |              |                                     |                       |
+-------------+---------+--------------+-------------------------------------+-----------------------+

The flow stages exist up to placement at both levels (``make ant-place`` and
``make top-place``). The clock tree, routing, extraction and GDS stages do not
exist yet, and no single target builds every view. Sign-off reads the final
database and GDS of each level from ``build/dme_ant/final/`` and
``build/dme_top/final/`` (``signoff/dme_ant.toml`` and
``signoff/dme_top.toml``).

The timing views use three corners. The slow corner is 1.08 V and 125 C, the
typical corner 1.20 V and 25 C, and the fast corner 1.32 V with the standard
cells at -40 C and the SRAMs at -55 C, as the kit characterizes them. The
partition's Liberty views carry a clock insertion of 2.15 ns from pin to sink,
the planned mean, until the partition's own tree is built.

3. Clocks
=========

3.1 Clock ports
---------------

Two clocks enter the block, and clk_s2 and clk_s4 are divided inside it. The
clocks at the ports are listed below.

=========  =======  ============  ==================================================
Port       Mode     Period (ns)   Use
=========  =======  ============  ==================================================
clk_smp    func     8.695         master clock, 115 MHz, divided by 2 and 4 inside
hclk       func     10.000        AHB clock, 100 MHz, asynchronous to clk_smp
clk_smp    shift    40.000        scan shift clock, 25 MHz, reaches every flop and
                                  SRAM through the bypass muxes
hclk       shift                  not used, bypassed in ``test_mode``
=========  =======  ============  ==================================================

Every flop and SRAM clock pin is reached within 5.1 ns of the ``clk_smp`` port,
divider included, at the slow corner with the 5% late derate. The arrivals in
each domain, and those of clk_smp against clk_s2 or clk_s4 at crossing
registers, lie within 0.7 ns of each other. The tree aims at a nominal mean
arrival of 4.5 ns with every sink within 0.3 ns of it. The neighbours that
exchange data with the block on clk_smp balance their own trees to the same
5.1 ns. hclk has no insertion target, and the AHB budgets count from its mean
arrival inside the block.

The only asynchronous crossing is inside the block, between hclk and clk_s4.
All paths between clk_smp, clk_s2 and clk_s4 are timed as single-cycle paths,
so the chip needs no exception on the block's ports.

3.2 Port budgets
----------------

The block takes the share of each port path listed below. Every delay counts
from the block's mean clock arrival at its port registers, as the sign-off
tool's ``at_mean_arrival`` gives it, not from the clock port. Every minimum
delay is 0.

==========================================  =====  =======  =========  ==========
Ports                                       Edge   Clock    Input max  Output max
                                                            (ns)       (ns)
==========================================  =====  =======  =========  ==========
``in0_data`` to ``in3_data``, valid bits,   west   clk_smp  3.5
``in_epoch``
``out_data``, ``out_valid``                 east   clk_smp             4.3
``out_ready``                               east   clk_smp  4.3
``ahb_*`` inputs                            north  hclk     4.5
``ahb_*`` outputs                           north  hclk                5.0
``scan_in``, ``scan_en``, ``scan_out``      south  clk_smp  2.6        2.6
(functional mode)
every port (shift mode)                            clk_smp  12.0       12.0
==========================================  =====  =======  =========  ==========

Data inputs are driven by sg13g2_buf_2 and the clock ports by sg13g2_buf_8.
``out_data`` and ``out_valid`` drive 20 fF and every other output 10 fF.

The neighbours launch from trees balanced to 5.1 ns, while the block's port
registers sit near the 4.5 ns mean, so a sample or ``out_ready`` can arrive
about 0.6 ns later than a budget from the mean assumes. The functional SDC
therefore also times the maximum input delay of ``in*`` and ``out_ready``
against a virtual clock, ``clk_smp_neighbour``, with 5.1 ns of latency. Both
checks must pass.

4. Resets
=========

The two resets are active low, asserted asynchronously and released through
two-flop synchronizers inside the block. They are listed below.

=========  ==============  ==================  ===================================
Port       Minimum (ns)    Clocks that run     Domain
=========  ==============  ==================  ===================================
rst_n      140             clk_smp and hclk    sample domain (clk_smp, clk_s2,
                                               clk_s4), register file
hresetn    140             clk_smp and hclk    AHB side of the register port
=========  ==============  ==================  ===================================

Both clocks must run throughout either reset, and the two may be asserted and
released in any order. The bus master on hclk must be held in reset with
``hresetn``, because transfers presented during the AHB side's release are
ignored. Each reset port reaches only its synchronizer in the functional mode,
within 4.3 ns and without a removal check. In the shift mode both must be held
high. The behaviour at the ports after each release is given in
doc/interface.rst section 3.

5. Test mode and scan
=====================

The test ports are listed below.

===================  ============================================================
Port                 Function
===================  ============================================================
``test_mode``        1 selects clk_smp for all four clock roots and passes each
                     reset port straight to its flops
``scan_en``          1 makes every scan flop take its scan input
``scan_in[7:0]``,    two chains per partition, chains 2a and 2a+1 in ``u_ant<a>``
``scan_out[7:0]``
``scan_in[9:8]``,    two chains of top flops, stitched after placement
``scan_out[9:8]``
===================  ============================================================

In the functional mode ``test_mode`` and ``scan_en`` are static at 0. In the
shift mode both are 1 and a 25 MHz clock drives ``clk_smp``. Lockup latches
are placed where a chain passes from one clock tree to another, and no chain
ends on the first stage of a synchronizer. The SRAMs are not in the chains,
and the RTL drives ``scan_out[9:8]`` low until the top's chains are stitched.

6. Power
========

The block has one supply, VDD and VSS, at 1.2 V nominal. Its supply pins are
its TopMetal2 straps, which run horizontally across the whole width of the
die to its west and east edges, 10 um wide at a 50 um pitch, with VDD and VSS
15 um apart. Inside, the partitions' TopMetal1 straps are joined from
TopMetal2 by vias only, and the SRAM supplies (``VDD!``, ``VDDARRAY!`` and
``VSS!``) are tied to VDD and VSS. The block uses every layer up to TopMetal2,
so the chip routes nothing over it. Chip TopMetal2 that runs beside the
block's straps for over 50 um must keep 5 um from them where either line is
wider than 5 um (TM2.bR).

The static IR-drop limit of 2% per rail is counted from the block's supply
pins. Since the drops of the two levels add, it is shared as 1.0% inside each
partition, from its TopMetal1 pins to its cells, and 1.0% in the top, from
the TopMetal2 pins to the partition pins and the top's own cells. The drop of
the chip grid up to the block's pins is outside this limit.

7. Pins
=======

The pins of the current floorplan are listed below by edge. Positions are in
um from the block's lower left corner.

======  ==========================================  =====  =========================  ==============
Edge    Ports                                       Pins   Span                       Layers
======  ==========================================  =====  =========================  ==============
West    ``in0_data`` to ``in3_data``, valid bits,   69     y 903.42 to 952.56         Metal3, Metal5
        ``in_epoch``
East    ``out_data``, ``out_valid``, ``out_ready``  34     y 903.42 to 952.56         Metal3, Metal5
North   ``ahb_*``, ``rst_n``, ``hresetn``           95     x 1,733.36 to 2,231.04     Metal2, Metal4
North   ``clk_smp``, ``hclk``                       2      x 1,825.92 and 1,830.72    Metal4
South   ``test_mode``, ``scan_en``, ``scan_in``,    22     x 1,420.80 to 1,478.20     Metal2, Metal4
        ``scan_out``
======  ==========================================  =====  =========================  ==============

The west and east spans face the 50 um channels between the partitions, where
the port registers are placed. The clock pins enter above the clock generator
at the centre of the die.

8. Known limitations
====================

1. The block is not signed off. Its flow ends at placement, so the hand-off
   views of section 2 that exist are estimates from placement.
2. The SDC files read the sign-off tool's procedures
   (``source /opt/signoff/sdc.tcl``) for the mean clock arrival, so a tool
   without them cannot load the SDC as it stands.
3. The shift mode is the only test mode constrained. There is no capture or
   at-speed mode, and the SRAM wrappers tie the BIST inputs low, so the twelve
   SRAMs have no test access.
4. The output FIFO never drains while the inputs run, because the combiner
   delivers one sample in every slot. Every ``out_ready`` pause since the last
   ``rst_n`` adds to its level, and samples are lost once the pauses add up to
   the figure given in doc/interface.rst section 2.3. The demodulator must keep
   its pauses below that total, or reset the block.
