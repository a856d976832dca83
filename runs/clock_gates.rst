Clock gate placement
====================

The kit has one clock gate size, ``sg13g2_slgcp_1``, and the tree builder puts
the first buffer of a gated tree amid the tree's sinks, wherever the gate
itself was placed. In run ``rel16`` (2d9224d) the MBIST clock gate
``u_core.u_mbist_controller.u_clock_gate.u_cell`` drove 141 fF, mostly a
653 um wire to ``clkbuf_0_u_core.collar_clk``, with a transition of 0.888 ns
at slow. The path behind it was sign-off's worst setup path
(``u_collar_lat_r0.expected_data[1]`` to ``u_collar_lat_b0.fail``,
+0.345 ns). The clock slew check reads register clock pins only, so it passed.

.. code-block:: text

   Net u_core.collar_clk
    Pin capacitance: 0.031-0.032
    Wire capacitance: 0.109
    Total capacitance: 0.141-0.142
   Load pins
    clkbuf_0_u_core.collar_clk/A input (sg13g2_buf_16) 0.016-0.016 (1038, 1415)
    clkbuf_regs_1_clk_core/A input (sg13g2_buf_16) 0.016-0.016 (1675, 1435)

Fix
---

The tree stage now moves every tree buffer that stands more than 50 um from
the gate that drives it to the gate's side, right after the trees are built.
At 50 um the wire's capacitance is about that of one ``sg13g2_buf_16`` input
(16 fF), so the gate drives little more than its load pins, and the buffer,
which is sixteen times stronger, drives the long wire. Five of the eighteen
gates had such a buffer. The stage logs each gate's output transition and the
insertion of the moved buffer's tree before and after the move.

Result
------

Figures at slow on the tree stage's placement estimate, runs ``trial11`` and
``release1.1``:

.. list-table::
   :header-rows: 1

   * - Gate
     - Buffer moved
     - Distance
     - Transition before
     - Transition after
     - Buffer's tree before
     - Buffer's tree after
   * - MBIST ``u_clock_gate.u_cell``
     - ``clkbuf_0_u_core.collar_clk``
     - 653 um
     - 0.888 ns
     - 0.226 ns
     - 3.333 to 3.334 ns
     - 2.742 to 2.743 ns
   * - ``g_colour[0].u_lattice_read.u_write_gate.u_cell``
     - ``clkbuf_0_..._gated_clk``
     - 156 um
     - 0.278 ns
     - 0.126 ns
     - 2.616 to 2.792 ns
     - 2.450 to 2.626 ns
   * - ``_36763_``
     - ``clkbuf_0__18122_``
     - 155 um
     - 0.277 ns
     - 0.126 ns
     - 2.595 to 2.805 ns
     - 2.430 to 2.640 ns
   * - ``_36757_``
     - ``clkbuf_0__18116_``
     - 70 um
     - 0.184 ns
     - 0.126 ns
     - 2.127 to 2.138 ns
     - 2.055 to 2.067 ns
   * - ``_36756_``
     - ``clkbuf_0__18115_``
     - 60 um
     - 0.173 ns
     - 0.126 ns
     - 2.149 to 2.164 ns
     - 2.091 to 2.105 ns

.. code-block:: text

   cts: gate u_core.u_mbist_controller.u_clock_gate.u_cell before the move, output transition 0.888 ns, 250 sinks 3.333 to 3.865 ns at slow
   cts: gate u_core.u_mbist_controller.u_clock_gate.u_cell after the move, output transition 0.226 ns, 250 sinks 2.742 to 3.218 ns at slow

The MBIST gate feeds 250 registers in all. Ten of them sit behind the moved
buffer, past a second gate, and the other 240, among them the collar
registers on sign-off's old worst path, hang on a tree whose first buffer
stands 7 um from the gate. A faster edge at the gate moves all of them. The
timing repair after the tree re-times every path between the gated and the
free trees.

At sign-off the path ``u_collar_lat_r0.expected_data[1]`` to
``u_collar_lat_b0.fail`` went from +0.345 ns (run ``rel16`` and the base build
of cb698d6) to +0.796 ns at slow in run ``release1.1``, and is no longer the
worst. Setup at slow is now worst on ``u_diffusion_loop.error_right[1]`` of
colour 2, at +0.658 ns. The route stage's change to its repair took part in
that gain too (*Antenna diodes and the fanout repair*), so the two are not
separated.

.. code-block:: text

   slack  max  setup  0.345413  u_core.u_collar_lat_b0.fail$_DFFE_PN0P_/D  (base build of cb698d6)
   slack  max  setup  0.796205  u_core.u_collar_lat_b0.fail$_DFFE_PN0P_/D  (release1.1)
