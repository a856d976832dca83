# Tailorbird-VAC

Tailorbird-VAC is a dual-gamma viewing-angle compensation chip for 1080p VA
television panels, built in IHP SG13G2. Two chips serve one panel. Each takes
its half of a line (960 columns plus 32 of overlap) as 24-bit pixels with
embedded sync on a 74.25 MHz pixel clock, processes the line in one burst at
one pixel per 106 MHz core clock, and drives every subpixel as a high and low
code pair chosen by error diffusion over per-colour lattices. The chip is one
flat level, `tailorbird`, with 99 pads and eleven SRAM macros.

![Routed chip](doc/images/routed.png)

The picture is the final database of run `rel17` (commit 00ca25f), the
release run of release 1.2: pad ring with bond pads (green), SRAMs with their
20 um halos (yellow), standard cells (red) and the TopMetal1 and TopMetal2
mesh (grey).

## Status

Release 1.2 (commit 00ca25f) is signed off. Run `rel17`, a clean checkout
built end to end with `make signoff SIGNOFF_FLAGS=--record`, gave SIGNOFF
PASS, and every project check after it passed, the timing models' board runs
included: `make signoff` ended with `signoff: every part passed`. The release
bars, `signoff run signoff/tailorbird.toml --release` on the same build,
passed as well (SIGNOFF PASS, 30 checks, `record` among them).
`signoff/pending` is empty. The record is `runs/release_1_2.rst`.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock | 106 MHz (9.43 ns) at slow | setup met in both modes at every corner; worst internal +0.656 ns at slow | 00ca25f, rel17 |
| Pixel output window | data 1.05 to 4.31 ns after `clk_out` at the pins | fast 1.087 to 1.962 ns, typical 1.754 to 2.745 ns, slow 2.956 to 4.273 ns; sign-off output hold +0.037 ns (fast), output setup +0.040 ns (slow) | 00ca25f, rel17 |
| Hold | met at every corner | worst internal +0.080 ns at fast, +0.161 ns at typical, +0.276 ns at slow | 00ca25f, rel17 |
| `clk_pix` insertion | under 3.5 ns at slow | at most 2.816 ns (project report) | 00ca25f, rel17 |
| Port registers | within 0.5 ns of the clock's mean | sign-off `clocks` passes (13 of 13 items); 0.233 ns at slow | 00ca25f, rel17 |
| Output registers | within 50 ps of each other | 45 ps at slow, 23 ps typical, 28 ps fast after the ECO, on extracted wires (the ECO's report sessions) | 00ca25f, rel17 |
| Clock slew | 150 ps at typical | 72.8 ps, sign-off `clocks` | 00ca25f, rel17 |
| Electrical | Liberty and SDC limits | passes at every corner (19 of 19 items) | 00ca25f, rel17 |
| Parasitics | every loaded net extracted | passes at all three corners | 00ca25f, rel17 |
| Routing | all seven metals, no violation | 0 router violations, 0 antenna nets, LVS clean | 00ca25f, rel17 |
| DRC | kit deck, no waiver | clean with the kit's extra rules; the stricter antenna deck passes with 8 markers at a ratio of 201.1 (220 may stand) | 00ca25f, rel17 |
| Static drop | under 2% at 1.25 times the workload | grid report VDD 4.22 mV (0.351%), VSS 4.08 mV (0.340%); sign-off's `ir` at 1.0 times VDD 0.295% (3.54 mV), VSS 0.277% (3.32 mV) | 00ca25f, rel17 |
| Current density | under 70% of the LEF's DC limits at 1.25 times | worst a VSS Metal1 rail at 34.7% of the LEF limit (49.5% of the 70% allowed) | 00ca25f, rel17 |
| Power | from the workload window | 221.5 mW, sign-off's power figure | 00ca25f, rel17 |
| Line processing | `line_cycles` at most 1056 | 1023 (workload, right-hand chip) | 00ca25f, rel17 |
| Cells | about 30,000 | 22,091 cells at synthesis, 32,374 standard cells in the final layout | 00ca25f, rel17 |
| Utilization | 52% with SRAM halos, within 2 points | 53.81% (project report) final, core 2487.84 x 2173.50 um | 00ca25f, rel17 |
| Die | at most 9,811,000 um2 | 3248.16 x 3020.22 um, 9,810,157 um2 | 00ca25f, rel17 |
| Memory BIST | all eleven SRAMs, both ports of the buffers | done after 40,975 core cycles on the final netlist, fail 0; a stuck bit in `u_obuf0` raises fail at cycle 23,564 | 00ca25f, rel17 |
| Views | read back, port slacks within 10 ps of sign-off | netlist, SPEF, constraints and abstract at 0.00 ps; each timing model on a board within its band at every corner and mode: inputs equal to sign-off, functional outputs worse by up to 122.4 ps at slow inside the 201.7 ps trunk credit | 00ca25f, rel17 |
| Equivalence, crossings | final netlist | `equiv`, `rtl`, `crossings`, `gatesim` pass | 00ca25f, rel17 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 17 of 20 in control (85%) | 00ca25f, rel17 |
| Coverage | 90% of lines and branches | sign-off `coverage` passes | 00ca25f, rel17 |
| Scan, four-state | shift through every chain; no output unknown after reset | scan-sim and four-state pass | 00ca25f, rel17 |

Slack and window figures are sign-off's or the flow's, from extracted
parasitics at each corner alone. Power and drop rest on the SRAMs' Liberty and
the workload run on the final netlist, without glitches, and are estimates.
The netlist simulations of scan and memory BIST are zero-delay.

## Open

- The output registers meet 50 ps with 5 ps to spare at slow. The ECO's
  balance runs exactly two passes and does not stop when the spread stays
  over 50 ps, and no check of the flow or of `make signoff` fails on the
  spread; it is read from the ECO's report sessions.
- A functional timing model on a board loses the `clk_pix` trunk credit that
  sign-off takes inside the chip, so output setup at slow reads -0.083 ns
  and output hold at fast -0.019 ns there, where sign-off passes with
  +0.040 and +0.037 ns (*Timing from the models* in `doc/integration.rst`).
- The shift-mode timing models of two runs on the same database held the
  same lines in another order; the cause was not analysed.
- Two of the mutant survivors' arguments rest on cases that the specification
  leaves open, five of the eleven MBIST collars carry no fault in the bench,
  and further weaknesses are listed in `doc/release_notes.rst`.

## Using the repository

You need the installed tools: `signoff` (the project's sign-off command),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3.11, and the IHP SG13G2 kit under `$PDK_ROOT` with the OpenROAD flow
platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the test command: model self-test, sign-off of lock, design, bench, coverage and mutants, the flow to global placement with scan stitching and the floorplan check, the four-state reset simulation, the fill test, and early sign-off of the placed database |
| `make signoff` | the GDS and hand-off views from a clean checkout, every sign-off check in both modes at all three corners, the read-back of the views against sign-off's timing, the scan shift and memory BIST netlist simulations, the four-state simulation and the hand-off reports; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make flow` | synthesis, floorplan with the pad ring, macros, scan replacement, power grid, global placement, scan stitching, picture and floorplan check |
| `make output cts groute route eco final views` | offset chains, clock trees, global route, detailed route, ECO, final GDS and views, one stage at a time |
| `make scan-sim`, `make mbist-sim`, `make four-state`, `make reports` | the project's own checks on the final netlist and database |
| `make views-check` | reads every hand-off view back, each corner and mode in a run of its own, compares the port slacks with those of the sign-off run in `VIEWS_SIGNOFF` (default `build/signoff/tailorbird`), and reads each corner's and mode's timing model into a board netlist with the mode's constraints and compares again |
| `make board-test`, `make fill-test` | the board read-back on two slow models made wrong on purpose, which must fail; the fill's close-pair removal on four synthetic layouts |
| `python3 model/generate_cases.py` | regenerates the testbench cases in `tests/cases/` |

A stage of the flow runs again only when the content of its inputs changes.
Builds go to `build/`, which you can make a link to a cache folder. The final
database, DEF, GDS and the netlist that the scan simulation reads are written to
`build/flow/final/`. The hand-off views are written to `build/flow/views/`,
listed in its `manifest.tsv`: the GDS, the abstract LEF, the netlist with and
without physical cells, a SPEF per corner, timing models with their early
copies per corner and mode, the SDC of each mode and the pinout.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking and
  power grid derivations
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: the integration guide, with the views and how to
  time from them
- `doc/release_notes.rst`: what each release changed, its known limitations
  and the weaknesses found
- `doc/pinout.csv`: every pad with its side, order, cell, net and bond pad
  centre, generated by `flow/report_pinout.tcl` from the final database of run
  `release`; runs `release1.1`, `rel11`, `rel12` and `rel17` write the same file
- `runs/`: the table of runs, a record of each run that decided something, and
  `runs/signoff.csv`, the figures of run `rel17` that sign-off's record check
  compares against
