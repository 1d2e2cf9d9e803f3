.. ===========================================================================
.. rtl_changes.rst : RTL changes after the freeze
.. ===========================================================================

=====================
RTL after the freeze
=====================

The RTL was frozen at commit 9e09a08 (output FIFO count takes a transfer one
cycle late). The placement, clock tree, routing and sign-off runs that
followed called for no change to ``rtl/``. The clock generator's delay cell
does not match the divider flop's clock-to-output time (about 0.45 ns short
at the slow corner), and the top's clock tree stage pads the root muxes
instead, because the padding follows the loads that only layout fixes.

Two changes have been made since the freeze, both at the top level only
(``dme_ant`` is unchanged, so its layout stands). Commit 2aaa709 mends three
faults that the bench did not reach; the commit that adds section
"The store reset reads the synchronizer's last stage" below mends a fault
of 2aaa709's own store reset that the top's sign-off found. The table lists
the first change by fault.

=========================  ===============================  ==========================================
Fault                      Files                            Found by
=========================  ===============================  ==========================================
ARM meeting the epoch      ``dme_coef.v``                   directed bench run (``arm_epoch``)
Stale loop update at ARM   ``dme_loop.v``, ``dme_top.v``    directed bench run (``arm_clear``)
rst_n and coefficient      ``dme_rstgen.v``,                path-delay reading of the reset tree
SRAM inputs                ``dme_rst_sync.v``,              against the macro's A_MEN setup and hold
                           ``dme_ahb.v``, ``dme_top.v``     (slow-corner Liberty); bench checker
                                                            and run (``rst_coef``)
=========================  ===============================  ==========================================

ARM meeting the epoch. The sequencer decided an ARM against the partitions'
running flags when the register file's pulse arrived, and each partition
decided it again two clk_s4 cycles later, taking it as a STOP when an epoch
had started its timeline in between. The sequencer then stayed on while every
partition was idle, so an idle SWAP_REQ was never taken and the next ARM ran
the old bank. The sequencer now reads the partitions' running flags in the
cycle that shows their decision (three cycles after ``cmd_arm``) and returns
to idle with them.

Stale loop update at ARM. ``dme_loop`` cleared its pending dumps at the ARM
pulse, but a window that ended before the STOP or ARM was still in the
partitions' correlators and in the loop's toggle samplers. Its update landed
after the clear, in DCORR and PCORR and, through the broadcast, in the
models' held corrections. The loop now drops every dump from the ARM until
STATUS.ARMED next rises.

rst_n and the coefficient SRAMs. The sample-domain reset cleared the request
stages of the AHB handshake, the register file and the sequencer at once,
and these drive the coefficient SRAMs' enable, write enable and address
through gates. A clk_s4 edge that had left the divider before the reset
still reached the macros 4.5 to 5.1 ns later, so the controls could move
inside the macro's setup and hold window (A_MEN setup up to 0.85 ns and hold
up to 0.38 ns at the slow corner) and corrupt a word. Those flops now take
``rst_store_n``, which ``dme_rstgen`` asserts two clk_smp edges after the
synchronizer clears, when the divider has stopped and no
clk_s4 edge is in flight, and releases one clk_smp cycle before the first
clk_s4 edge. In shift mode it is bypassed to rst_n like the other resets.
The coefficient SRAMs are the only macros whose contents the interface keeps
across rst_n, so the delay-buffer and output FIFO SRAMs keep the plain
sample-domain reset on their inputs.

On the RTL before the change the three runs fail, each at its first check:
``arm_epoch`` reads STATUS 0x0000000C after the idle SWAP_REQ where 0x0 is
due, ``arm_clear`` reads DCORR and PCORR non-zero after the ARM, and
``rst_coef`` sees the coefficient SRAM controls change 1.0 ns after a
clk_smp edge. On the changed RTL all 17 bench runs pass, as do the
four-state reset simulation and the sign-off's ``bench`` and ``mutants``
groups at both levels.

The store reset reads the synchronizer's last stage
====================================================

2aaa709 clocked ``store_stage1`` from the sample synchronizer's first stage
(``u_rstgen.u_sync_smp.stage1``), so that the store reset asserted two
clk_smp edges after the synchronizer cleared and released one clk_smp cycle
before the first clk_s4 edge. A first stage that feeds two flip-flops can
let them resolve a metastable release differently, and the top's sign-off
(``crossings``, scheme ``reset`` for ``rst_n``) failed on it in run RC9
(``runs/rc9.rst``, section 6). A plain chain from the last stage cannot keep
both times: two flip-flops release at the clk_smp edge that launches the
first clk_s4 edge, and one asserts at the first clk_smp edge after the
clear, when a clk_s4 edge can still leave the divider because ``run`` is
cleared through the rst_smp_n tree.

Files: ``dme_rstgen.v``, ``dme_rst_sync.v``. ``dme_rst_sync`` gives its last
stage without the test bypass (``rst_sync_n``, in place of ``rst_first_n``).
``store_stage1`` samples it, and ``store_stage2`` takes
``store_stage1 | rst_sync_n``: it clears after two low samples in a row and
sets on the first high one. The assertion stays at the second clk_smp edge
after the synchronizer clears and the release at the first edge after its
release, one clk_smp cycle before the first clk_s4 edge. When the
synchronizer clears asynchronously, ``store_stage1`` may go metastable while
``store_stage2``'s input is held high by ``store_stage1``'s earlier value,
and ``store_stage2`` reads ``store_stage1`` one cycle later. The divider's
start is unchanged.

Zero-delay simulation cannot tell the two times apart at the SRAM pins,
since there the divider stops at once. The bench's own build
(``tb/sim.mk``) therefore binds ``tb/dme_store_reset_check.sv`` into
``dme_rstgen``: after every clk_smp edge ``rst_store_n`` must be low exactly
when at least two edges in a row have sampled rst_smp_n low, it must change
only at clk_smp edges, and in shift mode it must equal rst_n. The two
mutants of the new logic that survived the sign-off bench (``store_stage1``
inverted; ``store_stage1`` stuck at 0 in the OR, which asserts one edge
early) each fail this check in ``rst_coef``, ``rst_smp`` and ``workload``,
at the power-up reset (build copies of the RTL, ``make -f tb/sim.mk``). On
the changed RTL all 17 bench runs pass with the check built in, as do the
four-state reset simulation and the sign-off's ``lock``, ``design``,
``bench`` and ``mutants`` groups of ``dme_top``.

The top laid out on 2aaa709 (run RC9c) took the change as a netlist ECO on
its routed database (``make top-store-eco``, ``flow/dme_top/eco_store_reset.tcl``):
``store_stage1``'s D pin moves to ``u_sync_smp/stage2``, and a new
sg13g2_or2_1 drives ``store_stage2``'s D pin; four nets are rerouted. Run
RC10 (``runs/rc10.rst``) signs that layout off against the changed RTL
(sign-off ``equiv`` and ``rtl``).
