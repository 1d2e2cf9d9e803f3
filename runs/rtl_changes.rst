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

One change has been made since the freeze, commit 2aaa709. It touches the
top level only (``dme_ant`` is unchanged, so its layout stands), and it
mends three faults that the bench did not reach. The table lists the change
by fault.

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
synchronizer's first stage clears, when the divider has stopped and no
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
