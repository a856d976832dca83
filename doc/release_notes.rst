Tailorbird-VAC release notes
============================

Release 1.5
-----------

Release 1.5 is commit 1505ac6, and it is signed off. It mends two kinds of
layout fault that sign-off did not see in release 1.4: TopVia2 cuts of the
grid that overlapped and crowded those inside the four north and south VDD
pads, and gates left just under their antenna limits. Run ``rel21``, a clean
checkout built with ``make signoff SIGNOFF_FLAGS=--record``, gave SIGNOFF
PASS, and ``make signoff`` ended with ``signoff: every part passed``. Beside it ``make
drc-windows`` counted no marker and ``make antenna-strict`` passed with none.
The record is *Pad TopVia2 cuts and the antenna margin* under ``runs/``.

Changes since release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

* Grid. A VDD joint at an ``sg13g2_IOPadVdd`` ends on the pad's own TopMetal2
  pin over its bar, without TopVia2 cuts, since the pad's own array under that
  pin joins it to the bar. The other joints keep their cuts.
* Antenna diodes. Every ECO round puts a diode beside each gate pin above 75%
  of an antenna limit on its input's routed wires. The SRAM diodes are topped
  up after every repair, so a cell that a repair puts behind an SRAM gets its
  diode too, and the final stage stops on any SRAM input or gate behind an
  SRAM left without one.
* ECO. The diodes are legalized after the repairs' cells, and an offset cell
  of the output trim that is resized in place may move in that legalization.
* Checks. ``make drc-windows`` runs the kit's main and maximal DRC decks on
  the pad band and on each SRAM with its halo, with the kit's cells drawn in
  full, which sign-off reads as black boxes. It runs beside ``make signoff``,
  as ``make antenna-strict`` does, and ``make drc-windows-test`` holds it to
  seven small layouts in ``make test``.

Known limitations and weaknesses found
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off's DRC reads the kit's pads and SRAMs as black boxes. Only the
  window check reads them in full, and only in the pad band and over the SRAMs
  with their halos.
* The window check lists apart, without failing, a marker that the deck
  reports inside a kit cell or that touches no shape of the project's own (the
  kit's cells alone), and any marker of the kit's recommended rules. In run ``rel21`` these were the recommended pad
  rules at every bond pad (Pad.fR, Pad.kR, Pad.d1R), Seal.n at the seal
  ring's corners and off-grid Metal1 pins inside the I/O cells and the SRAMs.
  They were not analysed further.
* Four gate pins stay above 75% of an antenna limit in run ``rel21``, at most
  181.53 of 200: two clock pins, which get no margin diode, and two that the
  last round's own routing left.
* The margin of 25% below the antenna limits is taken from one gate, which
  OpenROAD's check reads at 198.67 and a reading of the GDS that counts a
  driver only from the metal that joins it put at 244. That reading was not
  repeated here. The stricter antenna deck is the project's stand-in for it.
* The weaknesses of release 1.4 below stand.

Release 1.4
-----------

Release 1.4 is commit 68b7ebb, and it is signed off. Its design and layout
are those of release 1.3: run ``rel20``, a clean checkout built with ``make
signoff SIGNOFF_FLAGS=--record``, wrote the final DEF and netlist byte for
byte as run ``rel19`` did, and the same GDS apart from its dates. It gave
SIGNOFF PASS, and ``make signoff`` ended with ``signoff: every part passed``.
The record is *Release 1.4* under ``runs/``.

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

* Bench. The ``reset_pix_alone`` run fails unless a fall of ``rst_n`` finds a
  lattice write on the pins of a lattice macro. At the 9.43 ns core period
  ``u_lat_g0`` and ``u_lat_g1`` both report the fall 3.296 ns after the rising
  ``A_CLK``. At 9.42 ns, or with the pulse moved to an earlier offset, the run
  now fails, where before it passed without meeting a write.
* Flow. The ECO gate (``flow/eco_gate.py``) ends the third repair round. It
  stops the flow on a setup or hold miss at any corner or an output register
  spread over 50 ps, from the round's report sessions, and ``make signoff``
  runs it again on the build.
* Documents. The processing latency is counted between two named ``clk_pix``
  edges and is 989 to 1025 core cycles for both ``SIDE`` values, where the
  documents gave 992 to 1056. The specification states that every SAV counts
  in the line sequence, that a timing code sampled before ``pixel_rx`` starts
  work may or may not be seen, that fields a packet's kind does not use are
  ignored, and that a SAV on a window's last word ends that line with an
  undefined output. The configuration after a reset is received only if a
  video line's SAV arrives after both domains have started work. The pad ring
  section gives the built order of the supply pads, and the drop budget's
  core ring row is derived from it: 8.9 mV on the longest stretch, 2652 um of
  the VSS ring, against a share raised to 0.9%. The interface names the 30 mA
  pad of the data outputs. The specification's *Reset* argues that a
  metastable lattice enable settles before its macros sample it.

Known limitations and weaknesses found
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The ``reset_pix_alone`` reset meets a write only at core periods from 9.421
  to 9.448 ns, with a gap at 9.433 and 9.434 ns, and at 9 of the 16 pulse
  offsets. Almost any change of the core's timing makes the run fail until
  the placement is found again. The testbench knows the run by its name,
  since the case files have no field for it.
* The metastability argument rests on the slack into the lattice macros
  alone, because the kit gives no resolution time, and is an estimate.
* No bench case cuts a blanking line with a SAV restart.
* The ECO gate stops the flow but mends nothing. The balance still runs
  exactly two passes, and a round can still leave a miss that only the next
  round's session sees.
* The weaknesses of release 1.3 below stand where this list does not replace
  them: the pin checks of the buffer and error-line models, stitching at
  several band ends, the board models' trunk credit, the ECO's repair session
  without the output ports, zero-delay netlist simulations, the mutant
  survivors and MBIST collars without faults, and the repeated code.
* Not mended either: ``flow/place.tcl`` matches synchronizer first stages with
  its own regular expression, as ``flow/stitch.tcl`` and
  ``flow/check_floorplan.tcl`` do, and ``ECO_THIRD_INPUTS`` in
  ``flow/backend.mk`` repeats most of ``ECO_INPUTS``. Folding either changes
  the inputs of placement or the ECO and rebuilds the layout.

Release 1.3
-----------

Release 1.3 is commit 67998f8, and it is signed off. It mends two design
faults of release 1.2 in the RTL and carries them into a new layout. Run
``rel19``, a clean checkout of 67998f8 built with ``make signoff
SIGNOFF_FLAGS=--record``, gave SIGNOFF PASS, and ``make signoff`` ended with
``signoff: every part passed``. The record is *Release 1.3* under ``runs/``.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* First video line. When a SAV restart cuts the first video line of a frame,
  the next video line whose window completes is the frame's first video line:
  it loads the active registers from the shadows and reads no error from
  above. Release 1.2 processed such a frame with the previous frame's
  registers and error line.
* Reset and the lattices. The lattice write strobe and the lattice port
  enables clear on a ``clk_core`` edge, and the packet header and data, the
  lattice address and the lattice write data have no reset, so a lattice pin
  changes only on a clock edge. In release 1.2 a reset within about 1.3 ns
  of a write edge could write an entry that no packet addressed, or a mix of
  old and cleared bits. Reset keeps no buffer or error-line contents, which
  are never read across a reset.
* Bench. The ``video`` run cuts a frame's first line with a SAV on window
  words 497 to 500 after new registers, and the ``reset_pix_alone`` run lets
  ``rst_n`` fall while a lattice write is on the pins. The model of the
  lattice SRAM reports any functional pin that changes without a rising
  clock. The reference model takes a SAV inside a window as a cut.
* Layout. Placement keeps the two stages of every synchronizer together and
  holds the net between them out of its repair, and stitching keeps the
  chains of each clock within one flop when a synchronizer pair meets a
  band's end. The routing stages legalize with a window of 1000 um across
  and 200 um up and down, and the ECO ends with a third repair round on the
  second round's extracted result.

Known limitations and weaknesses found
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The ``reset_pix_alone`` run places its reset 3.3 ns after the edge that
  puts a lattice write on the pins, a time taken from simulation at the
  9.43 ns core period. If the core's packet latency changes, the reset no
  longer meets a write and the run still passes, and nothing checks that it
  still does. On the RTL of release 1.2 the pin check fires first on a
  cleared read address, not on the write itself.
* Only the model of the lattice SRAM checks that its pins move on clock
  edges. The buffer and error-line models do not, since reset keeps neither.
  The check compares time steps, so it suits zero-delay simulation only.
* The lattice enables and the write strobe clear synchronously from a domain
  reset that asserts asynchronously. A reset that falls inside such a
  register's setup window can leave it metastable for part of a cycle; the
  chance that this disturbs a write was not analysed.
* The specification does not say what a SAV restart that cuts a blanking
  line does to the frame start. The RTL and the model count the cut line's V,
  and the bench does not test it.
* Stitching stops a band short of a synchronizer pair that would cross its
  end. When several band ends of one clock meet such pairs, its chains can
  differ by more than one flop, and the floorplan check then fails. The eight
  ``clk_core`` chains hold four pairs.
* Each ECO round judges the nets that it changes by estimated wires, so a
  round can leave a miss that only the next round's session sees. The third
  round is the last, and no step of the flow stops on a per-corner timing
  miss that it leaves; sign-off does.
* The ECO's balance leaves 22 ps to spare at slow, runs exactly two passes
  and does not stop when the spread stays over 50 ps.
* A functional timing model read on a board loses the part of sign-off's
  ``clk_pix`` trunk credit that lies inside the chip, 133.5 ps at slow in
  run ``rel19``, so the board reads output setup at slow (-0.089 ns) and
  output hold at fast (-0.019 ns) below zero where sign-off passes (*Timing
  from the models* in the integration guide).
* The ECO's repair session reads the flow constraints over all corners with
  the output ports left out, so the pin window rests on the per-corner report
  sessions alone.
* The netlist simulations of scan and memory BIST are zero-delay, the grid's
  current map spreads each group's power by the timer's power without
  activity, and switching noise of the 49 outputs on their IOVDD and IOVSS
  pads is not analysed.
* Two surviving mutants are argued only as visible in cases that the
  specification leaves open, and five of the eleven MBIST collars carry no
  fault in the bench.
* Repeated code is not mended: the antenna and refill loop of
  ``flow/eco.tcl`` and ``flow/eco_balance.tcl``, the search for the output
  registers in ``flow/cts.tcl`` and ``flow/clock_reports.tcl``, and the two
  1P SRAM models of the bench, which differ only in their widths.

Release 1.2
-----------

Release 1.2 is commit 00ca25f, and it is signed off. Run ``rel17``, a clean
checkout of 00ca25f built with ``make signoff SIGNOFF_FLAGS=--record``, gave
SIGNOFF PASS, and ``make signoff`` ended with ``signoff: every part passed``:
every project check after sign-off passed, the timing models' board runs
included. The release bars on the same build are recorded in *Release 1.2*
under ``runs/``, with the figures; the README's status table carries them
too. The RTL is the frozen RTL of release 1.0. The stage files up to the
routed database are byte for byte release 1.1's (run ``rel12``), so the layout
changes below begin at the ECO.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* Hand-off views. The timing models carry sign-off's 5% derate in their setup
  and hold values, the pads' capacitance ranges on their inputs, and output
  arcs timed with the board's 10 pF among their loads, with a second library
  of early delays for ``read_liberty -min``. The paths that a ``set_max_delay``
  bounds from ``rst_n`` and ``pix_data[7:0]`` are left out of the functional
  models and listed, and shift-mode models are written at each corner.
  ``make views-check`` reads both modes on a board and allows the outputs only
  the ``clk_pix`` trunk credit of sign-off's own path. In run ``rel17``
  every port passes at every corner and mode, with inputs equal to sign-off
  (*Timing models on a board*).
* ECO. Ahead of its repair rounds the stage balances the output registers on
  the extracted clock wires. The report sessions of each corner time every
  output clock buffer at five sizes, ``flow/balance_choice.py`` picks the
  sizes for the narrowest spread over the three corners, and the chosen
  buffers' nets are routed and extracted again, in two passes. In run
  ``rel17`` the spread after the ECO is 45, 23 and 28 ps at slow, typical and
  fast, against 118, 61 and 40 ps in run ``rel12``, with the pin window and
  every sign-off check passing (*Output register balance*).
* Fill. The close-pair removal checks the layer after its last thinning round,
  so a third round that clears the last pair no longer stops the stage (*Fill
  stop after the last thinning round*). In run ``rel17`` it removed the one
  close Metal1 pair, as in run ``rel12``.
* Clock tree. One procedure finds the output leaves, their drivers and their
  arrivals for both the balance rounds and the trim, and the tree database of
  run ``rel12``'s input is unchanged (*Output register balance*).

* Bench. The SRAM models take a stuck cell at a chosen address, selected at
  run time, beside the stuck pins. Six memory BIST runs carry a fault, one in
  each kind of SRAM at least, and each checks that ``fail`` and ``done`` rise
  at the pads on the exact core edge that the March position gives. Sign-off's
  ``mutants`` caught 29 of 30 over all modules in run ``rel17`` (26 of 30 in
  run ``rel12``), and 28 of 30 in the bench runs with the default draw and
  with ``--seed 2`` (*Mutant stimulus*).

Known limitations and weaknesses found
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The ECO's repair session reads the flow constraints over all corners with
  the output ports left out, so the pin window rests on the per-corner report
  sessions alone.
* The netlist simulations of scan and memory BIST are zero-delay.
* The grid's current map spreads each group's power by the timer's power
  without activity.
* Switching noise of the 49 outputs on their IOVDD and IOVSS pads is not
  analysed.
* The search for the registers behind the output pads at the start of
  ``flow/cts.tcl`` repeats one in ``flow/clock_reports.tcl``.
* Sign-off handles mutant 1, ``eline1_capture`` never reset, differently
  from run to run: set aside in run ``rel11``, a survivor in run ``rel12``,
  proved equivalent in run ``rel12``'s release bars and in two bench runs.
  That register loads on every clock and the first video line's error is
  forced to zero, so its reset value reaches no output that the bench
  compares.
* Two surviving mutants are argued only as visible in cases that the
  specification leaves open (``startup_count`` never reset in the input
  stage, and the BIST enable held after MBIST), not as invisible at every
  output.
* Five of the eleven MBIST collars carry no fault in the bench, and a one-cycle
  error in the fail cycle shows only where it crosses a ``clk_pix`` edge at
  the pads.
* The ECO's balance leaves 5 ps to spare at slow, and it rests on its second
  pass, since the router's moves of clock wires that were not resized are not
  predicted. The stage runs exactly two passes and does not stop when the
  spread stays over 50 ps.
* A functional timing model read on a board loses the part of sign-off's
  ``clk_pix`` trunk credit that lies inside the chip, 122.4 ps at slow in run
  ``rel17``, so the board reads output setup at slow (-0.083 ns) and output
  hold at fast (-0.019 ns) below zero where sign-off passes (*Timing from the
  models* in the integration guide).
* The shift-mode timing models of run ``rel17`` hold the same lines as those
  that run ``vb`` wrote from the same database, but their timing groups come
  in another order. Why was not analysed.
* Under the stricter antenna deck one hold buffer's input stands at a ratio
  of 201.1, under the 220 that may stand, as in release 1.1.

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

RTL freeze
----------

RTL is frozen at commit 8f76cb3, whose only RTL change was the 30 mA data pads
that the output trial called for (*Output interface trial*, *Structure to
carry forward*). At freeze the placed design holds 0.458 mm² of standard cells
and 2.354 mm² of macros with their halos, so the core at 52% utilization is
2487.84 x 2173.50 um and the die, the larger of that core plus 380 um a side
and the pad ring (3184 x 3020 um with a filler between every two pads), is
3248.16 x 3020.22 um (*Scan chains, frozen outline and grid joints*). The
floorplan check holds the placed design to 52% within 2 points.

The candidate count stays at four. Four candidates give 22,122 cells at
synthesis and 32,874 placed standard cells in the final layout. Five would
come nearer 30,000 at synthesis, but each colour then needs a third lattice,
fourteen SRAMs against the eleven that the chip is specified with.
