.. ===========================================================================
.. crossings.rst : clock-domain crossings, budgets and flat timing figures
.. ===========================================================================

3.6 Clock-domain crossings
--------------------------

clk_s2 and clk_s4 are generated from the ``clk_smp`` port on the outputs of
the clock generator's root muxes and rise with clk_smp. Every path between the
three clocks is synchronous and is timed as a single-cycle path against the
generated clocks. No false path, multicycle path, path delay or clock group
lies among them, so the timer's relation is the distance to the next capture
edge. The crossings are reported in the groups below, each defined by the
launch registers' clock pins and the capture registers' data pins in
``scripts/flat_timing.tcl``.

=============  ========  ========  ===========================================  =========  ========
Group          Launch    Capture   Registers                                    Endpoints  Relation
                                                                                           (ns)
=============  ========  ========  ===========================================  =========  ========
reload         clk_s4    clk_smp   ``u_model/phase_rate``, ``phase_offset`` to  384        8.695
                                   ``u_rotator/rate``, ``phase_low``,
                                   ``phase_high`` (96 bits a partition)
accumulator    clk_smp   clk_smp   ``u_rotator`` registers to ``phase_low``,    196        8.695
                                   ``phase_carry``, ``phase_high``
pairs          clk_smp   clk_s2    ``u_corr/pair_*`` to ``u_corr/cap_*`` (32    204        8.695
                                   sample bits, 16 reference bits and 3 flags)
dumps          clk_s2    clk_s4    ``u_corr/dump_data``, ``dump_toggle`` to     580        17.390
                                   ``u_loop/dump_value``, ``toggle_sampled``
corrections    clk_s4    clk_s4    ``u_loop/corr_*`` to each partition's        236        34.780
                                   ``u_model/corr_*_q``
other          any       any       every other path between two different       8,412      8.695
                                   clocks of the three
=============  ========  ========  ===========================================  =========  ========

The endpoint counts follow from the RTL and are checked in every run. The
accumulator recurrence is a same-clock group, and the corrections cross from
the top to the four partitions on one clock, so both are reported beside the
crossings. The group ``other`` holds the release of the sample reset to the
clk_s2 and clk_s4 flops (recovery and removal) and the model's
configuration and slot strobes. The scan links between the domains end on
scan data inputs (``SCD``), which no register takes while the functional SDC
holds ``scan_en`` at 0; the report counts them and leaves them out of every
group in the functional mode, and the shift mode times them.

3.6.1 Margin budget
~~~~~~~~~~~~~~~~~~~

The budgets are set at the slow corner. The clock plan lands every sink on a
nominal mean of 4.5 ns, and the arrivals of a launch and a capture register
may differ by the 0.7 ns skew limit at crossing registers. The 5% derate
moves two arrivals of 4.5 ns apart by 0.45 ns, less the pessimism removed on
their common path. The uncertainty is the SDC's (capture clock for setup,
0.05 ns for hold). Library times are those of sg13g2_sdfrbpq_1 as the timer
reads them at the slow corner, at most 0.45 ns for setup and 0.28 ns for
hold. The setup budget is listed below, rounded down.

=============  ========  ===========  =====  ======  ========  ===============
Group          Relation  Uncertainty  Skew   Derate  Library   Left for the
               (ns)      (ns)         (ns)   (ns)    (ns)      data path (ns)
=============  ========  ===========  =====  ======  ========  ===============
reload         8.695     0.26         0.70   0.45    0.45      6.83
accumulator    8.695     0.26         0.70   0.45    0.45      6.83
pairs          8.695     0.52         0.70   0.45    0.45      6.57
dumps          17.390    1.04         0.70   0.45    0.45      14.75
corrections    34.780    1.04         0.70   0.45    0.45      32.14
other          8.695     1.04         0.70   0.45    0.45      6.05
=============  ========  ===========  =====  ======  ========  ===============

At the slow corner a late capture clock must be covered by the data path
alone, which needs at least 0.70 + 0.45 + 0.05 + 0.28 = 1.48 ns. A register
feeding a mux gives about 0.40 ns (clock-to-output and one gate), so such a
path needs about 1.1 ns of hold padding. The partition repairs hold between
different clocks against 0.45 ns of uncertainty, 0.4 ns of it for the skew
and derate above (Dornie-DME partition physical design, section 4.1), and
the top repairs hold at the fast corner. The hold budget is listed below
beside the padding found on the worst hold pair of each group at the slow
corner.

=============  ============  ========  ===================================================
Group          Minimum data  Padding   Padding on the worst pair (slow corner)
               path (ns)     (ns)
=============  ============  ========  ===================================================
reload         1.48          1.1       two sg13g2_dlygate4sd3_1 in the partition, 1.129 ns
accumulator    1.48          1.1       none, one clock and one leaf region (pessimism
                                       removal 0.460 ns)
pairs          1.48          1.1       one sg13g2_dlygate4sd3_1 in the partition, 0.660 ns
dumps          1.48          1.1       one sg13g2_dlygate4sd3_1 in the partition, 0.660 ns
corrections    1.48          1.1       one sg13g2_dlygate4sd3_1 in the partition, 0.680 ns
other          1.48          1.1       none (scan links into ``SCD`` left out)
=============  ============  ========  ===================================================

The arrivals fall to about 2.0 ns at the fast corner, and the skew, the
derate and the delay cells shrink with them, so hold is least at the fast
corner in every group (section 3.6.3).

3.6.2 Flat crossing report
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-flat-final`` times the routed top with its four partitions, in
both modes at the slow, typical and fast corners, one OpenROAD session each.
Each session links the top and its four partition copies as one flat
netlist, in which a net that crosses a partition's edge is one net under the
top's name, and reads one SPEF of that netlist: ``scripts/flat_spef.py``
joins the top's SPEF of the RC corner with the partition's, written once for
each copy, and makes each top net on a partition pin and the port net inside
that copy one net, the two port nodes one internal node. A level without a
SPEF for the corner is joined from a copy scaled by 1.12 (slow) or 0.88
(fast), as sign-off scales it. The session fails when a driver whose net has
a load carries no parasitics, or only part of them.

Before this, each level's SPEF was read on its own into a hierarchical link
(``link_design -hier``), and the timer joined no parasitics at the
partitions' pins: every top net that ends at a partition pin (1,184 nets)
was timed without wires. On E1h's final databases ``coef_data[36]`` read
0 fF of wire instead of 189 fF (slow corner), the shift-mode hold of the
scan link ``u_coef/coef_data[36]`` to ``u_inport/smp_data2[15]`` SCD read
-0.187 ns where sign-off read +0.734 ns, and the functional mode missed the
recovery item of -0.053 ns that sign-off reported. With the joined SPEF the
same databases read: functional mode, slow corner, worst setup -0.053 ns on
the same 8 recovery endpoints as sign-off; shift mode, worst hold +0.197 ns
(slow), +0.003 ns (fast) (``runs/top_eco_e1.rst``, section 9).
The typical corner reads the kit's typ_1p20V_25C views with the SPEF
unscaled.
``FLAT_OUT`` names the output folder (``build/flat/final`` by default). The
figures of every group and corner of the functional mode are collected in
``crossings.rpt``, with each worst pair's clock arrivals, the relation of
every endpoint and every exception of ``constraints/*.sdc`` with its reason.
The reason of an exception is the comment block directly above it.

The report fails on any of the conditions below.

* An endpoint that a crossing clock reaches without a check, or any
  unconstrained endpoint.
* An exception without a reason, or an exception, as written or as the
  timer resolved it, whose launch and capture sides both reach clk_smp,
  clk_s2 or clk_s4.
* A group pattern that matches no pin, an endpoint count other than the
  RTL's, or different counts for setup and hold.
* A relation other than a single cycle, or an endpoint timed by a path
  delay.
* A negative slack in any group at any corner.
* A negative setup or hold slack at any endpoint of the mode, the scan data
  inputs left out in the functional mode only (since 2cbe3ac; before, the
  shift mode had no crossing and its worst hold was printed and judged by
  nothing). Run R1 fails it in the shift mode at the slow corner (hold
  -0.187 ns on seven top chain links), and run E1h at every corner of the
  shift mode (-0.171, -0.106 and -0.079 ns), while its functional mode
  passes every group and endpoint at every corner.
* A functional SDC that does not hold ``scan_en`` at 0, since the scan data
  inputs would then count as functional crossings.

``make flat-selftest`` runs the functional mode at the slow corner on five
bad inputs in ``build/flat_selftest/``: a ``set_false_path`` from clk_s2 to
clk_s4 with a reason, an exception without a reason, the clk_s2 tree of
``u_ant0`` cut at its root, a reload pattern that matches nothing, and a
functional SDC without the ``scan_en`` case analysis. It
passes only if the session and the summary both fail on each, with the
expected message. A sixth case runs the shift mode with 3 ns of hold
uncertainty, which the session must refuse on its worst hold, and a seventh
the functional mode with the partition's SPEF short of the port net
``coef_data[36]``, whose loads in each copy are then left without
parasitics, which the session must refuse (drivers with loads carry no
parasitics). The clock check shares that judgement
(``scripts/flat_parasitics.tcl``).

3.6.3 Measured figures
~~~~~~~~~~~~~~~~~~~~~~

The figures below come from run B1, whose two levels pass sign-off
(``make top-flat-final`` in ``make signoff``, on the routed databases with
the joined parasitics of section 3.6.2, scripts of 4e1ea35). Skew is the
capture minus the launch clock arrival of the worst pair, for setup at the
slow corner and for hold at the fast corner. Excerpt: ``runs/signoff_b1.rst``.

=============  =========  ===============================  ===============================  ===============
Group          Endpoints  Setup slack (ns)                 Hold slack (ns)                  Skew (ns)
                          slow / typ / fast                slow / typ / fast                setup / hold
=============  =========  ===============================  ===============================  ===============
reload         384        5.103 / 6.425 / 7.153            1.314 / 0.805 / 0.508            -0.514 / 0.284
accumulator    196        1.135 / 3.970 / 5.585            0.732 / 0.435 / 0.262            -0.478 / 0.187
pairs          204        5.207 / 6.354 / 6.956            1.102 / 0.700 / 0.506            -0.498 / 0.092
dumps          580        12.953 / 14.388 / 15.189         1.163 / 0.630 / 0.322            -0.473 / 0.287
corrections    236        27.749 / 30.202 / 31.566         1.780 / 1.061 / 0.695            -0.362 / 0.185
other          8,190      0.207 / 2.613 / 3.850            0.488 / 0.250 / 0.120            -0.789 / 0.220
=============  =========  ===============================  ===============================  ===============

Every group meets setup and hold at every corner, each single-cycle on the
relation that the timer used (8.695 ns, clk_s2 to clk_s4 dumps over
17.390 ns, corrections over 34.780 ns); no endpoint is unconstrained and no
exception lies among the three clocks. Every endpoint of each mode is judged
besides the groups: the func mode's worst setup is +0.121 ns at the slow
corner (``out_ready`` into ``u_ofifo``, the figure sign-off reports) and its
worst hold +0.052 ns at the fast corner; the shift mode's worst hold is
+0.197 / +0.095 / +0.041 ns (slow / typical / fast). The least setup of
``other`` is the reset recovery from ``u_rstgen/u_sync_smp/stage2`` into
``u_ant3/u_model/rec_dly[0]`` (+0.207 ns). The earlier figures of run T5
(1.78:1 outline, hierarchical link, every top net on a partition pin
without wires) are in the history of this file.
