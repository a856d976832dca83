Tailorbird-VAC release notes
============================

Release 1.1
-----------

Release 1.1 is commit 9b9a7d5, and it is signed off. Run ``rel12``, a clean
checkout of 9b9a7d5 built with ``make signoff SIGNOFF_FLAGS=--record``, gave
SIGNOFF PASS. Its flow, constraints, RTL and bench are those of commit
41e82b6; the later commits up to 9b9a7d5 hold records and documents only.
The project checks after sign-off passed but for the board runs of ``make
views-check`` (*Known limitations*). An earlier clean run, ``rel11`` of
b66585d, failed sign-off on one fill spacing marker (M1Fil.b), which the fill
of 41e82b6 removes.
The figures are given in the README's status table, in ``runs/signoff.csv``
and in *Release 1.1* under ``runs/``. The RTL is the frozen RTL of release
1.0.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* Routing. A 5 um keep-out runs along both sides of every wide TopMetal2
  supply shape during routing, which closed the TM2.bR marker of release 1.0
  (*DRC closure*). Tie cells are shared by tied pins within 25 um
  (*Utilization closure*).
* Antenna diodes. The route stage and the ECO hold the antenna diodes off
  their nets while they repair slew and capacitance, and put each back on the
  net of the pin that it guards. No buffer drives diodes alone, and both
  stages stop if one does (*Antenna diodes and the fanout repair*).
* ECO. Two rounds, each on the extracted result of the one before. Nets whose
  extracted wires leave pins apart are routed again, and the stage stops on
  any such net after the last extraction (*Electrical and ECO closure*).
* Clock tree. Tree buffers more than 50 um from their clock gate are moved
  beside it (*Clock gate placement*). The output leaves end their balance
  with a trim by driver size (*Output register balance*).
* Fill. Any fill box within the kit's filler space of another on its layer
  is removed after filling, and the stage stops if a close pair is left
  (*Release 1.1*).
* Hand-off views. The timing models are written without the board's drivers,
  and ``clk_out`` has one combinational arc from ``clk_pix``. ``make
  views-check`` also reads each model into a board netlist and compares the
  port slacks with sign-off's (*Timing models on a board*).

Known limitations
~~~~~~~~~~~~~~~~~

* The output registers are not within 50 ps of each other once routed (row
  ``output_register_balance`` in ``signoff/pending``). The ECO's trim of the
  offset chains keeps every output inside the pin window at all three
  corners.
* The timing models do not reproduce sign-off's port slacks at a top level
  within 10 ps, so ``make views-check`` fails on its board runs. Outputs lose
  the clock reconvergence credit of their shared trunk, and the inputs bound
  with ``-ignore_clock_latency`` read up to 3 ns optimistic. Use the netlist
  and SPEF views for port timing.
* The scan and MBIST netlist simulations are zero-delay and two-state.
* Under the stricter antenna deck one hold buffer's input stands at a ratio of
  201.1, under the 220 that may stand.
* The mutant bar over all modules holds by one mutant: 26 of 30 in run
  ``rel12``, 27 of 30 in run ``rel11`` and in run ``rel12``'s release bars,
  since sign-off set mutant 1 aside or proved it equivalent there.

Release 1.0
-----------

Release 1.0 is commit 6d5a76e. Run ``release1.0`` built it from a clean
checkout with ``make signoff SIGNOFF_FLAGS=--record``. The design is not signed
off. Sign-off passed 25 checks, and ``drc`` stays open on one TM2.bR marker.
``slack``, ``clocks`` and ``electrical`` passed every item and failed only on
their stale pending rows, which were then removed. The figures of the run are
in the README's status table and in ``runs/signoff.csv``.

Changes since the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full pass is run ``release`` (53ff194).

* Clock tree. The output leaves are balanced by buffers, the general
  ``clk_pix`` tree is delayed by root buffers to the output registers'
  insertion, the delay cells on the input capture leaves are gone, and far
  registers of a leaf get a buffer of their own (*Clock closure: port
  registers and clock slew*).
* Routing. Global and detailed route repair slew and capacitance on their own
  parasitics, with margins for the SRAM antenna diodes.
* ECO. The stage trims each output bit's offset from its own slack at every
  corner, repairs slew, capacitance and hold on the extracted wires, and
  routes the changes incrementally (*Output window closure*, *Electrical and
  ECO closure*).
* Grid. A second TopMetal1 strap of each net runs in the centre column, and
  the grid report uses the LEF's resistances and the SRAMs' own power
  (*Grid current density in the centre column*).
* Verification. The bench injects stuck bits into three macro models to show
  that MBIST raises ``fail``, and ``make mbist-sim`` runs memory BIST on the
  final netlist.
* Hand-off. ``make views`` writes every view into ``build/flow/views`` and
  ``make views-check`` reads each one back against sign-off's port slacks.
  ``make antenna-strict`` runs the stricter antenna deck on the GDS.

Known limitations
~~~~~~~~~~~~~~~~~

* One TM2.bR marker at (1606.58, 1630.68) um (*DRC closure*).
* The final utilization is 54.11% with halos, over the project's tolerance of
  2 points around 52%.
* Ten gates stand between an antenna ratio of 200 and 209.1 under the
  stricter deck, which the kit's notes allow up to 220.
* The scan and MBIST netlist simulations are zero-delay and two-state.
* The timing models have been read back with the netlist only, not into a top
  level.
