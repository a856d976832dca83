Runs
====

Each row is one run. Slack is the worst at the slow corner for setup and at
the fast corner for hold, in ns, on estimated wires unless the stage says
otherwise. The record of each run that decided something is named in the last
column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis, 3 to 6 candidates
     - e7d0db2
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 16,801 to 42,422 cells
     - *Cell count at first synthesis*
   * - first placement
     - 930aaca
     - global placement, ideal clocks
     - -0.753 (output ports), +0.68 on ``clk_core``
     - -33.3
     - -0.278
     - not run
     - not run
     - 0.511 mm2 cells, 47.1% with halos
     - *First placed run*
   * - output trial, seven structures
     - 930aaca database
     - output strip routed and extracted
     - best -0.039 (``buffers23``)
     - not recorded
     - best -0.005 (``buffers23``)
     - not run
     - not run
     - not recorded
     - *Output interface trial*
   * - clock tree
     - 1a1b910 database
     - clock trees and repair
     - +0.544 on ``clk_core``, output ports +2.917
     - 0
     - output ports -1.445, else +0.050
     - not run
     - not run
     - 2.442 mm2 with macros
     - *Clock tree and global route trial*
   * - global route
     - 1a1b910 database
     - global route
     - +0.500 on ``clk_core``
     - 0
     - -0.128 on ``clk_core`` (three paths)
     - 0
     - not run
     - 2.442 mm2 with macros
     - *Clock tree and global route trial*
