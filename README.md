# Tailorbird-VAC

Tailorbird-VAC is a dual-gamma viewing-angle compensation chip for 1080p VA
television panels, built in IHP SG13G2. Two chips serve one panel. Each takes
its half of a line (960 columns plus 32 of overlap) as 24-bit pixels with
embedded sync on a 74.25 MHz pixel clock, processes the line in one burst at
one pixel per 106 MHz core clock, and drives every subpixel as a high and low
code pair chosen by error diffusion over per-colour lattices. The chip is one
flat level, `tailorbird`, with 99 pads and eleven SRAM macros.

![Routed chip](doc/images/routed.png)

The picture is the final database of run `rel14` (scripts at 2d9224d; run
`rel16`'s sign-off figures are the same): pad
ring with bond pads (green), SRAMs with their 20 um halos (yellow), standard
cells (red) and the TopMetal1 and TopMetal2 mesh (grey).

## Status

Run `rel16`, a clean checkout of commit 2d9224d run end to end with `make
signoff SIGNOFF_FLAGS=--record`, gave SIGNOFF PASS at `tailorbird`: 29 checks
passed, none failed, and five are not applicable (frozen, rebuilt, levels,
faults, record). Every project check in `make signoff` passed too: output
window, insertion, utilization, grid drop and current density, pinout, scan
shift, memory BIST, four-state and the view read-back.

Run `rel14` built the same commit's flow from 162b2d4 up to detailed route and
from 2d9224d on (only ECO scripts, `signoff/pending` and records differ). Its
sign-off items and `runs/signoff.csv` equal run `rel16`'s item for item. The
figures below are from both runs; the picture and drop maps were drawn from
run `rel14`'s final database.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock | 106 MHz (9.43 ns) at slow | setup met in both modes at every corner; worst +0.345 ns at slow | 2d9224d, rel16 |
| Pixel output window | data 1.05 to 4.31 ns after `clk_out` at the pins | fast 1.100 to 1.967 ns, typical 1.760 to 2.747 ns, slow 2.944 to 4.264 ns; sign-off output hold +0.050 ns (fast), output setup +0.049 ns (slow) | 2d9224d, rel16 |
| Hold | met at every corner | worst internal +0.079 ns at fast, +0.089 ns at typical, +0.133 ns at slow | 2d9224d, rel16 |
| `clk_pix` insertion | under 3.5 ns at slow | at most 2.794 ns (project report) | 2d9224d, rel16 |
| Port registers | within 0.5 ns of the clock's mean | 0.228 ns at slow, 0.125 ns typical, 0.078 ns fast | 2d9224d, rel16 |
| Clock slew | 150 ps at typical | 91.5 ps | 2d9224d, rel16 |
| Electrical | Liberty and SDC limits | 0 slew, capacitance or fanout misses at every corner (19 of 19 items) | 2d9224d, rel16 |
| Parasitics | every loaded net extracted | passes at all three corners | 2d9224d, rel16 |
| Routing | all seven metals, no violation | 0 router violations, 0 antenna nets, LVS clean | 2d9224d, rel16 |
| DRC | kit deck, no waiver | 0 markers outside the kit's black boxes | 2d9224d, rel16 |
| Static drop | under 2% at 1.25 times the workload | VDD 0.353%, VSS 0.341% (project report); sign-off's `ir` VDD 0.295%, VSS 0.275% | 2d9224d, rel16 |
| Current density | under 70% of the LEF's DC limits at 1.25 times | worst a VSS Metal1 rail at 34.9% of the LEF limit; every element under 70% | 2d9224d, rel16 |
| Power | from the workload window | 221.6 mW | 2d9224d, rel16 |
| Line processing | `line_cycles` at most 1056 | 1023 (workload, right-hand chip) | 2d9224d, rel16 |
| Cells | about 30,000 | 22,091 cells at synthesis, 32,853 standard cells in the final layout | 2d9224d, rel16 |
| Utilization | 52% with SRAM halos, within 2 points | 53.86% final, core 2487.84 x 2173.50 um | 2d9224d, rel16 |
| Die | at most 9,811,000 um2 | 3248.16 x 3020.22 um, 9,810,157 um2 | 2d9224d, rel16 |
| Memory BIST | all eleven SRAMs, both ports of the buffers | done after 40,975 core cycles on the final netlist, fail 0; a stuck bit in `u_obuf0` raises fail at cycle 23,564 | 2d9224d, rel16 |
| Views | read back, port slacks within 10 ps of sign-off | every view loads, every comparison within 10 ps | 2d9224d, rel16 |
| Equivalence, crossings | final netlist | `equiv`, `rtl`, `crossings`, `gatesim` pass | 2d9224d, rel16 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | 2d9224d, rel16 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches | 2d9224d, rel16 |
| Scan, four-state | shift through every chain; no output unknown after reset | scan-sim and four-state pass | 2d9224d, rel16 |

Slack and window figures are sign-off's or the flow's, from extracted
parasitics at each corner alone. Power and drop rest on the SRAMs' Liberty and
the workload run on the final netlist, without glitches. The netlist
simulations of scan and memory BIST are zero-delay.

## Closure since release 1.0

Release 1.0 (6d5a76e, run `release1.0`) failed sign-off on one TM2.bR marker
and the project's utilization report at 54.11%. Since then:

- Routing keeps 5 um obstructions along both sides of every wide TopMetal2
  supply shape, so no signal wire runs within the wide-metal spacing
  (`runs/drc_closure.rst`).
- The route stage shares tie cells between tied pins within 25 um, and the
  ECO's first round uses the second round's 0.08 ns hold margin
  (`runs/utilization_closure.rst`).
- The ECO runs two rounds. The second leaves `repair_design` out, since the
  resizer buffers nets that are over the fanout limit only by their antenna
  diodes, which cost run `rel11` 0.109 ns of setup. After each extraction the
  nets whose extracted wires leave pins apart are listed and mended, and the
  stage stops if one is left (`runs/electrical_closure.rst`).

`runs/runs.rst` lists every run of this work, the stopped ones too.

## RTL freeze

RTL is frozen at commit 8f76cb3, whose only RTL change was the 30 mA data pads
that the output trial called for (`runs/output_trial.rst`, *Structure to carry
forward*). Later RTL changes need a reason from a report, a review or a failing
test. At freeze the placed design holds 0.458 mm² of standard cells and
2.354 mm² of macros with their halos, so the core at 52% utilization is
2487.84 x 2173.50 um and the die, the larger of that core plus 380 um a side and
the pad ring (3184 x 3020 um with a filler between every two pads), is
3248.16 x 3020.22 um (`runs/outline_and_scan.rst`). The floorplan check holds
the placed design to 52% within 2 points.

The candidate count stays at four. Four candidates give 22,122 cells at
synthesis and 32,874 placed standard cells in the final layout. Five would
come nearer 30,000 at synthesis, but each colour then needs a third lattice,
fourteen SRAMs against the eleven that the chip is specified with.

## Open

- The output registers are balanced to 63 ps at slow on the estimate, not
  50 ps (row `output_register_balance` in `signoff/pending`, run `rel16`). The
  ECO trim sets each bit's offset from its own extracted slack.
- The ECO's "no net changed, routes kept" branch has not run: every round so
  far changed nets.
- The stricter antenna deck (`make antenna-strict`) was last run on run
  `release1.0`'s GDS, not on run `rel14`'s.
- `doc/integration.rst` gives run `release`'s detailed figures, not run
  `rel14`'s.
- Weaknesses: the ECO's repair session reads the flow constraints over all
  corners with the output ports left out, so the window rests on the
  per-corner report sessions alone. The resizer counts antenna diodes as
  fanout, and the Liberty's limit of 8 cannot be lifted for it. The netlist
  simulations are zero-delay. The timing models were read back with the
  netlist, not into a top level. The grid's current map spreads each group's
  power by the timer's power without activity. Output switching noise is not
  analysed.

## Using the repository

You need the installed tools: `signoff` (the project's sign-off command),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3.11, and the IHP SG13G2 kit under `$PDK_ROOT` with the OpenROAD flow
platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the test command: model self-test, sign-off of lock, design, bench, coverage and mutants, the flow to global placement with scan stitching and the floorplan check, the four-state reset simulation, and early sign-off of the placed database |
| `make signoff` | the GDS and hand-off views from a clean checkout, every sign-off check in both modes at all three corners, the read-back of the views against sign-off's timing, the scan shift and memory BIST netlist simulations, the four-state simulation and the hand-off reports; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make flow` | synthesis, floorplan with the pad ring, macros, scan replacement, power grid, global placement, scan stitching, picture and floorplan check |
| `make output cts groute route eco final views` | offset chains, clock trees, global route, detailed route, ECO, final GDS and views, one stage at a time |
| `make scan-sim`, `make mbist-sim`, `make four-state`, `make reports` | the project's own checks on the final netlist and database |
| `make views-check` | reads every hand-off view back, each corner and mode in a run of its own, and compares the port slacks with those of the sign-off run in `VIEWS_SIGNOFF` (default `build/signoff/tailorbird`) |
| `python3 model/generate_cases.py` | regenerates the testbench cases in `tests/cases/` |

A stage of the flow runs again only when the content of its inputs changes.
Builds go to `build/`, which you can make a link to a cache folder. The final
database, DEF, GDS and the netlist that the scan simulation reads are written to
`build/flow/final/`. The hand-off views are written to `build/flow/views/`,
listed in its `manifest.tsv`: the GDS, the abstract LEF, the netlist with and
without physical cells, a timing model and a SPEF per corner, the SDC of each
mode and the pinout.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking and
  power grid derivations
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: the review table
- `doc/pinout.csv`: every pad with its side, order, cell, net and bond pad
  centre, generated by `flow/report_pinout.tcl` from the final database of run
  `release`
- `runs/`: the table of runs, a record of each run that decided something, and
  `runs/signoff.csv`, the figures of runs `rel14` and `rel16` that sign-off's record check
  compares against
