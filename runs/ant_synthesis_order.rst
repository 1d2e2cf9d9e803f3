.. ===========================================================================
.. ant_synthesis_order.rst : first synthesis of the partition, order choice
.. ===========================================================================

=====================================================
Run A1: first synthesis of dme_ant and INTERP_ORDER
=====================================================

1. Result
=========

The partition was synthesized with ORFS (``make ant-synth``, ABC_AREA 1,
slow-corner mapping) at commit f9e3d2a with both interpolator orders. The
cubic build was synthesized first, and the quadratic one from a copy of the
same RTL with the parameter's default changed.

The counts below include the buffers that ABC inserts; the plan's estimate is
18,000 cells.

==============  ==========  =================
INTERP_ORDER    Cells       Chip area (um2)
==============  ==========  =================
3 (cubic)       32,446      718,000
2 (quadratic)   28,902      686,000
==============  ==========  =================

2. Decision
===========

The quadratic order comes nearer the planned size, so ``INTERP_ORDER`` is 2
from commit a50f9f8 on, in ``dme_ant_farrow.v`` and in the model. Throughput
is the same at both orders (one sample per clk_smp cycle). Both counts lie
well above the estimate because every unit came out larger than planned:
yosys's own mapping gave Farrow 7.6k, rotator 4.4k, model 4.4k and
correlators 5.0k cells at the cubic order. Nothing was padded or cut.
