Pad TopVia2 cuts and the antenna margin
=======================================

A reading of the GDS of release 1.4 (commit 16f13c1) found two kinds of fault
that sign-off passed. The TopVia2 cuts of the grid's joints broke TV2.a and
TV2.b at the four north and south VDD pads, and one gate, the D pin of
``u_core.g_colour[0].u_lattice_read.write_entry[37]`` on ``net10041``, stood
at 244 on TopMetal1 against the technology LEF's cumulative limit of 200, in
a reading that counts a driver only from the metal that joins it.

TopVia2 at the VDD pads
-----------------------

The north and south joints drop VDD from TopMetal2 onto the pad's TopMetal1
bar with a 16 um wide array of TopVia2 cuts at a 1.96 um pitch. An
``sg13g2_IOPadVdd`` carries a TopMetal2 vdd pin over that bar with 443
TopVia2 cuts of its own under it, up to 155.45 um from its outer edge. The
joint's 72 cuts at each of ``u_pad_vdd_n1``, ``u_pad_vdd_n2``,
``u_pad_vdd_s1`` and ``u_pad_vdd_s2`` landed on them, overlapping some (TV2.a,
width) and too close to others (TV2.b, space). Sign-off reads the kit's pads
and SRAMs as black boxes, with their pins and obstructions only, and the LEF
gives no TopVia2 inside the pad, so its DRC could not see the pad's cuts.

A VDD joint now ends on the pad's own TopMetal2 pin without cuts, since the
pad's array already joins that pin to the bar. ``flow/pdn.tcl`` finds the pin
from the pad's LEF and places cuts only where the pad has no TopMetal2 pin of
the net over the bar:

.. code-block:: text

   pdn: 81 joints to the north and south pads with 5864 TopVia2 cuts, 4 of them on a pad's own TopMetal2 pin

The other 77 joints keep their cuts, 288 fewer than before. The sign-off feed
points, the joints' overlap with each supply pad, are the same as before.

Kit DRC windows
---------------

``make drc-windows`` (``flow/drc_windows.py``) stands in for what sign-off's
DRC leaves out. It cuts the pad band, from the die's edge to the core, in
eight halves and each SRAM with its 20 um halo out of the GDS with the kit
cells drawn in full, each with 40 um more on every side, and runs the kit's
main deck and its maximal deck on each cut-out in a run of its own. A marker
counts where it touches its own window's band half or SRAM with its halo.
One in the 40 um margin only, where the cut ends wires, is counted apart and
does not fail the check.

The kit's cells give markers of their own in the cut-outs, so a marker counts
only where the deck reports it in the window's top cell or in a fill cell, it
touches a shape that the project draws, and its rule is not one of the kit's
recommendations (an R after the rule's letter, as in Pad.fR_M2). The rest are
listed apart by rule. ``make drc-windows-test``, part of ``make test``, holds
the check to seven small layouts: a clean one, a wide cut and a close pair in
the band, a close pair in an SRAM's halo, a close pair deep in the core that
no window sees, a close pair in a margin and one inside the stand-in SRAM.
The three with a fault in a window fail, and the others pass.

The build of 16f13c1 on this machine (``make final``) holds the faults. The
check of 3def150 ran its 38 deck runs in 68 minutes at five at a time, 13:55
to 15:03. Its reports, judged again by hand with the judging of 1505ac6, count
TV2.a and TV2.b in the four band halves that hold a north or south VDD pad and
nothing else:

.. code-block:: text

   north0 main counted {'TV2.a': 105, 'TV2.b': 98}
   north1 main counted {'TV2.a': 105, 'TV2.b': 98}
   south0 main counted {'TV2.a': 105, 'TV2.b': 98}
   south1 main counted {'TV2.a': 105, 'TV2.b': 98}

Listed apart in every band half are the recommended pad rules at the bond
pads (Pad.fR on each metal, Pad.kR and Pad.d1R of the maximal deck), Seal.n at
the seal ring's corners and off-grid Metal1 pins inside the I/O cells and the
SRAMs' bit-line drivers. In the four VDD pad halves another 98 TV2.b markers
are reported inside the pad cell. The SRAM windows count nothing.

On run ``rel21``'s GDS the check of 1505ac6 counted no marker in any window,
in 38 deck runs at six at a time beside sign-off, 15:56 to 17:00. The TV2.b
markers inside the VDD pads are gone as well. The rest listed apart is what
the build of 16f13c1 lists:

.. code-block:: text

   drc-windows: markers by rule over all windows: none
   drc-windows: listed apart, not counted: Pad.d1R (recommended) 61, Pad.fR_M2 (recommended) 861, Pad.fR_M3 (recommended) 112, Pad.fR_M4 (recommended) 112, Pad.fR_M5 (recommended) 112, Pad.fR_TM1 (recommended) 112, Pad.fR_TM2 (recommended) 142, Pad.kR (recommended) 2064, Seal.n (kit cells alone) 56, metal1_pin_Offgrid (kit cells alone) 152
   drc-windows: PASS

Gates near their antenna limits
-------------------------------

OpenROAD's antenna check on the same final database passes ``net10041``'s
gate at 198.67 of 200 on Metal5, where its driver is not yet joined, and the
kit's antenna deck with its diode rule made stricter read 200.6. The routers
and ``repair_antennas`` stop at the limits, so many gates stand just under
them: 97 gate pins were above 150 of 200 in that layout, the worst at 199.57.

Every ECO round now reads ``check_antennas -verbose`` on its input's routed
wires, and ``flow/antenna_margin.py`` lists each gate pin above 75% of any of
its limits. The round puts a diode beside each one that is not on a clock
net, legalizes the diodes after its other new cells and routes those nets
again. The final stage reports the pins left above the share.

The SRAM diodes are now topped up after every repair. ``add_sram_diodes``
matches each SRAM input to a diode of its net within 150 um and each gate that
an SRAM drives to one within 60 um, each diode guarding one pin, and adds a
diode only where none is left. The route stage calls it before and after its
slew repair, every ECO round after its repairs, and the final stage stops on
any pin left without one.

In run ``rel21`` the three rounds found 92, 17 and 6 gate pins above 75% of
a limit and added 90, 15 and 4 diodes. Two pins are clock pins and are left
out (``output_clock_east_0/A`` at 181.53 on Metal4 and
``output_clock_trunk_east_1/A`` at 159.73 on Metal5), since a diode makes the
round route a clock net again. With them in, the first round moved the output
registers' clock arrivals from a spread of 37 ps at slow to 102 ps. The final
database has four pins left above the share: the two clock pins,
``hold12739/A`` at 163.61 and the scan input of
``u_core.u_output_packer.blue_codes[15]`` at 152.10, both of 200, from the
last round's own routing.

.. code-block:: text

   eco: 90 diodes beside the 92 gate pins near their antenna limits, 2 clock pins left out
   eco: 15 diodes beside the 17 gate pins near their antenna limits, 2 clock pins left out
   eco: 4 diodes beside the 6 gate pins near their antenna limits, 2 clock pins left out
   finish: 0 SRAM inputs and 0 gates behind SRAMs without a diode
   finish: 4 gate pins above 75% of an antenna limit

The route stage topped up 2 SRAM input diodes and 1 load diode after its slew
repair, and the first ECO round 7 and 3 after its repairs.

``make antenna-strict`` on run ``rel21``'s GDS passed with no marker, in
1930 s beside sign-off, where run ``ant20`` on release 1.4 found 14 on two
gates at 200.6:

.. code-block:: text

   antenna-strict: 0 markers, 0 beyond a ratio of 220 or unread
   antenna-strict: PASS

Run ``rel21``
-------------

Run ``rel21`` is a clean clone built at eight threads with an empty
``HOME``. It was made at 6e9f564, and ``make signoff SIGNOFF_FLAGS=--record``
built every stage from synthesis to the detailed route. The ECO then stopped
or was stopped several times, and the clone moved on each time, so the ECO
stage and everything after it were built again on the same routed database:

.. list-table::
   :header-rows: 1

   * - Commit
     - Where it stopped
     - Cause and fix
   * - 6e9f564, then 1bd95c8
     - second ECO round, DPL-0033, both times
     - The trim resized ``output_offset_out_de_23``, a fixed cell, from
       ``sg13g2_buf_4`` to ``sg13g2_buf_8`` in place over the offset buffer
       beside it. 1bd95c8 legalizes the diodes after the other cells, which
       did not help. 5098d5b lets a resized fixed cell move in that
       legalization.
   * - 5098d5b
     - stopped by hand in the second round
     - The output registers spread 102 ps at slow after the first round, where
       the balance had left 37 ps. The ten fixed cells that moved were all
       offset cells. The round's margin diodes on two clock nets had made it
       route them again. c515158 frees only offset cells, and a198022 leaves
       clock pins out.
   * - c515158, 12d3aa8
     - stopped by hand within a minute
     - 12d3aa8 left clock pins out in ``flow/route_procs.tcl``, which restarted
       the global route, and the stop deleted its database. a198022 does it
       in ``flow/eco.tcl`` instead.
   * - a198022
     - ran to the end
     - The global route was built again byte for byte, so the detailed route
       was kept.

``make signoff SIGNOFF_FLAGS=--record`` ended with ``signoff: every part
passed``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3029 s
   PASS  lvs          25 of 25 items passed, 1734 s
   SIGNOFF PASS tailorbird: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   eco gate: eco_third at slow, setup 0.048 ns, hold 0.195 ns, output registers spread 37 ps
   eco gate: eco_third at typ, setup 1.571 ns, hold 0.134 ns, output registers spread 19 ps
   eco gate: eco_third at fast, setup 2.359 ns, hold 0.042 ns, output registers spread 23 ps
   eco gate: PASS eco_third at slow, typ, fast
   signoff: every part passed

.. list-table:: Release 1.4 (run ``rel20``) and release 1.5 (run ``rel21``)
   :header-rows: 1

   * - Figure
     - ``rel20``
     - ``rel21``
   * - output setup at slow, hold at fast (ns)
     - +0.045, +0.043
     - +0.048, +0.042
   * - internal setup at slow, hold at fast (ns)
     - +0.347, +0.080
     - +0.619, +0.080
   * - output registers' spread, slow / typical / fast (ps)
     - 28 / 26 / 24
     - 37 / 19 / 23
   * - standard cells, utilization with halos
     - 32,242, 53.79%
     - 32,460, 53.82%
   * - power (mW), sign-off drop
     - 221.7, VSS 3.45 mV
     - 221.7, 3.70 mV
   * - TopVia2 cuts of the pad joints
     - 6152
     - 5864
   * - stricter antenna deck markers
     - 14, at 200.6
     - 0

The release bars (``signoff run --release``) were not run on this build.

Not checked
-----------

The reading that put ``net10041`` at 244 was not repeated here. The margin of
25% is taken from the gap between it and OpenROAD's figure on that one gate.
