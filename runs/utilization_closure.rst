Utilization closure
===================

The requirements set the outline at RTL freeze from 52% utilization with the
SRAM halos counted as used. The project's utilization report
(``flow/report_utilization.tcl``, in ``make reports``) holds the final layout
to 52% within 2 points. Run ``release1.0`` (6d5a76e) failed it:

.. code-block:: text

   area cells: 0.5739 mm2 in 34078 cells
   area macros: 1.9735 mm2, 2.3522 mm2 with halos
   utilization: 54.11% with halos, target 52%

Cause
-----

The core outline is frozen, so every cell that the back end adds counts
against the tolerance. The report, run on each stage's database of run
``release1.0``:

.. list-table:: Standard cells and utilization by stage, run ``release1.0``
   :header-rows: 1

   * - Stage
     - Cell area
     - Cells
     - Utilization
   * - scan stitching (placed)
     - 0.3969 mm2
     - 23,013
     - 50.84%
   * - output offset chains
     - 0.4462 mm2
     - 24,110
     - 51.75%
   * - clock tree and its repair
     - 0.5226 mm2
     - 27,472
     - 53.16%
   * - global route
     - 0.5270 mm2
     - 27,732
     - 53.25%
   * - detailed route (ties, diodes, repair)
     - 0.5595 mm2
     - 33,135
     - 53.85%
   * - ECO
     - 0.5739 mm2
     - 34,078
     - 54.11%

Two of the later additions were larger than their purpose needs:

* The route stage gave every tied pin a tie cell of its own
  (``repair_tie_fanout``): 1,298 high and 128 low ties, 10,300 um2 in all,
  nearly all on the reset pins of registers without a reset.
* The ECO's single round repaired hold with a 0.15 ns margin, to cover the
  nets that its own routing moves: 758 delay cells, 12,378 um2 (a comparison of
  the route and ECO databases of run ``release1.0``).

Fixes
-----

1. Tie sharing (e23fde5). After ``repair_tie_fanout`` the route stage moves
   the pins of each tie cell's neighbours within 25 um onto it, up to the
   kit's fanout limit of 8, and deletes the emptied cells. On run
   ``release1.0``'s routed database this left 446 of 1,426 tie cells.
2. ECO margins (8f3d652). With the second ECO round (3feecb7) mending what
   the first round's routing moves, the first round's hold margin is the
   second round's 0.08 ns.

Results
-------

Run ``rel11`` (5a71244) had the tie sharing and the 0.15 ns first-round margin.
Its route stage kept 281 of 1,426 tie cells (1,073 high and 72 low ones
shared away), and the report passed on its final layout:

.. code-block:: text

   area cells: 0.5678 mm2 in 33328 cells
   utilization: 54.00% with halos, target 52%
   UTILIZATION PASS 54.00% within 2 points of 52%

With the first round's margin at 0.08 ns, the first ECO round on run
``rel11``'s routed database (trial ``w2``) changed 435 cells against 913.

Run ``rel14`` (scripts at 2d9224d) had both fixes and the second ECO round
without ``repair_design``:

.. code-block:: text

   utilization: 32853 standard cells, 187677 fill and decap cells left out
   utilization: 53.86% with halos, target 52%
   UTILIZATION PASS 53.86% within 2 points of 52%

The row in ``signoff/pending`` was removed.
