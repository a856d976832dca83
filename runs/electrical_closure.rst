Electrical and ECO closure
==========================

Run ``release`` (53ff194) failed sign-off's electrical check at every corner.
At slow, 474 SRAM inputs had a slew of up to 1.595 ns against the macros'
0.595 ns, and 54 drivers carried more than 300 fF:

.. code-block:: text

   slew/func/slow_1p08V_125C  474 pins over; worst u_core.u_lat_b0.u_macro/A_BIST_ADDR[7] 1.595 ns (at most 0.5952)
   capacitance/func/slow_1p08V_125C  54 pins over; worst u_core.u_input_stage.weight_offaxis[2]$_DFFE_PN1P_/Q 403.4 fF (at most 300)

Cause
-----

The misses sat on the MBIST address and data nets, which fan out from the
controller to all eleven macros, on lattice addresses and on quasi-static
configuration registers. Every one of them was buffered at the tree stage on
placement estimates and then routed longer. The route stage then put an
antenna diode at every SRAM input (2,940) and beside every gate that an SRAM
drives (685), which adds load after the last repair. The ECO stage of run
``release`` repaired hold only, because its earlier slew repair had timed
changed nets without wires and cost 1.1 ns of setup once extracted.

Fix
---

Repair now follows the wires at each stage where they are known:

* the tree stage, as before, on the kit's layer RC;
* global route, on the global routes (``repair_design`` with 20% slew and
  capacitance margins);
* detailed route, on the global routes once the diodes are placed, with 10%
  margins and the fanout limit lifted for that repair, since diodes count as
  fanout in the flow but not at sign-off and a buffer for fanout would part a
  diode from the pin it guards;
* the ECO stage, on the extracted parasitics of each corner.

The ECO stage is now a repair round. It reads the SPEF of each corner over a
placement estimate, so that a changed net has a model and every unchanged net
keeps its extracted wires. It repairs slew and capacitance with 20% margins,
puts a buffer beside each driver or load group that the resizer's estimate
still leaves over its limit, repairs hold at every corner with a margin, trims
the output offsets (*Output window closure*), and routes the changed nets
incrementally with antenna rounds. Paths to the output ports are left out of
this session, since ``clk_out``'s latency mixes the loaded corners there.
Extraction and the per-corner reports follow.

Runs
----

.. list-table:: Slew and capacitance misses at slow, output pads' board pins aside
   :header-rows: 1

   * - Run, point
     - Slew misses, worst
     - Capacitance misses
   * - ``release``, sign-off
     - 474, 1.595 ns
     - 54, 403 fF
   * - ``release1.0``, after detailed route, before the ECO
     - 38, 1.28 ns
     - 43, 440 fF
   * - ``release1.0``, after the ECO
     - 0
     - 0

Sign-off on run ``release1.0`` passes ``electrical`` at every corner in both
modes: no slew or capacitance miss, largest fanout 8, with the 50 pad pins that
face the board held to their tables' range. The ECO's hold repair left
internal hold at +0.102 ns on ``clk_core`` and +0.150 ns on ``clk_pix`` at fast
in the flow's own extracted report, and sign-off's worst hold over all paths
is the output port's +0.048 ns. Setup is +0.432 ns on ``clk_core`` at slow. The
MBIST nets were buffered to within their limit, so they were not registered in
the collars and the RTL stays as frozen.

Second ECO round
----------------

Routing the first round's changes moves nets that the round did not touch,
and the first round can only judge them on the wires it read. The ECO stage
therefore runs a second round on the first round's extracted result (3feecb7):
the same session with 0% slew and capacitance margins and a 0.08 ns hold
margin, since it mends only what the first round left, and an output trim
that leaves a bit alone unless a change gains 5 ps. A round that changes no
net keeps its routes; that branch has not run yet, because every trial round
changed at least one net.

Trial ``eco2`` ran the two rounds by hand (``make eco``, 3feecb7 scripts) on
run ``release1.0``'s routed database. The first round reproduced run
``release1.0``'s ECO figure for figure. The second round found one setup
endpoint at -0.040 ns in its all-corner session, resized one cell, buffered
three fanout misses, removed one offset cell and resized two, and routed 14
nets again with 0 violations:

.. list-table:: Flow reports on extracted wires, each corner alone
   :header-rows: 1

   * - Point
     - ``clk_core`` setup, slow
     - ``clk_core`` hold, fast
     - Window margin, slow
     - Window margin, fast
   * - after round 1
     - +0.432 ns
     - +0.102 ns
     - 0.040 ns (``out_r_lo[2]``)
     - 0.048 ns (``out_r_lo[3]``)
   * - after round 2
     - +0.432 ns
     - +0.103 ns
     - 0.053 ns (``out_r_lo[1]``)
     - 0.048 ns (``out_r_lo[3]``)

Run ``rel11``: a setup miss from the second round
--------------------------------------------------

Run ``rel11`` (5a71244) ran both rounds from a clean checkout. The second
round's ``repair_design`` found 1 slew, 1 capacitance and 9 fanout misses and
put 13 buffers on 11 nets. The fanout misses exist only in the flow: the
antenna diodes count as loads there, and sign-off counts none of them (the
report sessions give 0 nets over a fanout of 8 without the diodes). Raising
the SDC limit does not lift them, because the Liberty's ``default_max_fanout``
of 8 binds the resizer: the route stage, with ``set_max_fanout 1000``, still
found 284 fanout misses. The buffers took setup at slow from +0.112 to
-0.882 ns in the repair session, its setup repair brought it back to +0.160 ns
on estimated wires, and after routing and extraction it was -0.109 ns.
Sign-off agreed:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 103 s
           fail setup/func/slow_1p08V_125C: -0.10866 ns (at least 0), u_core.u_input_stage.weight_right[2]$_DFFE_PN1P_/Q
           to u_core.g_colour[1].u_scorer.score_right_term[12]$_DFF_PN0_/D; 6 of 8310 endpoints miss, by 0.2754 ns in all

Since 162b2d4 the second round leaves ``repair_design`` out and buffers only
the drivers and loads over their slew or capacitance limits. The route stage's
ineffective ``set_max_fanout`` lines were removed at the same commit.

Run ``rel11``: a net that extraction saw in two pieces
------------------------------------------------------

Sign-off's ``parasitics`` check failed on one net at every corner:

.. code-block:: text

   fail slow_1p08V_125C: 1 of 29916 loaded nets have no or partial parasitics (unrouted or open?): net12060

``net12060`` is the output of ``fanout12061``, a buffer that the route stage's
repair put between ``net11510``, the tie cell that holds ``u_obuf0``'s constant
SRAM inputs high, and eight of the antenna diodes that guard those inputs. Its routed wire
joins all nine pins on the layout (a Metal1 jumper from (2376.0, 1494.36) to
(2389.92, 1494.36) um; ``lvs`` passed), but in the extracted network four
diodes hang apart from the driver. The flow's own extraction of the routed
database shows the same split, so it was there from detailed routing on and
the ECO did not touch the net. Since 0287061 ``flow/spef_opens.py`` lists the
nets whose resistor network leaves pins apart after each extraction, each ECO
round takes their wires off so that detailed routing lays them again, and the
ECO stage stops if the last extraction still lists one. The script lists
``net12060`` on run ``rel11``'s routed SPEF and exits 1 with ``--fail``, and
lists nothing on run ``release1.0``'s ECO SPEF.

Run ``rel14`` (162b2d4 through detailed route, then 0287061 from the ECO on)
routed ``net12060`` again in each round. Its detailed route came out in the
same two pieces both times, and the ECO stage stopped as it should:

.. code-block:: text

   spef opens: 1 of 29429 nets leave pins apart in build/flow/eco_first_slow.spef: net12060
   spef opens: 1 of 29468 nets leave pins apart in build/flow/eco_slow.spef: net12060
   make[1]: *** [flow/backend.mk:54: build/flow/eco.odb] Error 1

A buffer that drives only antenna diodes serves no load, and it parts the
diodes from the pins that they were put beside. Since 2d9224d a listed net of
that kind gets its diodes back on the buffer's input net, the buffer is
removed, and the input net is routed again; any other listed net is routed
again as before.

Since 2691005 that mending is gone. The route stage no longer builds such a
buffer, and the ECO stops on one instead of removing it (*Antenna diodes and
the fanout repair*). The list of nets with open extracted wires is still
routed again in each round.

Run ``trial11``: the ECO's rounds and a third on its output
-----------------------------------------------------------

Run ``trial11`` (the scripts of 2691005) ran both rounds. With the diodes held
off the route stage's repair, the first round started from +0.653 ns of setup
at slow, against +0.249 ns in the base build of cb698d6. The first round's
``repair_design``, diodes held off too, left setup where it was. The 105
fanout misses that the sessions count are nets over a fanout of 8 only with
their diodes, which sign-off does not count.

.. code-block:: text

   eco: before repair, worst setup 0.653 ns at slow, worst hold -0.230 ns over slow typ fast, output ports left out
   eco: 3830 diodes held off the slew repair and put back beside their pins
   eco: slew repaired, worst setup 0.653 ns at slow, worst hold -0.230 ns over slow typ fast, output ports left out
   eco: 509 cells added, resized or moved, 976 nets to route again
   eco: 29 cells added, resized or moved, 60 nets to route again
   eco: 0 buffers drive antenna diodes alone

The stage keeps the routes when a round changes nothing, a branch that no
earlier run had reached. A third round, run by hand on the stage's own output
(``ECO_INPUT=eco ECO_OUTPUT=eco_third``, four threads, 2.5 minutes), found
every output bit inside its trim targets, no slew or capacitance miss of its
own, and hold at +0.080 ns, its margin. It changed nothing and kept the routes:

.. code-block:: text

   eco: 0 cells added, resized or moved, 0 nets to route again
   eco: 0 nets whose extracted wires leave pins apart to route again
   eco: no net changed, routes kept
   eco: 0 router violations, 0 antenna nets

The loop that takes the wires off changed nets now calls ``route_again``, the
procedure that the list of open nets uses, and the script's lines stay within
100 columns.
