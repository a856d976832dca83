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
  legalize with a window of 1000 um across and 200 um up and down (3b22f32).
  The commit's message and its first comment read these values as sites
  and rows, but ``detailed_placement`` takes them in um (2083 sites and 52
  rows); the comment was corrected after run ``rel19``.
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

Run ``rel19``
-------------

Run ``rel19`` is a clean clone of 67998f8 built with ``make signoff
SIGNOFF_FLAGS=--record`` at eight threads with an empty ``HOME``, from 13:59.
The floorplan check passed on its placed and stitched database (0 misses,
``clk_pix`` chains of 121 and 122 flops), and so did CI at the same commit.

The stages took: synthesis 19 s, placement 62 s, clock trees 260 s, global
route 344 s, detailed route 1354 s, the balance passes 228 and 179 s, the
three repair rounds 744, 255 and 235 s, and fill 209 s. Global route ended
with no overflow and detailed route with no violation and no antenna net.
The second repair round mended 16 cells. The third found no hold to mend
(``RSZ-0033``) and the output trim moved one offset cell.

.. list-table:: Output registers, extracted wires, one corner a session
   :header-rows: 1

   * - Database
     - Slow
     - Typical
     - Fast
   * - routed
     - 117 ps
     - 58 ps
     - 38 ps
   * - first balance pass
     - 42 ps
     - 30 ps
     - 27 ps
   * - second balance pass
     - 28 ps
     - 26 ps
     - 24 ps
   * - after the third repair round
     - 28 ps
     - 26 ps
     - 24 ps

After the third round the per-corner reports read setup +0.045 ns at slow
(``out_r_lo[2]``), hold +0.189, +0.136 and +0.043 ns at slow, typical and
fast (``out_r_hi[5]`` at fast), and every data port inside the pin window.
The fill removed no close pair on any layer.

Sign-off of run ``rel19``
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` ran from 13:59 to 15:59 and ended with
``signoff: every part passed``:

.. code-block:: text

   PASS  lock 2 of 2, design 14 of 14, size 2 of 2, structure 6 of 6, bench 16 of 16,
         equiv 6 of 6, crossings 5 of 5, placement 3 of 3, antenna 1 of 1,
         parasitics 3 of 3, electrical 19 of 19, slack 42 of 42, corners 12 of 12,
         coverage 3 of 3, grid 11 of 11, constrained 19 of 19, clocks 13 of 13,
         exceptions 3 of 3, sdc 23 of 23, gatesim 24 of 24, macros 15 of 15,
         power 4 of 4, routing 6 of 6, ir 2 of 2, mutants 2 of 2, rtl 6 of 6,
         lvs 25 of 25, goals 2 of 2
   PASS  drc          3 of 3 items passed, 2381 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tailorbird: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   readback slow func: PASS 98 output port slacks and 66 slacks of paths from input ports, largest difference 0.00 ps (rst_n to _35613_/A2 max), every one within 10 ps of sign-off
   credit slow: PASS 98 output checks, each slack within 1 ps of sign-off, credit up to 212.9 ps, in build/flow/board/credit_slow.tsv
   views-check: every view read back and every comparison within its band
   SCAN-SHIFT PASS
   MBIST-SIM RESULT good run: no fault, done 1 after 40975 core cycles, fail 0 at the pads
   MBIST-SIM RESULT faulty run: u_obuf0 B_DOUT[5] stuck at 0, done 1 after 40975 core cycles, fail 1 at the pads from cycle 23564
   FOUR-STATE PASS
   UTILIZATION PASS 53.79% within 2 points of 52%
   INSERTION PASS clk_pix max 2.794 ns at slow, under 3.5 ns
   WINDOW PASS slow: earliest 2.957 ns at out_r_lo[4] (at least 1.05), latest 4.268 ns at out_r_lo[2] (at most 4.31)
   WINDOW PASS fast: earliest 1.093 ns at out_r_lo[4] (at least 1.05), latest 1.954 ns at out_b_hi[3] (at most 4.31)
   POWER GRID PASS drop under 2%, density under 70% of the LEF limits, at 1.25 times the workload
   signoff: every part passed

Against run ``rel17``'s figures, ``runs/signoff.csv`` changed in eight:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``rel17`` (00ca25f)
     - Run ``rel19`` (67998f8)
   * - Setup slack, worst at slow
     - +0.039775 ns (``out_g_lo[3]``)
     - +0.044804 ns (``out_r_lo[2]``)
   * - Hold slack, worst at fast
     - +0.036623 ns (``out_g_hi[7]``)
     - +0.043055 ns (``out_r_hi[5]``)
   * - Cells at synthesis
     - 22,091
     - 21,959
   * - Timed endpoints
     - 20,035
     - 19,421
   * - Endpoints under exceptions
     - 498
     - 448
   * - Cell area
     - 557,663 um2
     - 556,335 um2
   * - Wire length
     - 2.34361e+06 um
     - 2.39637e+06 um
   * - Power
     - 221.451 mW
     - 221.671 mW

The endpoint counts fell with the registers that lost their reset (the
packet header and data, the lattice address and write data), whose reset pins
are now tied; the two counts were not broken down further. Every other figure is unchanged: 20
exceptions, 1023 line cycles and 40,974 memory BIST cycles in the bench.
``mutants`` caught 29 of 30 over all modules and 17 of 20 in control, as in
run ``rel17`` (``runs/mutants.rst``). ``ir`` read 3.37 mV (0.281%) on VDD and
3.45 mV (0.288%) on VSS. The timing models on a board read the functional
outputs worse than sign-off by 133.5, 88.5 and 62.0 ps at slow, typical and
fast, inside credits of 212.9, 137.1 and 92.0 ps, with inputs and the shift
mode equal to sign-off. The final layout holds 32,242 standard cells, and
``doc/pinout.csv`` is byte for byte run ``rel19``'s pinout.

The release bars, ``signoff run signoff/tailorbird.toml --release --out
build/signoff/release -j 8`` on the same build after ``--record`` had written
the figures, ran from 15:53 to 16:15 and gave SIGNOFF PASS with 30 checks,
``record`` 20 of 20 among them. At this size the release bars leave out the
kit's extra DRC rules, which the run's own sign-off had passed.

Commits after 67998f8 hold records and documents, and two comments of the
flow: the legalization window's units in ``flow/route_procs.tcl`` and the third
ECO round's note in ``flow/backend.mk``. ``flow/route_procs.tcl`` is an input
of the routing stages, so a build at a later commit routes again from global
route; that build was not run.

