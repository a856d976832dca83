# Tailorbird-VAC

Tailorbird-VAC is a dual-gamma viewing-angle compensation chip for 1080p VA
television panels, built in IHP SG13G2. Two chips serve one panel. Each takes
its half of a line (960 columns plus 32 of overlap) as 24-bit pixels with
embedded sync on a 74.25 MHz pixel clock, processes the line in one burst at
one pixel per 106 MHz core clock, and drives every subpixel as a high and low
code pair chosen by error diffusion over per-colour lattices. The chip is one
flat level, `tailorbird`, with 99 pads and eleven SRAM macros.

![Routed chip](doc/images/routed.png)

The picture is the final database of run `rel21` (commit 1505ac6), the
release run of release 1.5: pad ring with bond pads (green), SRAMs with their
20 um halos (yellow), standard cells (red) and the TopMetal1 and TopMetal2
mesh (grey).

## Status

Release 1.5 (commit 1505ac6) is signed off. It mends two kinds of layout fault
that sign-off did not see in release 1.4. The grid's TopVia2 cuts at the four
north and south VDD pads overlapped and crowded the pads' own cuts (TV2.a,
TV2.b), and the routers left many gates just under their antenna limits. A
VDD joint at a VDD pad now ends on the pad's own TopMetal2 pin, and every ECO
round puts a diode beside each gate above 75% of an antenna limit. Run
`rel21` is a clean checkout built at eight threads with `make signoff
SIGNOFF_FLAGS=--record`, to the detailed route at 6e9f564 and from the ECO on
at a198022, whose flow is that of 1505ac6. It gave SIGNOFF PASS (29 checks),
and every project check after it passed, the ECO gate and the timing models'
board runs included: `make signoff` ended with `signoff: every part passed`.
Beside it, `make drc-windows` ran the kit's main and maximal DRC decks on the
pad band and the SRAMs with the kit's cells drawn in full and counted no
marker, where the layout of release 1.4 gives TV2.a and TV2.b at each VDD pad,
and `make antenna-strict` passed with no marker, where release 1.4 had 14.
The release bars were not run. `signoff/pending` is empty. The record is
`runs/pad_vias_and_antenna_margin.rst`.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock | 106 MHz (9.43 ns) at slow | setup met in both modes at every corner; worst internal +0.619 ns at slow | 1505ac6, rel21 |
| Pixel output window | data 1.05 to 4.31 ns after `clk_out` at the pins | fast 1.092 to 1.954 ns, typical 1.756 to 2.742 ns, slow 2.953 to 4.265 ns; sign-off output hold +0.042 ns (fast, `out_g_lo[1]`), output setup +0.048 ns (slow, `out_r_hi[7]`) | 1505ac6, rel21 |
| Hold | met at every corner | worst internal +0.080 ns at fast, +0.134 ns at typical, +0.195 ns at slow | 1505ac6, rel21 |
| `clk_pix` insertion | under 3.5 ns at slow | at most 2.823 ns (project report) | 1505ac6, rel21 |
| Port registers | within 0.5 ns of the clock's mean | sign-off `clocks` passes (13 of 13 items); port skew 0.486 ns | 1505ac6, rel21 |
| Output registers | within 50 ps of each other | 37 ps at slow, 19 ps typical, 23 ps fast after the ECO, on extracted wires (the ECO's report sessions) | 1505ac6, rel21 |
| Clock slew | 150 ps at typical | 61.0 ps, sign-off `clocks` | 1505ac6, rel21 |
| Electrical | Liberty and SDC limits | passes at every corner (19 of 19 items) | 1505ac6, rel21 |
| Parasitics | every loaded net extracted | passes at all three corners | 1505ac6, rel21 |
| Routing | all seven metals, no violation | 0 router violations, 0 antenna nets, LVS clean; 4 gate pins left above 75% of an antenna limit, two of them clock pins | 1505ac6, rel21 |
| DRC | kit deck, no waiver | sign-off clean with the kit's extra rules, pads and SRAMs as black boxes; `make drc-windows` with the pads and SRAMs in full counts no marker; the stricter antenna deck passes with no marker | 1505ac6, rel21 |
| Static drop | under 2% at 1.25 times the workload | grid report VDD 4.42 mV (0.368%), VSS 4.09 mV (0.341%); sign-off's `ir` at 1.0 times 3.70 mV (0.309%) | 1505ac6, rel21 |
| Current density | under 70% of the LEF's DC limits at 1.25 times | worst a VSS Metal1 rail at 32.7% of the LEF limit (46.7% of the 70% allowed) | 1505ac6, rel21 |
| Power | from the workload window | 221.7 mW, sign-off's power figure | 1505ac6, rel21 |
| Line processing | `line_cycles` at most 1056 | 1023 (workload, right-hand chip) | 1505ac6, rel21 |
| Cells | about 30,000 | 21,959 cells at synthesis, 32,460 standard cells in the final layout | 1505ac6, rel21 |
| Utilization | 52% with SRAM halos, within 2 points | 53.82% (project report) final, core 2487.84 x 2173.50 um | 1505ac6, rel21 |
| Die | at most 9,811,000 um2 | 3248.16 x 3020.22 um, 9,810,157 um2 | 1505ac6, rel21 |
| Memory BIST | all eleven SRAMs, both ports of the buffers | done after 40,975 core cycles on the final netlist, fail 0; a stuck bit in `u_obuf0` raises fail at cycle 23,564 | 1505ac6, rel21 |
| Views | read back, port slacks within 10 ps of sign-off | netlist, SPEF, constraints and abstract at 0.00 ps; each timing model on a board within its band at every corner and mode: inputs equal to sign-off, functional outputs worse by up to 136.6 ps at slow inside the 216.0 ps trunk credit | 1505ac6, rel21 |
| Equivalence, crossings | final netlist | `equiv`, `rtl`, `crossings`, `gatesim` pass | 1505ac6, rel21 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 17 of 20 in control (85%) | 1505ac6, rel21 |
| Coverage | 90% of lines and branches | sign-off `coverage` passes (99.7% of lines, 99.6% of branches) | 1505ac6, rel21 |
| Scan, four-state | shift through every chain; no output unknown after reset | scan-sim and four-state pass | 1505ac6, rel21 |

Slack and window figures are sign-off's or the flow's, from extracted
parasitics at each corner alone. Power and drop rest on the SRAMs' Liberty and
the workload run on the final netlist, without glitches, and are estimates.
The netlist simulations of scan and memory BIST are zero-delay.

## Open

- Sign-off's DRC reads the kit's pads and SRAMs as black boxes, and a release
  of this size leaves the kit's extra rules out. `make drc-windows` runs both
  of the kit's decks with those cells drawn in full, but only in the pad band
  and over the SRAMs with their halos, and it lists apart, without failing,
  the markers that the kit's cells give on their own and those of the kit's
  recommended rules (`runs/pad_vias_and_antenna_margin.rst`).
- Every gate pin above 75% of an antenna limit gets a diode in the ECO, a
  margin taken from one gate that a reading of the GDS put at 244 where
  OpenROAD's check reads 198.67. That reading was not repeated here, and the
  stricter antenna deck stands in for it. Clock pins are left out, since a
  diode makes the ECO route a clock net again and moves the output balance.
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
- The output registers meet 50 ps with 13 ps to spare at slow. The ECO's
  balance runs exactly two passes and does not try again when the spread
  stays over 50 ps; the ECO gate then stops the flow.
- A functional timing model on a board loses the `clk_pix` trunk credit that
  sign-off takes inside the chip, so output setup at slow reads -0.089 ns
  and output hold at fast -0.021 ns there, where sign-off passes with
  +0.048 and +0.042 ns (*Timing from the models* in `doc/integration.rst`).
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
| `make drc-windows`, `make antenna-strict` | run beside `make signoff` on the final GDS, about an hour and half an hour: the kit's main and maximal DRC decks on the pad band and on each SRAM with its halo, with the pads and SRAMs drawn in full, which sign-off reads as black boxes; and the kit's antenna deck with a stricter diode rule, on which a ratio up to 220 may stand |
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
  `release`; runs `release1.1`, `rel11`, `rel12`, `rel17`, `rel19`, `rel20`
  and `rel21` write the same file
- `runs/`: the table of runs, a record of each run that decided something, and
  `runs/signoff.csv`, the figures that sign-off's record check compares
  against, written by run `rel21`
