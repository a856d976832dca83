Antenna diodes and the fanout repair
====================================

The route stage puts an ``sg13g2_antennanp`` beside every SRAM input (2,940)
and beside every gate that an SRAM drives (684 to 685), then repairs slew and
capacitance on the global routes. The resizer counts each diode as a load
against the Liberty's ``default_max_fanout`` of 8, which no SDC limit lifts, so
that repair also buffered nets that were over the limit only by their diodes.
Such a buffer takes some of the diodes away from the pins that they guard. In
runs ``rel11`` and ``rel14`` one of them, ``net12060``, was also written by
the router in two pieces that the extractor did not join, and the ECO of
2d9224d mended it by putting its diodes back on the buffer's input net.

The base build of cb698d6, the scripts of the signed-off run ``rel16``, shows
how far this went. The route stage's repair found 284 fanout violations and
inserted 556 buffers in 294 nets:

.. code-block:: text

   [INFO RSZ-0034] Found 27 slew violations.
   [INFO RSZ-0035] Found 284 fanout violations.
   [INFO RSZ-0036] Found 3 capacitance violations.
   [INFO RSZ-0038] Inserted 556 buffers in 294 nets.

Of these buffers, 92 drove nothing but diodes in the routed database. The ECO
of 2d9224d mended only the one whose extracted wire was open, and its own
first-round repair made more, so the base build's final layout, whose sign-off
figures equal run ``rel16``'s, holds 93, with their diodes away from the SRAM
pins that they were placed for. Sign-off's antenna check passed that layout,
and the stricter antenna deck was not run on it. The final layout of run
``release1.1`` holds none.

Fix
---

``lift_diodes`` in ``flow/route_procs.tcl`` takes every diode off its net
before a repair and records, for each, the nearest other load of its net, the
pin that it guards. ``restore_diodes`` puts each diode back on the net of that
pin after the repair, wherever the repair has moved the pin. The route stage
holds the diodes off for its slew and capacitance repair, and the ECO's first
round does the same for its ``repair_design``. Each repair keeps its margins
(10% at the route stage, 20% in the ECO), which cover the diodes' 1.1 fF
pins.

The resizer stops with EST-0104 on nets changed outside it since the last
estimate. A global-route estimate does not clear those nets, so the route
stage routes the nets again with the diodes off and makes a placement estimate
before the global-route one. The ECO reads its parasitics again after the
diodes come off and after they go back.

``diode_only_buffers`` lists every net that a buffer drives with diodes alone.
The route stage stops on any after its repair, and the ECO stops on any in its
input database and again before it writes its output, naming each net and
buffer. The ECO no longer mends such a net.

Result
------

.. list-table::
   :header-rows: 1

   * - Route stage repair
     - Base build of cb698d6
     - Run ``trial11``
   * - Fanout violations found
     - 284
     - 0
   * - Slew and capacitance violations found
     - 27 and 3
     - 9 and 3
   * - Buffers inserted
     - 556 in 294 nets
     - 8 in 12 nets
   * - Buffers driving diodes alone
     - 92
     - 0

.. code-block:: text

   route: 3624 diodes held off the slew repair and put back beside their pins
   route: 0 buffers drive antenna diodes alone

The ECO's check was seen to fail on the routed database of the base build of
cb698d6. It stopped before it changed anything, naming all 92 nets:

.. code-block:: text

   eco: route.odb repaired into diode_probe.odb
   eco: 92 buffers drive antenna diodes alone in route.odb
   Error: eco.tcl, 22 eco: buffers drive antenna diodes alone in route.odb (net, buffer): net12049
     fanout12050 net12032 fanout12033 net12030 fanout12031 net12099 fanout12100 ...

The route stage and both ends of each ECO round make this check through one
procedure, ``stop_on_diode_only_buffers`` in ``flow/route_procs.tcl``. The lines
above are from that procedure's run on the same database, at the commit that
brought it in; it took 11 s and wrote no database. The same procedure read 0
such buffers in run ``release1.1``'s routed database.
