# Tailorbird-VAC

Tailorbird-VAC is a dual-gamma viewing-angle compensation chip for 1080p VA
television panels, built in IHP SG13G2. Two chips serve one panel. Each takes
its half of a line (960 columns plus 32 of overlap) as 24-bit pixels with
embedded sync on a 74.25 MHz pixel clock, processes the line in one burst at
one pixel per 106 MHz core clock, and drives every subpixel as a high and low
code pair chosen by error diffusion over per-colour lattices. The chip is one
flat level, `tailorbird`, with 99 pads and eleven SRAM macros.

![Placed chip](doc/images/placed.png)

The picture is the placed database of run `first placement` (commit 930aaca):
pad ring with bond pads (green), SRAMs with their 20 um halos (yellow), standard
cells (red) and the TopMetal1 and TopMetal2 mesh (grey).

## Status

The specification, reference model, RTL, testbench and the flow through
clock trees and global route are in place. The design is not signed off:
detailed routing, scan stitching, GDS and the full sign-off run are the next
work, and the output interface (finding L1) misses by a few picoseconds in its
best structure and stands in `signoff/pending`.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock | 106 MHz (9.43 ns) at slow | `clk_core` setup +0.50 ns at global route, propagated clocks, estimated wires | 5b7e02b, global route |
| Pixel clock | 74.25 MHz | `clk_pix` setup +4.62 ns at global route | 5b7e02b, global route |
| Hold at fast | met | `clk_pix` +0.082 ns; `clk_core` -0.128 ns on three paths at global route | 5b7e02b, global route |
| Pixel output window | data 1.05 to 4.31 ns after `clk_out` at the pins | best structure misses by 0.005 ns hold at fast and 0.039 ns setup at slow, extracted; the flow's own tree without the offset misses hold by 1.445 ns | 930aaca, output trial; 5b7e02b, clock tree |
| `clk_pix` insertion | under 3.5 ns at slow | 2.27 to 3.37 ns after the tree, 2.16 to 3.24 ns at global route | 5b7e02b, clock tree |
| Port registers | within 0.5 ns of the mean | farthest 0.19 ns at slow, 0.16 ns at fast | 5b7e02b, clock tree |
| Routing | no overflow on all seven metals | 0 overflow at global route | 5b7e02b, global route |
| Line processing | `line_cycles` at most 1056 | 1023 (workload, right-hand chip) | e7d0db2, bench |
| Cells | about 30,000 | 22,122 at four candidates (20,759 without buffers) | e7d0db2, synthesis count |
| Utilization | 52% with SRAM halos at RTL freeze | 47.1% on the trial core | 930aaca, first placement |
| Die | larger of the 52% core and the pad ring | 3310.08 x 3061.80 um on the trial core, pad-limited 3120 x 2960 um | 930aaca, first placement |
| Memory BIST | all eleven SRAMs, both ports of the buffers | passes in 40,974 core cycles, fail 0 at the pads | e7d0db2, bench `mbist` |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | 741343e, sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | 741343e, sign-off `coverage` |
| Four-state reset | no output unknown after reset | passes | 1cc8a99, `make four-state` |
| Static drop, current density | 2% and 70% at 1.25 times peak | not measured | |

Slack before detailed routing rests on estimated wires. Power and drop figures
in the specification are estimates from the SRAM Liberty at typical. The clock
tree and global route figures come from the stages' scripts run on the placed
database of commit 1a1b910, whose RTL and earlier stages are those of 5b7e02b.

## Open

- Output interface (finding L1): seven structures were timed pad to pad and
  none meets both checks. The best (30 mA data pads, `clk_out` from the
  `clk_pix` trunk, 23 `buf_16` per bit) misses by 0.005 ns and 0.039 ns. It is
  listed in `signoff/pending`; the flow does not build it yet.
- `clk_core` hold: three paths into the blue lattice write register miss by up
  to 0.128 ns at global route.
- Candidate count: five candidates come nearest 30,000 cells, but they need a
  third lattice per colour, which does not fit the trial floorplan. The design
  stays at four until the floorplan has room (*Cell count at first synthesis*).
- Not built yet: scan chain stitching and the scan shift simulation, detailed
  routing, ECO, fill, seal ring, GDS, drop and current density reports, RTL
  freeze and the outline at 52% utilization.
- Flat timing across a hierarchy does not apply, since the chip is one level.

## Using the repository

You need the installed tools: `signoff` (the project's sign-off command),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3.11, and the IHP SG13G2 kit under `$PDK_ROOT` with the OpenROAD flow
platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the test command: model self-test, sign-off of lock, design, bench, coverage and mutants, the flow to global placement with the floorplan check, the four-state reset simulation, and early sign-off of the placed database |
| `make cts`, `make groute` | clock trees with timing repair, and global route |
| `make flow` | synthesis, floorplan with the pad ring, macros, scan replacement, power grid, global placement, picture and floorplan check |
| `python3 model/generate_cases.py` | regenerates the testbench cases in `tests/cases/` |
| `signoff run signoff/tailorbird.toml` | the full sign-off |

A stage of the flow runs again only when the content of its inputs changes.
Builds go to `build/`, which you can make a link to a cache folder.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking and
  power grid derivations
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: the review table
- `runs/`: the table of runs and a record of each run that decided something
