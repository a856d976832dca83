# Tailorbird-VAC

Tailorbird-VAC is a dual-gamma viewing-angle compensation chip for 1080p VA
television panels, built in IHP SG13G2. Two chips serve one panel. Each takes
its half of a line (960 columns plus 32 of overlap) as 24-bit pixels with
embedded sync on a 74.25 MHz pixel clock, processes the line in one burst at
one pixel per 106 MHz core clock, and drives every subpixel as a high and low
code pair chosen by error diffusion over per-colour lattices. The chip is one
flat level, `tailorbird`, with 99 pads and eleven SRAM macros.

![Routed chip](doc/images/routed.png)

The picture is the final database of run `rel20` (commit 68b7ebb), the
release run of release 1.4: pad ring with bond pads (green), SRAMs with their
20 um halos (yellow), standard cells (red) and the TopMetal1 and TopMetal2
mesh (grey).

## Status

Release 1.4 (commit 68b7ebb) is signed off. Its RTL and layout are those of
release 1.3. It adds a testbench check that the reset of `reset_pix_alone`
meets a lattice write, a gate that stops the flow on a timing miss or an
output register spread over 50 ps after the last ECO round, and corrections
to the specification, interface and integration guide. Run `rel20`, a clean
checkout built end to end with `make signoff SIGNOFF_FLAGS=--record`, gave
SIGNOFF PASS, and every project check after it passed, the ECO gate and the
timing models' board runs included: `make signoff` ended with `signoff: every
part passed`. Its final DEF and netlist are byte for byte those of run
`rel19` (release 1.3), and every figure below came out the same in both runs.
The release bars, `signoff run signoff/tailorbird.toml --release` on the same
build, passed as well (SIGNOFF PASS, 30 checks, `record` among them).
`signoff/pending` is empty. The record is
`runs/release_1_4.rst`.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock | 106 MHz (9.43 ns) at slow | setup met in both modes at every corner; worst internal +0.347 ns at slow | 68b7ebb, rel20 |
| Pixel output window | data 1.05 to 4.31 ns after `clk_out` at the pins | fast 1.093 to 1.954 ns, typical 1.752 to 2.742 ns, slow 2.957 to 4.268 ns; sign-off output hold +0.043 ns (fast, `out_r_hi[5]`), output setup +0.045 ns (slow, `out_r_lo[2]`) | 68b7ebb, rel20 |
| Hold | met at every corner | worst internal +0.080 ns at fast, +0.136 ns at typical, +0.189 ns at slow | 68b7ebb, rel20 |
| `clk_pix` insertion | under 3.5 ns at slow | at most 2.794 ns (project report) | 68b7ebb, rel20 |
| Port registers | within 0.5 ns of the clock's mean | sign-off `clocks` passes (13 of 13 items); 0.203 ns at slow | 68b7ebb, rel20 |
| Output registers | within 50 ps of each other | 28 ps at slow, 26 ps typical, 24 ps fast after the ECO, on extracted wires (the ECO's report sessions) | 68b7ebb, rel20 |
| Clock slew | 150 ps at typical | 61.8 ps, sign-off `clocks` | 68b7ebb, rel20 |
| Electrical | Liberty and SDC limits | passes at every corner (19 of 19 items) | 68b7ebb, rel20 |
| Parasitics | every loaded net extracted | passes at all three corners | 68b7ebb, rel20 |
| Routing | all seven metals, no violation | 0 router violations, 0 antenna nets, LVS clean | 68b7ebb, rel20 |
| DRC | kit deck, no waiver | clean with the kit's extra rules; the stricter antenna deck passes with 14 markers on two gates at a ratio of 200.6 (220 may stand) | 68b7ebb, rel20 |
| Static drop | under 2% at 1.25 times the workload | grid report VDD 4.43 mV (0.369%), VSS 4.07 mV (0.339%); sign-off's `ir` at 1.0 times VDD 0.281% (3.37 mV), VSS 0.288% (3.45 mV) | 68b7ebb, rel20 |
| Current density | under 70% of the LEF's DC limits at 1.25 times | worst a VSS Metal1 rail at 32.7% of the LEF limit (46.7% of the 70% allowed) | 68b7ebb, rel20 |
| Power | from the workload window | 221.7 mW, sign-off's power figure | 68b7ebb, rel20 |
| Line processing | `line_cycles` at most 1056 | 1023 (workload, right-hand chip) | 68b7ebb, rel20 |
| Cells | about 30,000 | 21,959 cells at synthesis, 32,242 standard cells in the final layout | 68b7ebb, rel20 |
| Utilization | 52% with SRAM halos, within 2 points | 53.79% (project report) final, core 2487.84 x 2173.50 um | 68b7ebb, rel20 |
| Die | at most 9,811,000 um2 | 3248.16 x 3020.22 um, 9,810,157 um2 | 68b7ebb, rel20 |
| Memory BIST | all eleven SRAMs, both ports of the buffers | done after 40,975 core cycles on the final netlist, fail 0; a stuck bit in `u_obuf0` raises fail at cycle 23,564 | 68b7ebb, rel20 |
| Views | read back, port slacks within 10 ps of sign-off | netlist, SPEF, constraints and abstract at 0.00 ps; each timing model on a board within its band at every corner and mode: inputs equal to sign-off, functional outputs worse by up to 133.5 ps at slow inside the 212.9 ps trunk credit | 68b7ebb, rel20 |
| Equivalence, crossings | final netlist | `equiv`, `rtl`, `crossings`, `gatesim` pass | 68b7ebb, rel20 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 17 of 20 in control (85%) | 68b7ebb, rel20 |
| Coverage | 90% of lines and branches | sign-off `coverage` passes (99.7% of lines, 99.6% of branches) | 68b7ebb, rel20 |
| Scan, four-state | shift through every chain; no output unknown after reset | scan-sim and four-state pass | 68b7ebb, rel20 |

Slack and window figures are sign-off's or the flow's, from extracted
parasitics at each corner alone. Power and drop rest on the SRAMs' Liberty and
the workload run on the final netlist, without glitches, and are estimates.
The netlist simulations of scan and memory BIST are zero-delay.

## Open

- The bench's reset during a lattice write rests on a placement taken from
  simulation, and `reset_pix_alone` fails when no reset meets a write. The
  placement is tight: it meets one only at core periods from 9.421 to
  9.448 ns, with a gap at 9.433 and 9.434 ns, and at 9 of the 16 pulse
  offsets, so almost any change of the core's timing needs it found again.
  The testbench knows the run by its name.
- The lattice enables clear synchronously from a reset that asserts
  asynchronously. The specification (*Reset*) argues from more than 6 ns of
  slack that a metastable enable settles before its macros sample it, but the
  kit gives no resolution time, so the argument is an estimate.
- No bench case cuts a blanking line with a SAV restart. The specification
  counts the SAV of such a line in the line sequence (*Frame start and line
  acceptance*).
- The output registers meet 50 ps with 22 ps to spare at slow. The ECO's
  balance runs exactly two passes and does not try again when the spread
  stays over 50 ps; the ECO gate then stops the flow.
- A functional timing model on a board loses the `clk_pix` trunk credit that
  sign-off takes inside the chip, so output setup at slow reads -0.089 ns
  and output hold at fast -0.019 ns there, where sign-off passes with
  +0.045 and +0.043 ns (*Timing from the models* in `doc/integration.rst`).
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
| `make test` | the test command: model self-test, sign-off of lock, design, bench, coverage and mutants, the flow to global placement with scan stitching and the floorplan check, the four-state reset simulation, the fill test, the ECO gate test, the kit DRC window test, and early sign-off of the placed database |
| `make signoff` | the GDS and hand-off views from a clean checkout, every sign-off check in both modes at all three corners, the read-back of the views against sign-off's timing, the ECO gate, the scan shift and memory BIST netlist simulations, the four-state simulation and the hand-off reports; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make flow` | synthesis, floorplan with the pad ring, macros, scan replacement, power grid, global placement, scan stitching, picture and floorplan check |
| `make output cts groute route eco final views` | offset chains, clock trees, global route, detailed route, ECO, final GDS and views, one stage at a time |
| `make scan-sim`, `make mbist-sim`, `make four-state`, `make reports` | the project's own checks on the final netlist and database |
| `make eco-gate` | the check that ends the ECO, run again on a build: setup and hold slack of at least 0 and output registers within 50 ps at each corner, from the last round's report sessions |
| `make drc-windows`, `make antenna-strict` | run beside `make signoff` on the final GDS, each for about an hour: the kit's main and maximal DRC decks on the pad band and on each SRAM with its halo, with the pads and SRAMs drawn in full, which sign-off reads as black boxes; and the kit's antenna deck with a stricter diode rule, on which a ratio up to 220 may stand |
| `make views-check` | reads every hand-off view back, each corner and mode in a run of its own, compares the port slacks with those of the sign-off run in `VIEWS_SIGNOFF` (default `build/signoff/tailorbird`), and reads each corner's and mode's timing model into a board netlist with the mode's constraints and compares again |
| `make board-test`, `make fill-test`, `make eco-gate-test`, `make drc-windows-test` | the board read-back on two slow models made wrong on purpose, which must fail; the fill's close-pair removal on four synthetic layouts; the ECO gate on nine sets of report logs, seven of which it must fail; the DRC window check on six small layouts, three of which it must fail |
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
  `release`; runs `release1.1`, `rel11`, `rel12`, `rel17`, `rel19` and
  `rel20` write the same file
- `runs/`: the table of runs, a record of each run that decided something, and
  `runs/signoff.csv`, the figures that sign-off's record check compares
  against, written by run `rel19` and again, unchanged, by run `rel20`
