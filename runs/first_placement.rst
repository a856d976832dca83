First placed run
================

The first run of the flow on the full RTL took the chip through global
placement at the real clocks, 106 MHz on ``clk_core`` and 74.25 MHz on
``clk_pix``, with the functional constraints, scan flops and clock gates in,
5% derates and the locked uncertainties. Clocks are ideal until the clock tree
is built, and wires are estimated from placement.

Run: ``make flow`` on commit 930aaca (RTL of e7d0db2), 8 threads, about
2 min 16 s from a clean build.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Cells after synthesis
     - 22,122 (20,759 without buffers), 3,374 flip-flops, 18 clock gates
   * - Core and die
     - 2549.76 x 2298.24 um core, 3310.08 x 3061.80 um die, above the
       pad-limited 3120 x 2960 um
   * - Utilization with SRAM halos
     - 47.1%
   * - Placed standard-cell area
     - 0.511 mm2
   * - Fewest Via4 cuts on an SRAM supply net
     - 29,160
   * - ``clk_core`` setup, slow
     - +0.68 ns
   * - ``clk_pix`` setup, slow
     - +4.74 ns
   * - Crossings (bounded paths), slow
     - +1.11 ns
   * - Output ports against ``clk_out``, slow
     - -0.753 ns, total -33.3 ns
   * - Hold, fast
     - -0.278 ns, total -72.5 ns, SRAM data inputs

The only setup misses are the 49 output ports against the forwarded clock,
which is the risk of finding L1. With ideal clocks the data path's lag behind
``clk_out`` is the register's clock-to-output and the data pad alone, while
the tree is still missing from both branches. The output interface trial
takes this further. The hold misses are at the SRAM data inputs at the fast
corner, with ideal clocks, and are for repair after the clock tree.

``clk_core`` meets its placement goal (worst setup no worse than -0.47 ns) with
0.68 ns to spare. The diffusion loop is not among the worst paths. The worst
core paths are the reset fan-out to the recovery checks in ``input_stage``
(3.4 ns of slack) and the lattice read paths from the macro pins.

The floorplan check passed on this database with no misses. It was seen to fail
on a copy of the database with ``u_lat_r0`` turned to MY, where it reported
``macro_orient`` and ``macro_halo`` and exited 1. The flow was also seen to stop
on a constraint that matched nothing, on an unconstrained endpoint, on a
lattice placed over another and on an SRAM supply pin left unconnected.

Not checked in this run: routing, the clock tree, drop and current density.
