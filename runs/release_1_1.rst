Release 1.1
===========

Release 1.1 is signed off. Its release run, ``rel12``, is a clean checkout of
commit 9b9a7d5 built with ``make signoff SIGNOFF_FLAGS=--record`` at eight
threads, with an empty ``HOME``, from 13:51 to 17:33 on 2026-12-24, and it
gave ``SIGNOFF PASS``. The flow, constraints, RTL and bench of 9b9a7d5 are
those of 41e82b6, the commit of the fill fix; the commits between them hold
records and documents only. The project checks after sign-off passed but for
the board runs of ``make views-check``, a listed miss.

Run ``rel12``
-------------

The run's result lines, with the passing checks gathered into one:

.. code-block:: text

   PASS  lock 2 of 2, design 14 of 14, size 2 of 2, structure 6 of 6, bench 14 of 14,
         equiv 6 of 6, crossings 5 of 5, antenna 1 of 1, placement 3 of 3,
         parasitics 3 of 3, electrical 19 of 19, slack 42 of 42, corners 12 of 12,
         coverage 3 of 3, grid 11 of 11, clocks 13 of 13, constrained 19 of 19,
         exceptions 3 of 3, sdc 23 of 23, gatesim 20 of 20, macros 15 of 15,
         power 4 of 4, routing 6 of 6, ir 2 of 2, mutants 2 of 2, rtl 6 of 6,
         lvs 25 of 25, goals 2 of 2
   PASS  drc          3 of 3 items passed, 5527 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tailorbird: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` does not apply in a run that writes the figures. The figures it
wrote are those that ``runs/signoff.csv`` already held from run ``rel11``, so
the file did not change: setup +0.044 ns (output ``out_de`` at slow), hold
+0.046 ns (output at fast), power 221.5 mW, 20,035 timed endpoints, 498 of
them under exceptions, cell area 557,707 um2. The fill removed the one close
Metal1 pair, as it did in run ``fill11``:

.. code-block:: text

   fill: Metal1 1 pairs of fill boxes within 0.42 um, 1 boxes removed
   fill: Metal1 1 fill boxes removed within 0.42 um of another
   fill: Metal1 41.1% after fill, 136 s
   fill: wrote build/flow/final/tailorbird.gds in 473 s

The synthesis netlist and ``place.odb``, ``stitch.odb``, ``cts.odb``,
``groute.odb`` and ``route.odb`` are byte for byte run ``rel11``'s, and
``eco.odb`` and the final database, DEF and netlist are byte for byte run
``fill11``'s. The GDS has the size of run ``fill11``'s and differs from it in
3,636 bytes; it was not compared shape by shape. Sign-off's timing tables
(``timing/*/*/sta.tsv`` and ``audit.tsv``) are run ``rel11``'s but for the
constraint file's path. The layout picture drawn from run ``rel12``'s final
database, and the drop maps of its grid report, are byte for byte the
committed ones.

One figure moved between the two clean runs of the same RTL and bench: ``mutants``
caught 26 of 30 over all modules in run ``rel12`` (86.7%, bar 85%) against 27
of 30 in run ``rel11``. In run ``rel11`` sign-off set mutant 1 aside by rule
and drew another; in run ``rel12`` it kept it, and it survived; the release
bars on the same build proved it equivalent (*Release bars of run
``rel12``*). Why the three runs treat it apart was not analysed:

.. code-block:: text

   note: all: set aside by rule, without proof, and redrawn: 10, 17, 28. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   note: survivor 1 (all): rtl/error_line.sv:112: u_core.u_error_line.eline1_capture is never reset

``eline1_capture`` is one of the registers whose reset every later use
overrides (*Mutant stimulus*): it loads on every clock, and the first video
line's error is forced to zero, so its reset value reaches no output that the
bench compares. The bar holds by one mutant. Control logic caught 17 of 20
in both runs.

Project checks of run ``rel12``, each line as in run ``rel11`` (below):

.. code-block:: text

   views-check: FAILED: slow_board typ_board fast_board
   SCAN-SHIFT PASS
   MBIST-SIM RESULT good run: no fault, done 1 after 40975 core cycles, fail 0 at the pads
   MBIST-SIM RESULT faulty run: u_obuf0 B_DOUT[5] stuck at 0, done 1 after 40975 core cycles, fail 1 at the pads from cycle 23564
   FOUR-STATE PASS
   UTILIZATION PASS 53.81% within 2 points of 52%
   INSERTION PASS clk_pix max 2.816 ns at slow, under 3.5 ns
   WINDOW PASS slow: earliest 2.944 ns at out_r_lo[0] (at least 1.05), latest 4.269 ns at out_de (at most 4.31)
   WINDOW PASS typ: earliest 1.757 ns at out_r_lo[2] (at least 1.05), latest 2.746 ns at out_b_hi[3] (at most 4.31)
   WINDOW PASS fast: earliest 1.096 ns at out_r_lo[2] (at least 1.05), latest 1.965 ns at out_b_hi[3] (at most 4.31)
   PINOUT PASS 99 pads, every side as the pad lists give it
   POWER GRID PASS drop under 2%, density under 70% of the LEF limits, at 1.25 times the workload
   signoff: FAILED: views-check

The grid report read 4.22 mV (0.352%) of VDD drop and 4.08 mV (0.340%) of VSS
drop, the board runs differed from sign-off by the figures of the table under
*Project checks of run ``rel11``*, and the output registers after the ECO
spread 118, 61 and 40 ps at slow, typical and fast.

Release bars of run ``rel12``
-----------------------------

``signoff run signoff/tailorbird.toml --release --out build/signoff/release
-j 4`` ran on run ``rel12``'s build from 17:24 to 18:21, beside the run's own
project checks until 17:33, with the checkout's ``runs/signoff.csv`` as run
``rel12`` left it (unchanged from run ``rel11``'s):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2470 s
   PASS  drc          3 of 3 items passed, 2698 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          25 of 25 items passed, 3380 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tailorbird: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as in the run itself. Its ``mutants`` caught 27 of
30 over all modules, with mutant 1 proved equivalent (``1 others proved
equivalent``), where the run itself counted it as a survivor.

Stricter antenna deck on run ``rel12``
--------------------------------------

``make antenna-strict`` read run ``rel12``'s GDS from 15:47 to 16:49 (3701 s
beside the run's sign-off) and passed with the eight markers of runs
``ant11`` and ``ant_rel11``: the same rule categories, values and positions
(*Stricter antenna check*).

.. code-block:: text

   antenna-strict: 8 markers, 0 beyond a ratio of 220 or unread
   antenna-strict: PASS

Earlier runs of release 1.1
---------------------------

Run ``rel11`` is a clean checkout of commit b66585d, built with ``make signoff
SIGNOFF_FLAGS=--record`` at eight threads from 06:10 to 09:43 on 2026-12-24.
It shared the machine with the stricter antenna deck and, from 08:19, with the
release bars run. b66585d differs from 2691005, the commit of run
``release1.1``, only in shared procedures: one for the diode-only buffer
checks and one for reading sign-off's port slacks in the view read-backs.
The stage files compared between the two runs are byte for byte the same:
the synthesis netlist, ``place.odb``, ``cts.odb``, ``route.odb``,
``eco_first.odb``, ``eco.odb`` and the final database, DEF and netlist.
No other stage file was compared.

Sign-off of run ``rel11``
-------------------------

The run's result lines, with the passing checks gathered into one:

.. code-block:: text

   PASS  lock 2 of 2, design 14 of 14, size 2 of 2, structure 6 of 6, bench 14 of 14,
         equiv 6 of 6, crossings 5 of 5, antenna 1 of 1, placement 3 of 3,
         parasitics 3 of 3, electrical 19 of 19, slack 42 of 42, corners 12 of 12,
         coverage 3 of 3, clocks 13 of 13, constrained 19 of 19, exceptions 3 of 3,
         grid 11 of 11, sdc 23 of 23, gatesim 20 of 20, macros 15 of 15, power 4 of 4,
         routing 6 of 6, ir 2 of 2, mutants 2 of 2, rtl 6 of 6, lvs 25 of 25, goals 2 of 2
   FAIL  drc          3 of 4 items passed, 4681 s
         fail rule/M1Fil.b: 1 of 'Min. Metal1:filler space = 0.42' at (2826.57, 1501.12) in tailorbird
   SIGNOFF FAIL tailorbird (not signed off): 28 passed; failed: drc; not applicable: frozen,
         rebuilt, levels, faults, record

The figures it wrote to ``runs/signoff.csv``: setup +0.044 ns (output
``out_de`` at slow), hold +0.046 ns (output at fast), power 221.5 mW, 20,035
timed endpoints, 498 of them under exceptions, cell area 557,707 um2. Its
``ir`` check read 3.54 mV (0.295%) on VDD and 3.32 mV (0.277%) on VSS, and
``mutants`` caught 27 of 30 and 17 of 20 in control.

The marker and the fill fix
---------------------------

The marker lies between two Metal1 fill boxes 0.36 um apart, on the rule of
0.42 um that the kit's extra deck checks among fill shapes. ``flow/fill.py``
aligns each Metal1 fill box to its own free polygon, which Metal1's density
needs, so boxes of two neighbouring polygons can fall closer than the rule.
Since 41e82b6 the fill checks each filled layer's spacing after filling it,
explodes the fill arrays at each close pair, removes the smaller box of the
pair, checks again, and stops the stage if a pair is left after three rounds.

Run ``fill11`` ran 41e82b6's scripts on a copy of run ``rel11``'s build: make
took every stage up to the ECO as built, and redid the final stage and
everything after it. The fill found exactly the marker's pair:

.. code-block:: text

   fill: Metal1 1 pairs of fill boxes within 0.42 um, 1 boxes removed
   fill: Metal1 1 fill boxes removed within 0.42 um of another
   fill: Metal1 41.1% after fill, 149 s
   fill: Metal2 0 fill boxes removed within 0.42 um of another
   fill: TopMetal1 0 fill boxes removed within 3.0 um of another
   fill: Activ 0 fill boxes removed within 0.42 um of another
   fill: wrote build/flow/final/tailorbird.gds in 580 s

Every density stayed as before (Metal1 41.1%, Activ 35.5%). The first version
of the check stopped the stage on the same pair, because ``fill_region``
places its boxes as arrays; that stop is how the check was seen to fail. Its
stop after three rounds has not been seen to fire.

Run ``fill11``'s final database, DEF and netlist are byte for byte run
``rel11``'s; only the GDS differs. Its ``make signoff`` (sign-off from 10:36)
gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4969 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tailorbird: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: FAILED: views-check

Its project checks passed but for the same board runs of ``make
views-check``. ``signoff run --release --out build/signoff/release -j 4`` on
the same build, with run ``rel11``'s ``runs/signoff.csv``, gave ``SIGNOFF PASS
tailorbird: 30 passed`` (DRC without the extra rules, as at every release).
This is a SIGNOFF PASS of the candidate's scripts on a build that took its
stages up to the ECO from run ``rel11``, not of a clean checkout.

Project checks of run ``rel11``
-------------------------------

The project's checks that ``make signoff`` runs after the sign-off command,
run ``rel11``:

.. code-block:: text

   readback slow func: PASS 98 output port slacks and 91 slacks of paths from input ports, largest difference 0.00 ps
   readback slow liberty: PASS 83 pins as the netlist's ports, 108 arcs, 98 of them the pixel ports' arcs from clk_pix
   views-check: FAILED: slow_board typ_board fast_board
   SCAN-SHIFT PASS
   MBIST-SIM RESULT good run: no fault, done 1 after 40975 core cycles, fail 0 at the pads
   MBIST-SIM RESULT faulty run: u_obuf0 B_DOUT[5] stuck at 0, done 1 after 40975 core cycles, fail 1 at the pads from cycle 23564
   FOUR-STATE PASS
   UTILIZATION PASS 53.81% within 2 points of 52%
   INSERTION PASS clk_pix max 2.816 ns at slow, under 3.5 ns
   WINDOW PASS slow: earliest 2.944 ns at out_r_lo[0] (at least 1.05), latest 4.269 ns at out_de (at most 4.31)
   WINDOW PASS typ: earliest 1.757 ns at out_r_lo[2] (at least 1.05), latest 2.746 ns at out_b_hi[3] (at most 4.31)
   WINDOW PASS fast: earliest 1.096 ns at out_r_lo[2] (at least 1.05), latest 1.965 ns at out_b_hi[3] (at most 4.31)
   PINOUT PASS 99 pads, every side as the pad lists give it
   POWER GRID PASS drop under 2%, density under 70% of the LEF limits, at 1.25 times the workload
   signoff: FAILED: signoff views-check

Every read-back of the netlist, SPEF, constraints and abstract passed at each
corner and mode within 10 ps. The grid report read 4.22 mV (0.352%) of VDD
drop and 4.08 mV (0.340%) of VSS drop at 1.25 times the workload, and its
heaviest element was a VSS Metal1 rail at 34.7% of the LEF's limit.

The board runs of ``make views-check`` compare the timing models with
sign-off's port slacks (*Timing models on a board*). Largest differences:

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - slow
     - 2822.8 ps (``pix_data[0]``)
     - 320.1 ps (``pix_data[14]``)
     - 145.0 ps (``out_b_lo[5]``)
     - 146.3 ps (``out_g_hi[6]``)
   * - typical
     - 1894.4 ps (``pix_data[0]``)
     - 195.1 ps (``pix_data[14]``)
     - 94.8 ps (``out_g_lo[6]``)
     - 95.6 ps (``out_r_lo[2]``)
   * - fast
     - 1369.0 ps (``pix_data[0]``)
     - 128.0 ps (``pix_data[14]``)
     - 64.2 ps (``out_r_hi[0]``)
     - 64.7 ps (``out_r_lo[2]``)

Against the base build's models with the merged ``clk_out`` arc, writing the
models without the board's drivers took the output differences at slow from
174.6 to 145.0 ps. Input hold at slow grew from 259.4 to 320.1 ps, which was
not analysed further.

The output registers after the ECO, one corner a session on extracted wires
(*Output register balance*):

.. code-block:: text

   output registers alone slow: 49 registers, 2.697 to 2.815 ns, spread 118 ps
   output registers alone typ: 49 registers, 1.759 to 1.820 ns, spread 61 ps
   output registers alone fast: 49 registers, 1.076 to 1.116 ns, spread 40 ps

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``rel16`` (2d9224d)
     - Runs ``rel11`` (b66585d) and ``rel12`` (9b9a7d5)
   * - Setup at slow, internal
     - +0.345 ns (MBIST collar)
     - +0.658 ns
   * - Output setup at slow, output hold at fast
     - +0.049 ns, +0.050 ns
     - +0.044 ns, +0.046 ns
   * - Internal hold at fast
     - +0.079 ns
     - +0.080 ns
   * - Route stage repair
     - 556 buffers on 294 nets
     - 8 buffers on 12 nets
   * - Buffers driving antenna diodes alone
     - 92 in the routed database, 93 in the final
       (base build of cb698d6)
     - 0
   * - MBIST gate output transition at slow
     - 0.888 ns
     - 0.226 ns
   * - Output registers after the ECO, slow / typ / fast
     - 124 / 64 / 33 ps (base build of cb698d6)
     - 118 / 61 / 40 ps
   * - Standard cells, utilization
     - 32,853, 53.86%
     - 32,369, 53.81%

Release bars of run ``rel11``
-----------------------------

``signoff run signoff/tailorbird.toml --release --out build/signoff/release
-j 4`` ran on run ``rel11``'s build from 08:19 to 09:08, beside that run's own
sign-off. It passed 29 checks and failed ``record``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2983 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 498, recorded as 516 (within 0.02)
   SIGNOFF FAIL tailorbird (not signed off): 29 passed; failed: record; not applicable: frozen,
         rebuilt, levels, faults

The record bar compares the run's figures with ``runs/signoff.csv`` of the
checkout, which at b66585d still held an earlier run's figures; run
``rel11``'s ``--record`` wrote the new ones only at its end, and they are
committed since 11301b9. The bars were run too early, and were not run again
on the build of 41e82b6's fill. At a release, sign-off leaves out the kit's
extra DRC rules for a design of over 10,000 cells, which is why this run's
``drc`` passed on the GDS whose M1Fil.b marker failed the full run.

Stricter antenna deck on run ``rel11``
--------------------------------------

``make antenna-strict`` passed on run ``rel11``'s GDS in 49 minutes: eight
markers, all on the input of one hold buffer, at a cumulative ratio of 201.1
against the 220 that may stand (*Stricter antenna check*).
