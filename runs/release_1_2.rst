Release 1.2
===========

Release 1.2 is signed off. Its release run, ``rel17``, is a clean checkout of
commit 00ca25f built with ``make signoff SIGNOFF_FLAGS=--record`` at eight
threads, with an empty ``HOME``, from 00:23 to 04:32 on 2026-12-25. Sign-off
gave ``SIGNOFF PASS``, and every project check that ``make signoff`` runs
after it passed, the board runs of ``make views-check`` included:

.. code-block:: text

   views-check: every view read back and every comparison within its band
   reports: every report passed
   signoff: every part passed

The RTL is release 1.1's. The flow, views, bench and fill changes of release
1.2 are listed in ``doc/release_notes.rst``.

Run ``rel17``
-------------

The run's result lines, with the passing checks gathered into one:

.. code-block:: text

   PASS  lock 2 of 2, design 14 of 14, size 2 of 2, structure 6 of 6, bench 16 of 16,
         equiv 6 of 6, crossings 5 of 5, placement 3 of 3, antenna 1 of 1,
         parasitics 3 of 3, electrical 19 of 19, slack 42 of 42, corners 12 of 12,
         coverage 3 of 3, grid 11 of 11, constrained 19 of 19, clocks 13 of 13,
         exceptions 3 of 3, sdc 23 of 23, gatesim 24 of 24, macros 15 of 15,
         power 4 of 4, routing 6 of 6, ir 2 of 2, mutants 2 of 2, rtl 6 of 6,
         lvs 25 of 25, goals 2 of 2
   PASS  drc          3 of 3 items passed, 4609 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tailorbird: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``bench`` has 16 items and ``gatesim`` 24, against 14 and 20 in run
``rel12``. Compared by name, ``bench`` gained four memory BIST runs with a
stuck cell (in ``u_eline0``, ``u_eline1``, ``u_ibuf`` port B, and ``u_lat_g1``
in a second session) and lost two, the fault-free ``test=mbist`` and the
``u_lat_g1`` stuck output pin. Since commit 1647c9c the fault-free session is
the first of the ``u_lat_g1`` run, whose fault turns on only when BIST_EN
rises a second time (``+fault_session=2``); ``gatesim`` gained and lost the
same runs on the synthesis and the final netlist.
``record`` does not apply in a run that writes the figures. Against run
``rel12``'s figures, ``runs/signoff.csv`` changed in five:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``rel12`` (9b9a7d5)
     - Run ``rel17`` (00ca25f)
   * - Setup slack, worst at slow
     - +0.044409 ns (``out_de``)
     - +0.039775 ns (``out_g_lo[3]``)
   * - Hold slack, worst at fast
     - +0.045575 ns (``out_r_lo[2]``)
     - +0.036623 ns (``out_g_hi[7]``)
   * - Cell area
     - 557,707 um2
     - 557,663 um2
   * - Wire length
     - 2.34325e+06 um
     - 2.34361e+06 um
   * - Power
     - 221.525 mW
     - 221.451 mW

Every other figure is unchanged: 20,035 timed endpoints, 498 of them under
20 exceptions, 22,091 cells at synthesis, 1023 line cycles and 40,974 memory
BIST cycles in the bench. ``mutants`` caught 29 of 30 over all modules
(96.7%, bar 85%), with mutant 1 proved equivalent and mutant 22 the one
survivor, and 17 of 20 in control (85%, bar 70%), with survivors 99, 102 and
107; each is argued in ``runs/mutants.rst``. ``ir`` read 3.54 mV (0.295%) on
VDD and 3.32 mV (0.277%) on VSS, as in run ``rel12``.

Stage files
-----------

Each stage file below was compared with ``sha256sum``. The synthesis netlist,
``place.odb``, ``stitch.odb``, ``output.odb``, ``cts.odb``, ``groute.odb``
and ``route.odb`` are byte for byte run ``rel12``'s, so the changes of release
1.2 begin at the ECO. ``balance.odb``, ``eco_first.odb``, ``eco.odb`` and the
final database, DEF and netlist are byte for byte run ``balance1``'s, the
trial of the ECO-stage balance on run ``rel12``'s routed database. The GDS has
the size of run ``balance1``'s and differs from it in 4,848 bytes; it was not
compared shape by shape. The fill removed the one close Metal1 pair, as in run
``rel12``:

.. code-block:: text

   fill: Metal1 1 pairs of fill boxes within 0.42 um, 1 boxes removed
   fill: Metal1 41.1% after fill, 127 s
   fill: wrote build/flow/final/tailorbird.gds in 476 s

Of the hand-off views, the functional timing models and their early copies,
the lists of paths left out, the abstract, both netlists and the pinout are
byte for byte those that run ``vb`` wrote from run ``balance1``'s database.
The shift-mode models hold the same lines as run ``vb``'s, sorted, but their
timing groups come in another order; why the order changed between the two
runs was not analysed. The SPEF files and SDC differ in their date lines; no
other line of them was compared.

The stages took: synthesis 42 s, clock trees 621 s, global route 754 s,
detailed route 2736 s, the ECO with its balance passes 65 minutes, fill 477
s, the views 4 minutes and sign-off 74 minutes at eight threads.

Output register balance
-----------------------

The ECO stage's balance passes gave, per register on extracted wires, one
corner a session:

.. code-block:: text

   output registers alone slow: 49 registers, 2.695 to 2.814 ns, spread 118 ps    (routed)
   output registers alone slow: 49 registers, 2.721 to 2.800 ns, spread 79 ps     (first pass)
   output registers alone slow: 49 registers, 2.754 to 2.799 ns, spread 45 ps     (second pass)
   output registers alone slow: 49 registers, 2.755 to 2.800 ns, spread 45 ps     (after the ECO)
   output registers alone typ: 49 registers, 1.783 to 1.806 ns, spread 23 ps      (after the ECO)
   output registers alone fast: 49 registers, 1.083 to 1.111 ns, spread 28 ps     (after the ECO)

The words in brackets are added here. The specification's 50 ps holds at
every corner, with 5 ps to spare at slow.

Project checks of run ``rel17``
-------------------------------

.. code-block:: text

   readback manifest: PASS 28 views, each in the manifest and present
   readback abstract: PASS 3248.16 x 3020.22 um as the die, 83 pins with 99 shapes on the bond pads of doc/pinout.csv
   readback slow func: PASS 98 output port slacks and 91 slacks of paths from input ports, largest difference 0.00 ps
   readback slow liberty: PASS 83 pins as the netlist's ports, 98 arcs, 98 of them the pixel ports' arcs from clk_pix
   credit slow: PASS 98 output checks, each slack within 1 ps of sign-off, credit up to 201.7 ps
   board slow func: PASS 146 port slacks compared (48 of inputs, 98 of outputs), nearest the band's edge pix_data[11] max at 10.0 ps inside
   views-check: every view read back and every comparison within its band
   SCAN-SHIFT PASS
   MBIST-SIM RESULT good run: no fault, done 1 after 40975 core cycles, fail 0 at the pads
   MBIST-SIM RESULT faulty run: u_obuf0 B_DOUT[5] stuck at 0, done 1 after 40975 core cycles, fail 1 at the pads from cycle 23564
   FOUR-STATE PASS
   UTILIZATION PASS 53.81% within 2 points of 52%
   INSERTION PASS clk_pix max 2.816 ns at slow, under 3.5 ns
   WINDOW PASS slow: earliest 2.956 ns at out_b_hi[2] (at least 1.05), latest 4.273 ns at out_g_lo[3] (at most 4.31)
   WINDOW PASS typ: earliest 1.754 ns at out_g_hi[7] (at least 1.05), latest 2.745 ns at out_b_hi[4] (at most 4.31)
   WINDOW PASS fast: earliest 1.087 ns at out_g_hi[7] (at least 1.05), latest 1.962 ns at out_b_hi[1] (at most 4.31)
   PINOUT PASS 99 pads, every side as the pad lists give it
   POWER GRID PASS drop under 2%, density under 70% of the LEF limits, at 1.25 times the workload
   signoff: every part passed

Lines of the read-back are shown for the slow corner; typical and fast passed
the same way, and each corner's shift mode passed with 98 output and 76 input
path slacks at 0.00 ps. The grid report read 4.22 mV (0.351%) of VDD drop and
4.08 mV (0.340%) of VSS drop at 1.25 times the workload, its heaviest element
a VSS Metal1 rail at 34.7% of the LEF's limit (49.5% of the 70% allowed), and
the drop maps it drew are byte for byte the committed ones. The final layout
holds 32,374 standard cells, 5 more than run ``rel12``'s.

Timing models on a board, per corner and mode, worst slack in ns of each
port group (board / sign-off) and the largest amount by which an output reads
worse on the board:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Input setup
     - Input hold
     - Output setup
     - Output hold
     - Outputs worse by
     - Credit up to
   * - slow, func
     - 5.526 / 5.526
     - 0.315 / 0.315
     - -0.083 / 0.040
     - 1.783 / 1.906
     - 122.4 ps
     - 201.7 ps
   * - typ, func
     - 6.092 / 6.092
     - 0.501 / 0.501
     - 1.488 / 1.568
     - 0.624 / 0.704
     - 80.0 ps
     - 128.5 ps
   * - fast, func
     - 6.423 / 6.423
     - 0.594 / 0.594
     - 2.296 / 2.351
     - -0.019 / 0.037
     - 55.2 ps
     - 85.2 ps
   * - slow, shift
     - 27.063 / 27.063
     - 2.686 / 2.686
     - 18.497 / 18.497
     - 7.024 / 7.024
     - 0.0 ps
     -
   * - typ, shift
     - 27.629 / 27.629
     - 3.409 / 3.409
     - 22.200 / 22.200
     - 4.188 / 4.188
     - 0.0 ps
     -
   * - fast, shift
     - 27.960 / 27.960
     - 3.828 / 3.828
     - 24.059 / 24.059
     - 2.796 / 2.796
     - 0.0 ps
     -

The table was read from ``build/flow/board/board_<corner>_<mode>.tsv`` of the
run. The negative board slacks of the functional outputs are the trunk credit
that a model cannot hold (*Timing from the models* in the integration guide).

Stricter antenna deck on run ``rel17``
--------------------------------------

``make antenna-strict`` read run ``rel17``'s GDS from 03:02 to 03:58 (3326 s
beside the run's sign-off) and passed. Its eight markers are those of run
``ant12`` on run ``rel12``'s GDS: the same categories, polygons and values,
a cumulative ratio of 201.1 against the 220 that may stand.

.. code-block:: text

   antenna-strict: 8 markers, 0 beyond a ratio of 220 or unread
   antenna-strict: PASS

Release bars of run ``rel17``
-----------------------------

``signoff run signoff/tailorbird.toml --release --out build/signoff/release
-j 8`` ran on run ``rel17``'s build from 04:26 to 05:14, once run ``rel17``'s
``--record`` had written its figures to the checkout's ``runs/signoff.csv``,
and beside that run's project checks until 04:32:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1057 s
   PASS  lvs          25 of 25 items passed, 2460 s
   PASS  drc          3 of 3 items passed, 2569 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tailorbird: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as in the run itself, with the same item counts.
Its ``mutants`` caught 29 of 30 over all modules and 17 of 20 in control, with
the same survivors (22; 99, 102 and 107) as the run itself. The kit's extra
DRC rules, which a release of this size leaves out, ran and passed in run
``rel17`` itself.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``rel12`` (9b9a7d5, release 1.1)
     - Run ``rel17`` (00ca25f, release 1.2)
   * - ``make signoff``
     - ``signoff: FAILED: views-check``
     - ``signoff: every part passed``
   * - Board runs, largest difference at slow
     - input setup 2822.8 ps, input hold 320.1 ps, outputs 145.0 ps
     - inputs 0.0 ps; outputs 122.4 ps worse, inside a credit of 201.7 ps
   * - Output registers after the ECO, slow / typ / fast
     - 118 / 61 / 40 ps
     - 45 / 23 / 28 ps
   * - Output setup at slow, output hold at fast
     - +0.044 ns, +0.046 ns
     - +0.040 ns, +0.037 ns
   * - Setup at slow, internal
     - +0.658 ns
     - +0.656 ns
   * - Internal hold at fast, typ, slow
     - +0.080, +0.159, +0.272 ns
     - +0.080, +0.161, +0.276 ns
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Standard cells, utilization
     - 32,369, 53.81%
     - 32,374, 53.81%
