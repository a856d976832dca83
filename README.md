# Tailorbird-VAC

Tailorbird-VAC is a dual-gamma viewing-angle compensation chip for 1080p VA
television panels, built in IHP SG13G2. Two chips serve one panel. Each takes
its half of a line (960 columns plus 32 of overlap) as 24-bit pixels with
embedded sync on a 74.25 MHz pixel clock, processes the line in one burst at
one pixel per 106 MHz core clock, and drives every subpixel as a high and low
code pair chosen by error diffusion over per-colour lattices. The chip is one
flat level, `tailorbird`, with 99 pads and eleven SRAM macros.

![Routed chip](doc/images/routed.png)

The picture is the final database of run `rel12` (commit 9b9a7d5), the
release run of release 1.1: pad ring with bond pads (green), SRAMs with their
20 um halos (yellow), standard cells (red) and the TopMetal1 and TopMetal2
mesh (grey).

## Status

Release 1.1 (commit 9b9a7d5) is signed off. Run `rel12`, a clean checkout
built end to end with `make signoff SIGNOFF_FLAGS=--record`, gave SIGNOFF PASS,
and `signoff run signoff/tailorbird.toml --release` on the same build passed
too. The `make signoff` target of that run ended with `signoff: FAILED:
views-check`, since the timing models missed sign-off's port slacks on a board.

Release 1.2 is not made yet. The main branch holds its views, fill and tree
stage changes, which have been run on release 1.1's databases only (*Open*);
the figures below are run `rel12`'s.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock | 106 MHz (9.43 ns) at slow | setup met in both modes at every corner; worst internal +0.658 ns at slow | 9b9a7d5, rel12 |
| Pixel output window | data 1.05 to 4.31 ns after `clk_out` at the pins | fast 1.096 to 1.965 ns, typical 1.757 to 2.746 ns, slow 2.944 to 4.269 ns; sign-off output hold +0.046 ns (fast), output setup +0.044 ns (slow) | 9b9a7d5, rel12 |
| Hold | met at every corner | worst internal +0.080 ns at fast, +0.159 ns at typical, +0.272 ns at slow | 9b9a7d5, rel12 |
| `clk_pix` insertion | under 3.5 ns at slow | at most 2.816 ns (project report) | 9b9a7d5, rel12 |
| Port registers | within 0.5 ns of the clock's mean | sign-off `clocks` passes (13 of 13 items) | 9b9a7d5, rel12 |
| Output registers | within 50 ps of each other | 118 ps at slow, 61 ps typical, 40 ps fast after the ECO (missed); 45, 23 and 28 ps with the ECO-stage balance of ed289a9 on the same routed database (run `balance1`) | 9b9a7d5, rel12; ed289a9, balance1 |
| Clock slew | 150 ps at typical | sign-off `clocks` passes | 9b9a7d5, rel12 |
| Electrical | Liberty and SDC limits | passes at every corner (19 of 19 items) | 9b9a7d5, rel12 |
| Parasitics | every loaded net extracted | passes at all three corners | 9b9a7d5, rel12 |
| Routing | all seven metals, no violation | 0 router violations, 0 antenna nets, LVS clean | 9b9a7d5, rel12 |
| DRC | kit deck, no waiver | clean with the kit's extra rules (run `rel11` of b66585d had one M1Fil.b fill marker, which the fill of 41e82b6 removes) | 9b9a7d5, rel12 |
| Static drop | under 2% at 1.25 times the workload | grid report VDD 4.22 mV (0.352%), VSS 4.08 mV (0.340%); sign-off's `ir` at 1.0 times VDD 0.29% (3.54 mV), VSS 0.28% (3.32 mV) | 9b9a7d5, rel12 |
| Current density | under 70% of the LEF's DC limits at 1.25 times | worst a VSS Metal1 rail at 34.7% of the LEF limit (49.6% of the 70% allowed) | 9b9a7d5, rel12 |
| Power | from the workload window | 221.5 mW, summed from the instance table of its sign-off power check | 9b9a7d5, rel12 |
| Line processing | `line_cycles` at most 1056 | 1023 (workload, right-hand chip) | 9b9a7d5, rel12 |
| Cells | about 30,000 | 22,091 cells at synthesis, 32,369 standard cells in the final layout | 9b9a7d5, rel12 |
| Utilization | 52% with SRAM halos, within 2 points | 53.81% (project report) final, core 2487.84 x 2173.50 um | 9b9a7d5, rel12 |
| Die | at most 9,811,000 um2 | 3248.16 x 3020.22 um, 9,810,157 um2 | 9b9a7d5, rel12 |
| Memory BIST | all eleven SRAMs, both ports of the buffers | done after 40,975 core cycles on the final netlist, fail 0; a stuck bit in `u_obuf0` raises fail at cycle 23,564 | 9b9a7d5, rel12 |
| Views | read back, port slacks within 10 ps of sign-off | netlist, SPEF, constraints and abstract within 10 ps; the timing models on a board missed (2.82 ns at slow on `pix_data[0]` setup, outputs 145 ps); with the views of 984e993 on the same database every board port lies within its band (run `v13`) | 9b9a7d5, rel12; 984e993, v13 |
| Equivalence, crossings | final netlist | `equiv`, `rtl`, `crossings`, `gatesim` pass | 9b9a7d5, rel12 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 17 of 20 in control (85%); run `rel11` (b66585d, the same RTL and bench) caught 27 of 30, since sign-off set one more mutant aside there | 9b9a7d5, rel12 |
| Coverage | 90% of lines and branches | sign-off `coverage` passes | 9b9a7d5, rel12 |
| Scan, four-state | shift through every chain; no output unknown after reset | scan-sim and four-state pass | 9b9a7d5, rel12 |

Slack and window figures are sign-off's or the flow's, from extracted
parasitics at each corner alone. Power and drop rest on the SRAMs' Liberty and
the workload run on the final netlist, without glitches, and are estimates.
The netlist simulations of scan and memory BIST are zero-delay.

## Open

- Output register balance: 118 ps at slow, 61 ps typical and 40 ps fast after
  the ECO of run `rel12`, against 50 ps (`output_register_balance` in
  `signoff/pending`). The ECO now balances the leaves on the extracted clock
  wires: 45, 23 and 28 ps on the same routed database (run `balance1`), with
  5 ps to spare at slow (`runs/output_balance.rst`).
- Timing models on a board: run `rel12`'s views failed `make views-check`
  (`timing_model_board` in `signoff/pending`). The views of commit 984e993
  pass on the same database, and a release run must confirm them
  (`runs/board_timing.rst`).
- The changes since release 1.1 (views, the ECO's balance, the bench's memory
  faults, the fill's stop, the tree stage's leaf lookup) have not been
  through a clean release run yet.
- The mutant bar over all modules held by one mutant in run `rel12` (26 of
  30). With the bench's stuck-cell memory faults of commit 1647c9c it catches
  28 of 30 with both draws tried (`runs/mutants.rst`); two of the survivors'
  arguments rest on cases the specification leaves open. Further weaknesses
  are listed in `doc/release_notes.rst`.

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
  `release`; runs `release1.1`, `rel11` and `rel12` write the same file
- `runs/`: the table of runs, a record of each run that decided something, and
  `runs/signoff.csv`, the figures of runs `rel11` and `rel12` (the same)
  that sign-off's record check compares against
