Release 1.3
===========

Release 1.3 mends two design faults of release 1.2 and carries them into a
new layout. Its release run, ``rel19``, is a clean checkout of commit 67998f8
built with ``make signoff SIGNOFF_FLAGS=--record`` at eight threads with an
empty ``HOME``. The runs before it, ``rel18`` in one clone, are recorded
below with what stopped each.

The faults
----------

A SAV restart that cut the first video line of a frame left the frame without
a first line. ``pixel_rx`` set the first-line flag only for the line whose SAV
followed a blanking line's SAV, and the cut line's own SAV had already updated
the last V. No line of the frame reached the core with the flag, so the
active registers kept the previous frame's values and ``e_up`` of the next line
came from the previous frame's error line. A SAV that cuts a flagged window
now passes the flag on to the next video line (7064133).

A reset near a lattice write edge could write a mixed entry. The lattice
macros' enables, address and write data came from registers that the
asynchronous domain reset cleared, each at its own point of the reset tree,
inside the macro's setup and hold window. The lattice write strobe and the
lattice port enables now clear on a ``clk_core`` edge, and the packet header
and data, the lattice address and the write entry carry no reset (7064133).
The buffers and error lines keep their asynchronous resets, and the
specification no longer says that reset keeps their contents.

Tests
-----

Both tests sit in the project's testbench and were run before and after the
mend (0b346da):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``video``
     - ``reset_core_alone``, ``reset_pix_alone``, ``reset_both``
     - Other eight runs
   * - 1c8d988 (release 1.2)
     - fail: video line 14, 852 of 960 words differ
     - each stops on the lattice pin check
     - pass
   * - 1c8d988 ``pixel_rx`` with the mended lattice registers
     - fail
     - pass
     - pass
   * - mended ``pixel_rx`` with the lattice registers of 1c8d988
     - pass
     - each stops on the lattice pin check
     - pass
   * - enables on the asynchronous reset, address and data without reset
     - not run
     - only ``reset_pix_alone`` stops, on ``A_WEN`` of ``u_lat_g0``
     - not run
   * - 7064133
     - pass
     - pass
     - pass

On the RTL of release 1.2 the pin check first fires on ``u_lat_r0`` as reset
clears its read address, in every reset run. The fourth row shows that the
placement of the ``reset_pix_alone`` reset, 3.3 ns after the edge that puts
a write on the pins, is what catches a write itself.

Layout
------

The RTL change moves every stage. In run ``rel18`` two attempts stopped
before the final layout:

* At 7064133 global route stopped with ``DPL-0036``. ``repair_design`` had put
  buffer ``wire10084`` on a net that crosses the error lines, in the core's
  top row over the halo of ``u_eline1``, and no free site lay within the
  placer's default window of 500 sites and 100 rows. The routing stages now
  legalize with a window of 1000 sites and 200 rows (3b22f32).
* At 3b22f32 the stages ran to the final GDS, but the per-corner report of
  the ECO's result read the hold of ``pix_data[1]`` into ``pixel_in[1]`` at
  slow at -0.060 ns. The second repair round had judged that path at +0.188
  ns after its repair, by estimated wires. A third round on the extracted
  result mends it with three hold buffers (f69861a).

.. code-block:: text

   eco: hold repaired, worst setup 0.531 ns at slow, worst hold 0.080 ns over slow typ fast, output ports left out   (second round)
   slack slow min: worst -0.060 ns, total negative -0.060 ns                                                          (eco.odb at slow alone)
   [INFO RSZ-0046] Found 3 endpoints with hold violations.                                                             (third round)
   slack slow min: worst 0.232 ns, total negative 0.000 ns                                                           (eco_third.odb at slow alone)

The words in brackets are added here. The stage files up to ``cts.odb`` were
built at 7064133, ``groute.odb`` to ``eco.odb`` at 3b22f32 and the third round
and final stage at f69861a, all in the same clone. No input of an earlier
stage changed between those commits, and ``make signoff`` at f69861a found
every stage current and rebuilt the views.

The stages took: synthesis 24 s, placement 100 s, clock trees 300 s, global
route 499 s, detailed route 1563 s, the balance passes 231 and 212 s, the
three repair rounds 863, 279 and 537 s, and fill 210 s.

The output registers after the balance passes and the ECO, per register on
extracted wires, one corner a session:

.. list-table::
   :header-rows: 1

   * - Database
     - Slow
     - Typical
     - Fast
   * - routed
     - 108 ps
     - 56 ps
     - 41 ps
   * - first balance pass
     - 79 ps
     - 67 ps
     - 49 ps
   * - second balance pass
     - 42 ps
     - 36 ps
     - 31 ps
   * - after the third repair round
     - 42 ps
     - 36 ps
     - 31 ps

The fill removed no close pair on any layer.

Sign-off of that layout, and why it was not released
----------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at f69861a, in the same clone, gave
SIGNOFF PASS (29 checks) and ``signoff: every part passed`` from 13:11 to
13:58, with DRC and its extra rules in 2341 s. Output setup at slow was
+0.046 ns (``out_g_hi[1]``), output hold at fast +0.032 ns (``out_g_hi[2]``)
and internal hold +0.080, +0.152 and +0.232 ns at fast, typical and slow.
``make antenna-strict`` on its GDS (run ``ant18``) passed with no marker in
1482 s.

CI at f69861a then failed in the floorplan check of ``make test``, which
reads the placed and stitched database:

.. code-block:: text

   check scan_chains        MISS  3374 of 3374 scan flops in chains of 391 392 391 392 391 391 392 391 (clk_core) and 122 121 (clk_pix), 1 problems {u_core.u_pixel_tx.u_mbist_sync.stage1\[0\]$_DFF_PN0_ feeds place7395 {u_core.u_pixel_tx.u_mbist_sync.stage2\[0\]$_DFF_PN0_}}

Timing-driven placement had placed the two stages of that synchronizer far
apart and buffered the net between them; in the final database the first
stage drove two buffers. Sign-off's ``crossings`` check passed on it. The
placement stage now holds the nets out of the first stages from its repair and
moves each second stage beside its first stage (67998f8). With the stages
together a pair crossed the end of the first ``clk_pix`` band and the chains
came out 123 and 120 flops long, which the same check failed, so stitching
now stops a band short of such a pair. The check passed on the placed and
stitched database with both changes. Every stage from placement on moved, so
the layout was built again as run ``rel19``.
