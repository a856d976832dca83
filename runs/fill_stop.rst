Fill stop after the last thinning round
=======================================

``flow/fill.py`` removes fill boxes that stand closer than the kit's filler
space to another fill box of their layer (``drop_close_fill``). Each round
checks the layer, explodes the fill arrays at every close pair and removes the
smaller box of each pair. From 41e82b6 to 95af17c the stage checked the
layer at the start of each of three rounds and then stopped unconditionally,
so a third round that removed the last close pair still stopped the stage.
The stop had never fired on a real layout, since the chip's one close Metal1
pair goes in the first round.

Fix
---

The layer is now checked once more after the third round, and the stage
stops only if a close pair is left then. The stop names the layer and the
number of pairs left:

.. code-block:: text

   fill: Metal1 1 pairs of fill boxes still within 0.42 um after three rounds

Synthetic layouts
-----------------

``tests/fill/close_fill.py`` (``make fill-test``) writes four small layouts
into ``build/fill_test``. Each is a 400 um die with a seal ring and two Metal1
fill squares of 3.8 um, 0.3 um apart, with a Metal1 fill block over them so
that the fill adds nothing nearby. It runs the whole fill on each. Strips of
fill, each smaller than the squares and running along the close edge inside
the left square, are removed one a round before the pair itself. A pair
drawn straight into the top cell belongs to no fill cell, so no round can
remove it.

.. list-table::
   :header-rows: 1

   * - Case
     - Layout
     - Before (``95af17c``)
     - After (``cd39347``)
   * - ``one_round``
     - the pair alone
     - 1 box removed in round 1, passes
     - the same
   * - ``third_round``
     - the pair and two strips
     - 1 box removed in each of rounds 1 to 3, then stops with ``fill boxes
       still within 0.42 um of another after three rounds``
     - the same three rounds, then ``3 fill boxes removed``, passes
   * - ``fourth_round``
     - the pair and three strips
     - three rounds, stops
     - three rounds, stops with ``1 pairs ... still within 0.42 um after
       three rounds``
   * - ``loose_pair``
     - the pair outside any fill cell
     - 0 boxes removed in each of three rounds, stops
     - the same, stops with the new message

The test was first run against the scripts of ``95af17c``, where
``third_round`` failed as the fault predicts (the test also expects the new
stop message, which the other two stopping cases lack there), and then
against the fixed script, where all four cases behave as expected:

.. code-block:: text

   $PYTHON_EXE tests/fill/close_fill.py --fill build/src_old/flow/fill.py --out build/fill_test_old
   close-fill: third_round: FAIL: the fill stopped (exit 1); no line 'fill: Metal1 3 fill boxes removed within 0.42 um of another'
   close-fill: 1 of 4 cases as expected

   $PYTHON_EXE tests/fill/close_fill.py --out build/fill_test
   fill: Metal1 1 pairs of fill boxes within 0.42 um, 1 boxes removed
   fill: Metal1 1 pairs of fill boxes within 0.42 um, 1 boxes removed
   fill: Metal1 1 pairs of fill boxes within 0.42 um, 1 boxes removed
   fill: Metal1 3 fill boxes removed within 0.42 um of another
   close-fill: third_round: ok
   close-fill: 4 of 4 cases as expected

The test takes about 8 s.

The chip's layout
-----------------

Run ``rel12``'s final DEF, view list and die size were copied into
``build/fill_real``, streamed and sealed with the commands of the final stage
in ``flow/backend.mk``, and filled with the fixed script:

.. code-block:: text

   $PYTHON_EXE flow/gds.py --def build/fill_real/tailorbird.def --views build/fill_real/views.txt \
     --tech $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyt --map $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map \
     --top tailorbird --out build/fill_real/streamed.gds
   klayout -n sg13g2 -zz -r $KLAYOUT_KIT/tech/scripts/sealring.py -rd input=build/fill_real/streamed.gds \
     -rd output=build/fill_real/sealed.gds -rd width=3020.22 -rd height=3248.16
   $PYTHON_EXE flow/fill.py --gds build/fill_real/sealed.gds --out build/fill_real/tailorbird.gds
   fill: Metal1 1 pairs of fill boxes within 0.42 um, 1 boxes removed
   fill: Metal1 1 fill boxes removed within 0.42 um of another
   fill: Metal1 41.1% after fill, 148 s
   fill: wrote build/fill_real/tailorbird.gds in 579 s

Every ``fill:`` line equals run ``rel12``'s but for run times and paths. The
GDS has run ``rel12``'s size (106,173,378 bytes), and its 9,343,820 records
are identical to those of run ``rel12``'s GDS (``RUN_REL12`` is that run's
build folder) once the dates in the library and structure headers are
masked:

.. code-block:: text

   $PYTHON_EXE tests/fill/gds_compare.py build/fill_real/tailorbird.gds RUN_REL12/flow/final/tailorbird.gds
   gds_compare: 9343820 records identical apart from dates

The 3,636 bytes that ``cmp`` finds different all lie in those dates. The
fill's result is therefore unchanged on the chip.

What was not checked
--------------------

DRC was not run again on the new GDS, since it equals the released one
record for record. The stop has been seen to fire only on the synthetic
layouts.
