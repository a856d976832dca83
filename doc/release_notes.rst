Tailorbird-VAC release notes
============================

After release 1.0
-----------------

Run ``rel16``, a clean checkout of 2d9224d run end to end with ``make signoff
SIGNOFF_FLAGS=--record``, gave SIGNOFF PASS with every project check passing.
The changes are the TopMetal2 wide-metal keep-outs, shared tie cells, a second
ECO round, and a check that mends nets whose extracted wires leave pins apart
(README, *Closure since release 1.0*). No release number has been given to it.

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
