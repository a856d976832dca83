DRC closure
===========

Run ``release`` (53ff194) had 462 markers: 2 M1Fil.h windows after Metal1 fill
had moved to one grid, and 80 TV2.a and 380 TV2.b at the VSS joint of
``u_pad_clk_out`` along the ring's east TopMetal1 side. Both were mended at
ce783de (fill and grid joint). Run ``release1.0`` (6d5a76e) shows neither.

It has one new marker instead:

.. code-block:: text

   rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is wider
   than 2.5 um and the parallel run is more than 50.0 um is 5.0 um' at (1606.58, 1630.68)

A 2 um TopMetal2 signal wire of net ``net6673`` (a placement repair buffer's
output) from (1345.66, 1633) to (1867.5, 1635) um runs 4.64 um beside the
10 um VDD strap at y 1618.36 to 1628.36 um, which is one shape from x 330.16 to
2918 um in the final database. The technology LEF's TopMetal2 spacing table
asks 5.0 um beside a line of 5 um or more over a parallel run of 50 um, so the
rule was in the router's view, yet the detailed router left the wire on the
track at y 1634 um. The DRC deck's rule starts at lines wider than 2.5 um.
Signal wiring on TopMetal2 is short in this design: 2,574 um in all after the
ECO of run ``release1.0``.

Fix
---

From global route on, every supply shape on TopMetal2 that is wider than
2.5 um and at least 50 um long has an obstruction of 5.0 um along both of its
long sides (``add_wide_metal_keepouts`` in ``flow/route_procs.tcl``, 5482539 and
5a71244). Signal wires can then run no nearer than the rule asks, whatever
the router makes of the spacing table. The database of the tree stage gets
358 obstructions: the 10 um straps, the 13.33 and 16 um pad joints and the
20 um ring. The obstructions steer the global and detailed routers and the
ECO's incremental routing only; the final stage removes them before it writes
the database, DEF and GDS (``remove_wide_metal_keepouts``), and stops if any
other obstruction is left.

.. list-table::
   :header-rows: 1

   * - Run
     - Markers
   * - ``release``
     - 462 (M1Fil.h 2, TV2.a 80, TV2.b 380)
   * - ``release1.0``
     - 1 (TM2.bR)

Result
------

Run ``rel11`` (5a71244, a clean checkout through ``make signoff``) had the
keep-outs from global route on. Sign-off's ``drc`` found no marker outside the
kit's black boxes, and failed only on the ``signoff/pending`` row, which no
longer matched a miss:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2469 s
           fail pending/*: nothing fails under the pending row tailorbird:drc:*: remove the row

The row was removed at 971fe86.

.. list-table::
   :header-rows: 1

   * - Run
     - Markers
   * - ``release``
     - 462 (M1Fil.h 2, TV2.a 80, TV2.b 380)
   * - ``release1.0``
     - 1 (TM2.bR)
   * - ``rel11``
     - 0
