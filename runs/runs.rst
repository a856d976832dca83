Runs
====

Each row is one run. Slack is the worst at the slow corner for setup and at
the fast corner for hold, in ns, on estimated wires unless the stage says
otherwise. The record of each run that decided something is named in the last
column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis, 3 to 6 candidates
     - e7d0db2
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 16,801 to 42,422 cells
     - *Cell count at first synthesis*
   * - first placement
     - 930aaca
     - global placement, ideal clocks
     - -0.753 (output ports), +0.68 on ``clk_core``
     - -33.3
     - -0.278
     - not run
     - not run
     - 0.511 mm2 cells, 47.1% with halos
     - *First placed run*
   * - output trial, seven structures
     - 930aaca database
     - output strip routed and extracted
     - best -0.039 (``buffers23``)
     - not recorded
     - best -0.005 (``buffers23``)
     - not run
     - not run
     - not recorded
     - *Output interface trial*
   * - clock tree
     - 1a1b910 database
     - clock trees and repair
     - +0.544 on ``clk_core``, output ports +2.917
     - 0
     - output ports -1.445, else +0.050
     - not run
     - not run
     - 2.442 mm2 with macros
     - *Clock tree and global route trial*
   * - global route
     - 1a1b910 database
     - global route
     - +0.500 on ``clk_core``
     - 0
     - -0.128 on ``clk_core`` (three paths)
     - 0
     - not run
     - 2.442 mm2 with macros
     - *Clock tree and global route trial*
   * - global route, stitched, trial core
     - 37b60e0
     - global route
     - -3.94 on ``clk_core`` (false ``scan_en`` recovery across clocks)
     - -15,683
     - not read
     - not run
     - not run
     - not recorded
     - *Scan chains, frozen outline and grid joints*
   * - global route, frozen outline, offset chains
     - 8f76cb3
     - global route
     - +0.228 on ``clk_core``, output window -0.510
     - 0 internal
     - -0.210 on ``clk_core``
     - 0
     - not run
     - 53.8% with halos after the tree
     - *Scan chains, frozen outline and grid joints*
   * - baseline, back end and sign-off
     - 8f76cb3 database, 4b5f7f1 scripts
     - GDS, full sign-off
     - -0.569 on ``clk_core`` after the ECO's slew repair
     - -7.125
     - -0.155 on ``clk_core``
     - 0
     - 0 router; 2,269 kit DRC markers
     - 53.76% with halos
     - *Full sign-off run*
   * - release, clean clone
     - 53ff194
     - GDS, views, ``make signoff``
     - +0.324 on ``clk_core``, output window +0.065
     - 0
     - +0.023 on ``clk_core``, output window -0.083
     - 0
     - 0 router; 462 kit DRC markers (M1Fil.h, TV2), LVS clean
     - 53.77% with halos
     - *Full sign-off run*
   * - centre-column straps, 3 threads
     - 6ea9ac1 and the added straps
     - global route
     - -3.335 (output ports), +0.337 on ``clk_core``
     - -157.0
     - -3.580 (output window), -0.295 on ``clk_core``
     - 0
     - not run
     - not recorded
     - *Grid current density in the centre column*
   * - trial2, new tree with balance and root buffers
     - 62662cf, run release's output database
     - detailed route, extracted
     - +0.137 (output window), +0.276 on ``clk_core``
     - 0
     - -0.271 on ``clk_core``, output window -0.017
     - 0
     - 0 router
     - not recorded
     - *Clock closure: port registers and clock slew*
   * - trial3, with split clock buffers, then the new ECO
     - 162e9d0 and 6d5a76e, run release's output database
     - ECO, extracted
     - +0.026 (output window), +0.236 on ``clk_core``
     - 0
     - +0.066 on ``clk_core``, output window +0.054
     - 0
     - 0 router
     - not recorded
     - *Output window closure*
   * - release1.0, clean clone
     - 6d5a76e
     - GDS, views, ``make signoff``
     - +0.432 on ``clk_core``, output window +0.040
     - 0
     - +0.102 on ``clk_core``, output window +0.048
     - 0
     - 0 router; 1 kit DRC marker (TM2.bR), LVS clean
     - 54.11% with halos
     - *DRC closure*, README status
   * - eco2, both ECO rounds by hand on run release1.0's routed database
     - 3feecb7
     - ECO, extracted
     - +0.432 on ``clk_core``, output window +0.053
     - 0
     - +0.103 on ``clk_core``, output window +0.048
     - 0
     - 0 router
     - not recorded
     - *Electrical and ECO closure*
   * - rel11, clean clone
     - 5a71244
     - GDS, views, ``make signoff``
     - -0.109 on ``clk_core`` (6 endpoints), output window +0.049
     - -0.275
     - +0.082 on ``clk_core``, output window +0.050
     - 0
     - 0 router; 0 kit DRC markers, LVS clean; 1 net extracted in two pieces
     - 54.00% with halos
     - *DRC closure*, *Electrical and ECO closure*, *Utilization closure*
   * - rel12 and rel13, clean clones
     - 8f3d652, 437b0e9
     - stopped by hand in detailed route and global route, each superseded by
       a fix to the ECO that run rel11 called for
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - *Electrical and ECO closure*
   * - w2, first ECO round of 437b0e9 on run rel11's routed database, 4 threads
     - 437b0e9
     - ECO first round, stopped by hand
     - +0.251 on ``clk_core`` (repair session estimate)
     - not extracted
     - +0.080 (repair session estimate)
     - 0
     - 0 router
     - 435 cells changed against 913 with the 0.15 ns margin
     - *Utilization closure*
   * - rel14, clean clone of 162b2d4 to detailed route, then 0287061 from the ECO
     - 162b2d4, 0287061
     - ECO, stopped by the new open-net check: ``net12060`` routed again in the
       same two pieces in both rounds
     - not reached
     - not reached
     - not reached
     - 0
     - 0 router
     - not recorded
     - *Electrical and ECO closure*
   * - rel14, the same build moved to 2d9224d from the ECO on
     - 162b2d4 to detailed route, 2d9224d from the ECO
     - GDS, views, ``make signoff``: SIGNOFF PASS, every project check passes
     - +0.345 (setup, slow), output window +0.049
     - 0
     - +0.079 internal at fast, output window +0.050
     - 0
     - 0 router; 0 kit DRC markers, LVS clean; 0 split nets
     - 53.86% with halos
     - README status, *Utilization closure*
   * - rel15, clean clone
     - 0287061, then 971fe86
     - stopped by hand in detailed route: the ECO it would reach had the
       rerouting that run rel14 showed to fail
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - *Electrical and ECO closure*
   * - rel16, clean clone
     - 2d9224d
     - GDS, views, ``make signoff``: SIGNOFF PASS, every project check passes;
       every sign-off item and ``runs/signoff.csv`` equal run rel14's
     - +0.345 (setup, slow), output window +0.049
     - 0
     - +0.079 internal at fast, output window +0.050
     - 0
     - 0 router; 0 kit DRC markers, LVS clean; 0 split nets
     - 53.86% with halos
     - README status
   * - base build of cb698d6, clean clone on a new machine
     - cb698d6
     - ``make signoff``: SIGNOFF PASS, 30 checks, every project check
       passes; figures equal run rel16's; 92 buffers drive antenna diodes
       alone in its routed database
     - +0.345 (setup, slow)
     - 0
     - +0.079 internal at fast
     - 0
     - 0 router, 0 kit DRC markers
     - 53.86% with halos
     - *Antenna diodes and the fanout repair*
   * - tree stage trials of the output leaf trim, four forms
     - working tree before 2691005
     - tree stage only, on the base build's output database; output
       registers 47 to 65 ps at slow on the estimate
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - *Output register balance*
   * - trial11
     - 2691005 scripts, stages up to the offset chains from the base build
     - ``make signoff``, sign-off stopped after LVS (26 checks passed) to free
       the machine; project checks pass but for the board runs and the grid
       report; final database and DEF byte for byte equal to run release1.1's
     - +0.658 (setup, slow)
     - 0
     - +0.080 internal at fast
     - 0
     - 0 router violations, 0 antenna nets, LVS clean
     - 53.81% with halos
     - *Release 1.1*
   * - release1.1, clean clone
     - 2691005
     - ``make signoff SIGNOFF_FLAGS=--record``: ended at 05:51 in sign-off's ``drc`` with 27 checks passed and none failed; project checks not reached
     - +0.658 (setup, slow), output window +0.044
     - 0
     - +0.080 internal at fast, output window +0.046
     - 0
     - 0 router violations, 0 antenna nets, LVS clean; sign-off DRC not finished
     - 53.81% with halos (run trial11's report)
     - *Release 1.1*
   * - rel11, clean clone
     - b66585d
     - ``make signoff SIGNOFF_FLAGS=--record`` to the end: sign-off FAIL on
       ``drc`` alone (1 M1Fil.b fill marker, 28 checks passed); project checks
       pass but for the board runs of ``views-check``; every stage file equal
       to run release1.1's
     - +0.658 (setup, slow), output window +0.044
     - 0
     - +0.080 internal at fast, output window +0.046
     - 0
     - 1 M1Fil.b marker (extra deck), 0 router violations, 0 antenna nets,
       LVS clean
     - 53.81% with halos
     - *Release 1.1*
   * - fill11
     - 41e82b6 scripts, stages up to the ECO from run rel11
     - final stage, views, ``make signoff``; the fill removed 1 Metal1 box
     - as rel11
     - 0
     - as rel11
     - 0
     - SIGNOFF PASS, 30 checks, DRC with the extra rules clean; release bars PASS
     - 53.81% with halos
     - *Release 1.1*
   * - rel12, clean clone, the release run of release 1.1
     - 9b9a7d5 (flow of 41e82b6)
     - ``make signoff SIGNOFF_FLAGS=--record`` to the end, 13:51 to 17:33:
       SIGNOFF PASS (29 checks, ``record`` not applicable); project checks
       pass but for the board runs of ``views-check``; stage files to the
       routed database equal to run rel11's, ECO and final equal to run
       fill11's
     - +0.658 (setup, slow), output window +0.044
     - 0
     - +0.080 internal at fast, output window +0.046
     - 0
     - 0 DRC markers with the extra rules, 0 router violations, 0 antenna
       nets, LVS clean
     - 53.81% with halos
     - *Release 1.1*

   * - balance1, output clock balance in the ECO
     - ed289a9, stages to the routed database from run rel12
     - ``make eco``: route, two balance passes, both repair rounds; output
       registers 45 / 23 / 28 ps at slow / typ / fast (118 / 61 / 40 in
       run rel12)
     - +0.656 (setup, slow, repair session), output window +0.040
     - 0
     - +0.080 internal at fast, output window +0.037
     - not measured
     - 0 router violations, 0 antenna nets
     - not recorded
     - *Output register balance*
   * - rel17, clean clone, the release run of release 1.2
     - 00ca25f
     - ``make signoff SIGNOFF_FLAGS=--record`` to the end, 00:23 to 04:32:
       SIGNOFF PASS (29 checks, ``record`` not applicable) and ``signoff:
       every part passed``, board runs of ``views-check`` included; stage
       files to the routed database equal to run rel12's, ECO and final
       database, DEF and netlist equal to run balance1's; output registers
       45 / 23 / 28 ps
     - +0.656 (setup, slow), output window +0.040
     - 0
     - +0.080 internal at fast, output window +0.037
     - 0
     - 0 DRC markers with the extra rules, 0 router violations, 0 antenna
       nets, LVS clean
     - 53.81% with halos
     - *Release 1.2*
   * - rel18, clean clone, mended RTL
     - 7064133
     - global route: ``DPL-0036``, repair buffer ``wire10084`` in the top row
       over the halo of ``u_eline1`` found no site in the placer's default
       window
     - +0.404 on ``clk_core`` (clock trees, shared session); output window
       -0.060 at slow (clock trees, alone)
     - 0 on ``clk_core``
     - +0.040 on ``clk_core`` at fast (clock trees)
     - not reached
     - not run
     - 21,990 cells at synthesis
     - *Release 1.3*
   * - rel18 again, same clone
     - 3b22f32
     - final GDS and views; the second ECO round left the hold of
       ``pix_data[1]`` into ``pixel_in[1]`` at slow at -0.060 on extracted
       wires, after judging it +0.188 by estimates
     - +0.531 internal, output window +0.046
     - 0
     - -0.060 at slow (internal), +0.032 output window at fast
     - 0
     - 0 router violations, 0 antenna nets
     - not recorded
     - *Release 1.3*
   * - rel18 third ECO round and sign-off, same clone
     - f69861a
     - ``make signoff SIGNOFF_FLAGS=--record``, 13:11 to 13:58: SIGNOFF PASS
       (29 checks) and ``signoff: every part passed``; three hold buffers
       in the third round; output registers 42 / 36 / 31 ps. Not released:
       its placement puts buffer ``place7395`` between the stages of
       ``u_pixel_tx.u_mbist_sync``, and CI's floorplan check fails on it
     - +0.531 (setup, slow), output window +0.046
     - 0
     - +0.080 internal at fast, output window +0.032
     - 0
     - 0 DRC markers with the extra rules, 0 router violations, 0 antenna
       nets, LVS clean
     - 53.78% with halos
     - *Release 1.3*
   * - rel19, clean clone, the release run of release 1.3
     - 67998f8
     - ``make signoff SIGNOFF_FLAGS=--record`` to the end, 13:59 to 15:59:
       SIGNOFF PASS (29 checks, ``record`` not applicable) and ``signoff:
       every part passed``, board runs of ``views-check`` included;
       floorplan check 0 misses; the third ECO round found no hold to mend;
       output registers 28 / 26 / 24 ps
     - +0.347 (setup, slow), output window +0.045
     - 0
     - +0.080 internal at fast, output window +0.043
     - 0
     - 0 DRC markers with the extra rules, 0 router violations, 0 antenna
       nets, LVS clean
     - 53.79% with halos
     - *Release 1.3*
   * - rel20, clean clone, the release run of release 1.4
     - 9412d1b for ``make final views``, then 68b7ebb
     - ``make final views`` 16:48 to 17:56, then ``make signoff
       SIGNOFF_FLAGS=--record`` to the end, 17:56 to 18:39: SIGNOFF PASS (29
       checks) and ``signoff: every part passed``, ECO gate included; final
       DEF and netlist byte for byte run rel19's, GDS equal apart from dates
     - +0.347 (setup, slow), output window +0.045
     - 0
     - +0.080 internal at fast, output window +0.043
     - 0
     - 0 DRC markers with the extra rules, 0 router violations, 0 antenna
       nets, LVS clean
     - 53.79% with halos
     - *Release 1.4*
   * - base, 16f13c1 rebuilt on a new machine, ``make final``
     - 16f13c1
     - final GDS, not signed off
     - not timed
     - not timed
     - not timed
     - 0
     - TopVia2 at the four north and south VDD pads: TV2.a 105 and TV2.b 196
       markers in each band half that holds one (``make drc-windows``)
     - not read
     - *Pad TopVia2 cuts and the antenna margin*
   * - dev1, working tree of 9a92054, 6 threads
     - 9a92054 scripts
     - stopped by hand in the ECO's first round, to free the cores for rel21;
       its route and first round added the diodes as intended
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - *Pad TopVia2 cuts and the antenna margin*
   * - rel21, clean clone, the ECO's earlier attempts
     - 6e9f564, 1bd95c8, 5098d5b, c515158, 12d3aa8 from the ECO on
     - 6e9f564 and 1bd95c8 stopped in the second round on DPL-0033 (a fixed
       offset cell resized in place); 5098d5b spread the output registers
       102 ps at slow after the first round (margin diodes on two clock
       nets) and was stopped by hand, as were c515158 and 12d3aa8 within a
       minute; led to a198022
     - not read
     - not read
     - +0.080 internal over all corners in the repair session
     - 0
     - not run
     - not read
     - *Pad TopVia2 cuts and the antenna margin*
   * - rel21, the release run of release 1.5
     - 6e9f564 to the route stage, 5098d5b from the ECO on
     - ``make signoff SIGNOFF_FLAGS=--record``: route stage 12:11 to about
       12:55 at 6e9f564, ECO and the rest 14:55 to 17:00 at a198022: SIGNOFF
       PASS (29 checks) and ``signoff: every part passed``, ECO gate included;
       output registers 37 / 19 / 23 ps
     - +0.619 (setup, slow), output window +0.048
     - 0
     - +0.080 internal at fast, output window +0.042
     - 0
     - 0 DRC markers with the extra rules, 0 router violations, 0 antenna
       nets, LVS clean; kit DRC windows count none; stricter antenna deck 0
       markers
     - 53.82% with halos
     - *Pad TopVia2 cuts and the antenna margin*

Function and check runs
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - grid report on run ``release2``'s layout, grid as run ``release2``
     - 53ff194 layout, report of the added straps' commit
     - pass, drop 0.415% and 0.410%, VSS Metal1 rail 48.7%
   * - grid report, added straps on run ``release2``'s cells
     - 53ff194 cells, grid and report of the added straps' commit
     - pass, drop 0.350% and 0.337%, VSS Metal1 rail 33.4%
   * - sign-off ``lock``, ``design``, ``bench``
     - e7d0db2
     - pass, seven runs, ``line_cycles`` 1023, MBIST 40,974 cycles
   * - sign-off ``mutants``, first
     - e7d0db2
     - fail, 25 of 30 (bar 26), 16 of 20 in control
   * - sign-off ``mutants``, with the added stimulus
     - 741343e
     - pass, 26 of 30, 17 of 20 in control
   * - sign-off ``coverage``
     - 741343e
     - pass, 99.5% of lines, 99.1% of branches
   * - four-state reset simulation
     - 1cc8a99
     - pass, no unknown output sample over 6,601 ``clk_pix`` cycles
   * - early sign-off of the placed database
     - 3357dc5
     - partial (best possible), lock, sdc, constrained and exceptions pass
   * - ``make test`` from a clean clone, as CI
     - 5b7e02b
     - pass in about 7 minutes
   * - ``make test`` from a clean clone, as CI
     - fbdf0ce
     - fail, early sign-off's exceptions check: the scan-in bound matches no
       path on the unstitched placed database
   * - ``make test`` from a clean clone, as CI
     - 53ff194
     - pass in 5 minutes 13 seconds
   * - ``make test`` from a clean clone, as CI
     - 3db3bd9
     - pass in 4 minutes 58 seconds
   * - scan shift simulation, final netlist
     - fbdf0ce scripts, baseline netlist
     - pass, 10 chains, 0 errors, 49 s
   * - sign-off on the stitched netlist, ``size``, ``equiv``, ``rtl``,
       ``gatesim``, ``crossings``
     - 37b60e0
     - pass
   * - MBIST fault runs in the bench, sign-off ``bench``, ``mutants``
     - 5ad72b3
     - pass, ten runs, 27 of 30, 17 of 20 in control
   * - sign-off ``bench``, ``coverage``, ``mutants``, default draw and
       ``--seed 2`` (runs so_base_seed1, so_base_seed2)
     - 95af17c
     - pass; 27 of 30 and 17 of 20 in control, with seed 2 27 of 30 and 18
       of 20 (*Mutant stimulus*)
   * - the same with cell faults in place of pin faults (runs
       so_cells_default, so_cells_seed2)
     - cca8621
     - pass; 29 of 30 and 17 of 20, with seed 2 28 of 30 and 17 of 20
   * - sign-off ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``,
       and the last three with ``--seed 2`` (runs so_bench, so_after_seed2)
     - 1647c9c
     - pass, twelve runs; 28 of 30 and 17 of 20, with seed 2 28 of 30 and
       19 of 20
   * - ``make mbist-sim`` with the cell-fault models, run ``rel12``'s netlist
     - 1647c9c
     - pass; done after 40,975 cycles, fail at 23,564 in the faulty run
   * - stricter antenna deck, run ``release``'s GDS
     - 53ff194 layout, 79ecec0 target
     - pass, 0 markers, 32 minutes
   * - ``make test`` from a clean clone, as CI
     - 6ea9ac1
     - pass in 6 minutes 6 seconds
   * - stricter antenna deck, run ``release1.0``'s GDS
     - 6d5a76e
     - pass, 50 markers on 10 gates, worst ratio 209.1 of 220
   * - ``make mbist-sim``, ``scan-sim``, ``four-state``, ``views-check``, run ``release1.0``
     - 6d5a76e
     - pass; MBIST done after 40,975 cycles, fail at 23,564 in the faulty run
   * - sign-off ``slack``, ``clocks``, ``electrical`` alone on run ``release1.0``'s layout
     - b8b3405 pending rows
     - pass, 42, 13 and 19 items
   * - ``make test`` from a clean clone, as CI
     - b8b3405
     - pass in 4 minutes 32 seconds
   * - ``make test`` from a clean clone, as CI, empty home
     - 5a71244
     - pass in 6 minutes 29 seconds
   * - ``make test`` from a clean clone, as CI, empty home
     - 3380c07
     - pass in 4 minutes 37 seconds
   * - ``make test`` from a clean clone, as CI, empty home
     - 4192abe
     - pass in 5 minutes 23 seconds
   * - sign-off ``lock``, ``design`` with an empty ``signoff/pending``, scratch clone
     - 3380c07 with the pending rows removed
     - pass, 2 checks; an empty pending file is read without complaint
   * - ECO's check for diode-only buffers on the base build's routed database
     - 2691005
     - fails as it should: stops before any change, naming 92 nets and their
       buffers
   * - third ECO round on run ``trial11``'s ECO output, by hand
     - 2691005
     - no net changed, routes kept; 0 router violations, 0 antenna nets
   * - board read of the timing models, base build of cb698d6
     - 2691005 check, cb698d6 models
     - fail at every corner; with the merged ``clk_out`` arc outputs 174.6 ps
       at slow and 75.7 ps at fast from sign-off, inputs up to 2993.5 ps
   * - board check on a model with one setup arc moved by 50 ps
     - 2691005 check
     - fails as it should, 50.00 ps on ``pix_data[20]``
   * - stricter antenna deck, run ``trial11``'s GDS
     - 2691005
     - fail: no report, the deck resolved the relative report path against
       the GDS's folder
   * - stricter antenna deck, run ``release1.1``'s GDS
     - 6a91b0a
     - ended unfinished at 05:51 with run ``release1.1``
   * - ``make test`` from a clean clone, as CI, empty home
     - 6a91b0a
     - pass in about 14 minutes, sharing the machine with sign-off's DRC
   * - ECO's check for diode-only buffers on the base build's routed database,
       through the shared procedure
     - b66585d
     - fails as it should in 11 s, naming 92 nets; 0 in run release1.1's
       routed database
   * - ``make views-check`` on run release1.1's views and sign-off, shared
       slack parsing
     - b66585d
     - same results as before: read-backs pass, board runs fail (2822.83 ps
       at slow)
   * - stricter antenna deck, run ``release1.1``'s GDS (run ant11)
     - b66585d target
     - pass, 8 markers on one gate, worst ratio 201.1 of 220, 57 minutes
   * - stricter antenna deck, run ``rel11``'s GDS (run ant_rel11)
     - b66585d
     - pass, the same 8 markers, 49 minutes
   * - release bars, ``signoff run --release`` on run rel11's build
     - b66585d
     - fail on ``record`` alone (excepted endpoints 498 against 516 in the
       older ``runs/signoff.csv``); 29 checks passed, DRC without the extra
       rules
   * - ``make test`` from a clean clone, as CI, empty home
     - b66585d
     - pass in 9 minutes 7 seconds, sharing the machine with sign-off's DRC
   * - ``make test`` from a clean clone, as CI, empty home
     - dd0406b
     - pass in about 9 minutes 30 seconds
   * - sign-off and release bars on run fill11's build
     - 41e82b6 scripts, stages up to the ECO from run rel11
     - SIGNOFF PASS (30 checks, DRC with the extra rules 4969 s); release bars
       SIGNOFF PASS (30 checks); ``views-check`` board runs fail as listed
   * - stricter antenna deck, run ``rel12``'s GDS (run ant12)
     - 9b9a7d5
     - pass, the same 8 markers, 62 minutes beside sign-off
   * - release bars, ``signoff run --release`` on run rel12's build
     - 9b9a7d5
     - SIGNOFF PASS (30 checks, ``record`` among them), 57 minutes; DRC
       without the extra rules
   * - ``make test`` from a clean clone, as CI, empty home
     - 9d57ea3
     - pass in 10 minutes 29 seconds
   * - tree stage twice from run rel12's ``output.odb``, ``cts.tcl`` before
       and after the shared leaf lookup, 4 threads (``build/cts_old``,
       ``build/cts_new``)
     - 95af17c and df9932a
     - ``cts.odb``, log and reports byte for byte the same, and equal to run
       rel12's ``cts.odb`` (*Output register balance*, *One leaf lookup*)
   * - close-fill test on four synthetic layouts, fill before the fix
     - 95af17c fill, test of cd39347
     - fail as the fault predicts: a pair cleared by the third round stops
       the stage (*Fill stop after the last thinning round*)
   * - close-fill test on four synthetic layouts (``make fill-test``)
     - cd39347
     - pass, 4 of 4: the third round clears the pair and the stage passes;
       three strips or a pair outside the fill cells stop it
   * - fill of run rel12's sealed layout, streamed and sealed again
       (``build/fill_real``)
     - cd39347
     - 1 Metal1 box removed as in run rel12; GDS record for record run
       rel12's apart from dates, 579 s
   * - views and ``make views-check`` on run rel12's final database and
       sign-off, models before the fix (run v13, by hand, 3 threads)
     - 95af17c
     - board runs fail at slow: input setup 2822.8 ps, hold 320.1 ps,
       outputs 145.0 ps from sign-off (*Timing models on a board*)
   * - the same, each cause fixed in turn at slow (run v13)
     - 95af17c to 984e993
     - inputs 320.1, then 51.0, then 0.0 ps; shift outputs 19.5, then 19.4,
       then 0.0 ps
   * - ``views`` and ``make views-check`` on run rel12's final database and
       sign-off (run v13, 3 threads)
     - 984e993
     - every board run passes at every corner and mode; ``abstract`` fails
       only because the hand-run views lacked the manifest rows for the
       pinout and GDS that ``make views`` adds; views 7 minutes
   * - ``make board-test`` on run v13's slow models
     - 984e993
     - pass: the models as written pass, a setup arc 50 ps optimistic and an
       output 50 ps beyond its credit fail
   * - ``make test`` from a clean clone, as CI, empty home
     - e5eb1b9
     - pass in 11 minutes 4 seconds, beside a balance trial of 8 threads;
       mutants 28 of 30 over all modules
   * - views and ``make views-check`` on run balance1's final database and
       its sign-off timing (run vb, 4 threads)
     - 7eb4761
     - every board run passes at every corner and mode, credit up to
       201.7 ps at slow; ``abstract`` fails only on the hand-run manifest
   * - ``make test`` from a clean clone, as CI, empty home
     - 7eb4761
     - pass in 10 minutes 57 seconds, beside run vb
   * - views at slow and fast, both modes, on run rel12's final database
       after the views script's shared procedures (run v13r, 4 threads)
     - f93db7f
     - every model, early copy and list byte for byte run v13's; read-back,
       credit, board runs and ``make board-test`` pass as before
   * - ``make test`` from a clean clone, as CI, empty home
     - 2b27b5b
     - pass in 10 minutes 59 seconds
   * - stricter antenna deck, run rel17's GDS (run ant17)
     - 00ca25f
     - pass, the same 8 markers as run ant12, 3326 s beside sign-off
   * - release bars, ``signoff run --release`` on run rel17's build
     - 00ca25f
     - SIGNOFF PASS (30 checks, ``record`` among them), 48 minutes at 8 cores;
       DRC without the extra rules
   * - ``make test`` from a clean clone, as CI, empty home
     - bb145fd
     - pass in 9 minutes 39 seconds, alone on the machine; mutants 28 of 30
       over all modules
   * - ``make test`` from a clean clone, as CI, empty home
     - 19f602f
     - pass in 8 minutes 37 seconds, alone on the machine
   * - bench of 0b346da on the RTL of 1c8d988, and on each fault's RTL
       alone
     - 0b346da bench, 1c8d988 RTL
     - ``video`` fails on the cut first line (852 of 960 words differ);
       ``reset_core_alone``, ``reset_pix_alone`` and ``reset_both`` stop on
       the lattice pin check; the other eight runs pass
   * - sign-off ``bench`` on the mended RTL
     - 0b346da
     - 16 of 16 items, every run BENCH PASS, 10 s
   * - sign-off ``mutants`` (run ``mutants_mend``), release 1.2's bench on the
       mended RTL
     - 7064133
     - 29 of 30 over all modules, 17 of 20 in control
   * - ``make four-state`` on the mended RTL
     - 7064133
     - FOUR-STATE PASS, 0 unknown port samples
   * - stricter antenna deck, run rel18's GDS (run ant18)
     - f69861a
     - pass, 0 markers, 1482 s beside sign-off
   * - ``make test`` from a clean clone, as CI, empty home
     - f69861a
     - fail after 277 s: the floorplan check finds buffer ``place7395``
       between the stages of ``u_pixel_tx.u_mbist_sync``
   * - ``make test`` from a clean clone, as CI, empty home
     - 67998f8
     - pass in 305 s, beside run rel19's ECO
   * - stricter antenna deck, run rel19's GDS (run ant19)
     - 67998f8
     - pass, 14 markers on two gates without diodes, ratio 200.6, 1553 s
       beside sign-off
   * - ``make test`` from a clean clone, as CI, empty home
     - 2467458
     - pass in 310 s, beside the release bars of run rel19
   * - release bars, ``signoff run --release`` on run rel19's build
     - 67998f8
     - SIGNOFF PASS (30 checks, ``record`` 20 of 20 among them), 15:53 to
       16:15 beside the project checks; DRC without the extra rules
   * - trial session on run rel18's groute state before legalization (4
       threads), by hand outside the flow
     - 7064133
     - ``wire10084`` (``sg13g2_buf_8``) on net ``net10084`` at (2475.4,
       2596.9) um, in the top row over the halo of ``u_eline1``; led to the
       wider legalization window of 3b22f32
   * - trial sessions on run rel18's ``eco_first.odb`` and ``eco.odb`` with
       their SPEF, all corners loaded (4 threads), by hand outside the flow
     - 3b22f32
     - the hold of ``pix_data[1]`` into ``pixel_in[1]`` reads -0.060 at slow
       on both; the second round replayed to its hold repair reads it +0.188;
       ``repair_timing -hold`` on ``eco.odb`` mends it with three buffers
       (+0.777 by estimates); led to the third ECO round of f69861a
   * - placement and stitching with the synchronizer change on run rel18's
       ``pdn.odb`` (4 threads), then ``check_floorplan.tcl``
     - 67998f8 scripts
     - first without the stitch change: ``scan_balance`` misses (123 and 120
       flops); with it: 0 misses, chains of 121 and 122

   * - RTL bench, ``video`` and ``packets`` at eight core periods from
       9.400 to 9.437 ns (Verilator, by hand outside sign-off)
     - f258de1 (RTL of 7064133)
     - BENCH PASS in all 16 runs; processing latency 990 to 992 core cycles
       with ``SIDE`` at 0 and 1022 to 1024 with ``SIDE`` at 1; gave the range
       of 989 to 1025 in the specification's *Case files*
   * - core ring stretches between neighbouring supply pads, read from run
       rel19's ``pdn.odb``
     - f258de1
     - longest 2652 um on VSS and 2641 um on VDD; 8.9 mV and 8.7 mV at
       104 mA, ring alone, with each side's own layer
   * - ``make test`` from a clean clone, as CI, empty home
     - f258de1
     - pass in 289 s, beside run rel20's synthesis
   * - timing session on run rel19's final database and slow parasitics,
       propagated clocks, no derating (4 threads), by hand
     - 9412d1b
     - setup slack into the lattices' ``A_MEN``, ``A_WEN`` and ``A_REN``
       6.45 ns at worst (``u_lat_b1``, ``A_MEN``); the basis of the
       metastability argument in the specification's *Reset*
   * - ECO gate on run rel19's report logs
     - d8f2e1a
     - PASS on ``eco_third``; FAIL on ``route`` (hold -0.132 ns at fast,
       spread 117 ps at slow) and on ``eco_first`` (hold -0.095 ns at fast)
   * - ``reset_pix_alone`` with the reset check, core periods from 9.420 to
       9.450 ns in steps of 0.001 ns and each of the 16 pulse offsets in
       scratch copies of the case (Verilator, by hand)
     - 738bc48
     - meets a write at 9.421 to 9.432 and 9.435 to 9.448 ns and at offsets
       7 to 15, and fails elsewhere; the bench of 6a79b5a passes at 9.42 ns
       and at offset 6, where no reset meets a write
   * - sign-off function levels (lock, design, bench, coverage, mutants) on
       the bench change, 4 threads
     - 738bc48 bench
     - 5 passed; bench 16 of 16; coverage 99.7% of lines and 99.6% of
       branches; mutants 29 of 30 and 17 of 20, survivors 22, 100, 102 and
       107 as in run rel19
   * - stricter antenna deck, run rel20's GDS (run ant20)
     - 68b7ebb
     - pass, 14 markers, every line of its report as in run ant19, 1304 s
       beside sign-off
   * - drop maps and layout picture drawn again from run rel20's build
     - 68b7ebb
     - byte for byte the committed ``drop_vdd.png``, ``drop_vss.png`` and
       ``routed.png``
   * - ``make test`` from a clean clone, as CI, empty home
     - c5b2db5
     - pass in 247 s, ECO gate test included, alone on the machine
   * - release bars, ``signoff run --release`` on run rel20's build
     - 68b7ebb
     - SIGNOFF PASS (30 checks, ``record`` 20 of 20 among them), 18:46 to
       19:05; DRC without the extra rules
   * - ``make mbist-sim`` on run rel19's final netlist with the bench's
       512x64 model of the reset check (2 jobs, build folder outside the
       repository)
     - 738bc48 model
     - good and faulty runs MBIST-SIM PASS, build 37 s

   * - ``make drc-windows`` with one cut-out of the whole band and the
       SRAMs, on the build of 16f13c1, main deck in deep and in tiling mode
     - 6e9f564 check
     - stopped by hand after over an hour, still in the front-end rules on
       one core; led to one cut-out per band half and SRAM in 3def150
   * - ``make drc-windows`` of 3def150 on the build of 16f13c1, five at a
       time, judged again by hand with the judging of 1505ac6
     - 3def150 check
     - 38 deck runs in 68 minutes; counts TV2.a 105 and TV2.b 98 in each of
       the four band halves with a north or south VDD pad, nothing else
   * - ``make drc-windows-test`` (seven small layouts)
     - 1505ac6
     - pass, the three with a fault in a window fail as they must
   * - ``make drc-windows`` on run rel21's GDS, six at a time
     - 1505ac6 check
     - pass, 0 markers counted, 15:56 to 17:00 beside sign-off
   * - stricter antenna deck, run rel21's GDS (run ant21)
     - a198022
     - pass, 0 markers, 1930 s beside sign-off
   * - ``make test`` from a clean clone, as CI, empty home, at nice 19
       beside sign-off and the window check
     - 1505ac6
     - pass in 760 s
   * - ``make test`` from a clean clone, as CI, empty home, alone on the
       machine
     - 8662a9e
     - pass in 525 s, the window test among them