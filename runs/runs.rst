.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

===========
Flow runs
===========

Each run that reached a stage is listed below with the commit it was made
from. Timing is at the slow corner (hold at the fast corner) with ideal
clocks before the clock tree; a dash means the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - A1
     - f9e3d2a
     - dme_ant
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 718,000 (order 3), 686,000 (order 2)
     - ant_synthesis_order.rst
   * - A2
     - 62ddc2a
     - dme_ant
     - placement
     - -0.081
     - -0.355
     - -0.274
     - 0
     - not run
     - 406,397
     - ant_placement.rst
