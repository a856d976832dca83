Clock tree and global route trial
=================================

This run took the placed design of the first placed run through clock tree
synthesis, timing repair and global routing. It adds two stages, each with its
own checkpoint: ``make cts`` writes ``build/flow/cts.odb`` and ``make groute``
writes ``build/flow/groute.odb``. Both ran on 8 threads from
``build/flow/place.odb`` as built from commit 1a1b910, with the two new
stages not yet committed and the functional constraints of
``flow/constraints/tailorbird_func.sdc`` unchanged.

What the stages do
------------------

``flow/cts.tcl`` first runs ``repair_design`` and legalizes the placement,
since the placement stage stops after global placement. It then builds both
trees with ``clock_tree_synthesis``, at most 8 sinks a cluster for the kit's
fanout limit and a buffer every 150 um.

The tree builder puts macro clock pins on a tree of their own, which it clocks
well ahead of the flops. The stage therefore takes every SRAM clock pin and
``clk_out`` off their clock nets before the tree is built. Afterwards each SRAM
gets a buffer of its own, driven from the input of the nearest leaf buffer of
its clock's register tree, so that it sees the flops' insertion delay. The
pixel-side ports of the three buffers thereby join the one ``clk_pix`` tree.
``clk_out`` is driven by a buffer beside its pad, from the highest ``clk_pix``
tree net whose driver stands within 600 um of the pad. No tap is taken behind
a clock gate.

The stage then sets ``::clock_tree_built``, reads the constraints again, makes
the clocks propagated and repairs setup and then hold (margin 0.05 ns) over the
slow, typical and fast corners in one session. The 49 nets from the output
registers into the data pads are kept from repair. With several corners loaded
the forwarded clock's latency mixes them, so those ports read misses that a
session of one corner does not show, and their structure belongs to the output
interface trial. The output window is therefore reported twice, in the shared
session and in one session per corner (``flow/port_window.tcl``). Only the
single-corner figures count.

``flow/groute.tcl`` routes on Metal1 to TopMetal2 with clock nets on Metal4
and above, with the layer adjustments of the flow settings (Metal1 0.8,
Metal2 0.65, Metal3 0.5, Metal4 and above 0.15). It repairs hold on the wires
estimated from the routes, off the output bus, legalizes, routes the whole
design again and reports timing on the new routes. It stops on any overflow in
the final congestion report and then leaves no checkpoint.

``make cts`` took 77 s, and its two window sessions 4 to 5 s each.
``make groute`` took 37 s without hold repair and about 225 s with it, most
of it in ``repair_timing -hold``. A first version repaired inside an
incremental route (``global_route -start_incremental``) and printed no repair
iteration in 3.5 minutes, so it was stopped and replaced by the full second
route, which takes about 22 s here.

The overflow check was seen to fail once. A scratch session ran
``flow/groute.tcl`` on a copy of ``cts.odb`` with every layer derated by 0.88,
two congestion iterations and no repair. It printed
``overflow: 58997 on Metal1 to TopMetal2`` and stopped with
``global route left 58997 overflow``, exit status 1, without a checkpoint.

Results
-------

These lines come from ``build/flow/logs/cts.log`` and the two window logs.

.. code-block:: text

   group slow max clk_core: worst 0.544 ns, total negative 0.000 ns
   group slow max clk_pix: worst 4.591 ns, total negative 0.000 ns
   group fast min clk_core: worst 0.050 ns, total negative 0.000 ns
   group fast min clk_pix: worst 0.076 ns, total negative 0.000 ns
   insertion alone slow clk_pix: 246 sinks, 2.265 to 3.367 ns from the pad, mean 2.935 ns
   port registers alone slow: 73 registers, 3.010 to 3.326 ns, spread 0.315 ns, farthest 0.191 ns from the mean 3.135 ns
   port registers alone fast: 73 registers, 1.355 to 1.606 ns, spread 0.251 ns, farthest 0.163 ns from the mean 1.443 ns
   sram clocks slow: 11 pins, 3.040 to 3.208 ns, lead -0.198 to -0.029 ns on the flops' mean 3.010 ns
   clock fanout: largest 8 on clknet_leaf_9_clk_core_in_regs
   window alone fast hold: data changes -0.395 to -0.054 ns after clk_out, worst out_r_lo[5] slack -1.445 ns
   window alone slow setup: data changes 0.971 to 1.396 ns after clk_out, worst out_r_hi[6] slack 2.917 ns

These come from ``build/flow/logs/groute.log``.

.. code-block:: text

   overflow: 0 on Metal1 to TopMetal2
   group slow max clk_core: worst 0.500 ns, total negative 0.000 ns
   group fast min clk_core: worst -0.128 ns, total negative -0.341 ns
   insertion clk_pix slow: 246 sinks, 2.155 to 3.242 ns from the pad, mean 2.818 ns
   port registers shared slow: 73 registers, 2.905 to 3.242 ns, spread 0.336 ns, farthest 0.202 ns from the mean 3.040 ns

The global route uses 6.2% of the resources. Metal3 is the fullest layer at
10.7%.

.. list-table:: Slack and clock figures by stage (ns, estimated wires)
   :header-rows: 1

   * - Check
     - Placed, ideal clocks
     - After the tree and repair
     - Global route, before hold repair
     - Global route, after hold repair
   * - ``clk_core`` setup, slow
     - +0.68
     - +0.544
     - +0.507
     - +0.500
   * - ``clk_pix`` setup, slow
     - +4.74
     - +4.591
     - +4.591
     - +4.624
   * - ``clk_core`` hold, fast
     - -0.278 (all clocks)
     - +0.050
     - -0.362, total -15.6
     - -0.128, total -0.341
   * - ``clk_pix`` hold, fast
     - included above
     - +0.076
     - +0.083
     - +0.082
   * - ``clk_pix`` insertion, slow
     - ideal
     - 2.265 to 3.367
     - 2.155 to 3.242
     - 2.155 to 3.242
   * - Port register spread, slow
     - ideal
     - 0.315
     - 0.336
     - 0.336
   * - Output hold at the pins, fast
     - not judged
     - -1.445
     - not judged alone
     - not judged alone
   * - Output setup at the pins, slow
     - -0.753
     - +2.917
     - not judged alone
     - not judged alone
   * - Global route overflow
     - not run
     - not run
     - 0
     - 0

The ``clk_pix`` tree keeps every port register within 0.2 ns of the mean at
both corners, inside the 0.5 ns that the specification allows, and its
insertion stays under 3.5 ns at slow with 0.13 ns to spare after the tree and
0.26 ns at global route. The SRAM clock pins on ``clk_core`` arrive within
0.17 ns of each other after the tree, and 0.2 to 0.36 ns after the flops' mean
rather than ahead of it. The SRAM read paths still have at least 1.03 ns of
setup slack at global route, and the worst ``clk_core`` setup path is the
diffusion loop of the blue colour at +0.500 ns.

The repair inserted 10 buffers in ``repair_design``, 437 hold buffers after
the tree and 79 more at global route. The design area went from 0.511 mm2 of
placed cells to 2.442 mm2 with the macros, 42% of the core.

What failed
-----------

The output interface misses hold at fast by 1.445 ns, with 2.9 ns of setup to
spare at slow. The ``clk_out`` tap alone cannot close it, because the lag grows
about 2.3 times from fast to slow (see the output interface trial). The trial's
offset cells and 30 mA data pads are not in this flow yet.

A scratch run of ``flow/cts.tcl`` with the ``clk_out`` reach raised from 600
to 1500 um tapped two levels higher (``clknet_2_2_1``). In single-corner
sessions hold at fast improved from -1.445 to -1.258 ns while setup at slow
fell from +2.917 to +2.303 ns, and the longer tap net slowed its own registers,
so the port register spread at slow grew from 0.315 to 0.427 ns. The flow keeps
600 um.

Three ``clk_core`` hold paths stay open at fast after global route, worst
-0.128 ns, all from ``u_input_stage.staging`` into ``write_entry`` of the blue
``lattice_read`` behind its write clock gate. The repair reported RSZ-0064
(unable to repair all hold checks within margin) and was not run a second time.

The ``clk_core`` tree is deep (14 to 15 levels on the register tree) and its
sinks spread from 2.0 to 4.0 ns at slow. The late end is the MBIST collar
clock behind its clock gate. Setup still meets, but the spread costs hold
buffers.

In the session with all corners, output hold reads -5.68 ns at fast. This is
the mixed forwarded-clock latency, not a real figure. ``report_clock_skew``
mixes corners in the same way and reads about 1.9 ns of setup skew on both
clocks.

What was not checked
--------------------

* Detailed routing and extraction. Every figure rests on estimated wires.
* The output window and the port registers in single-corner sessions after
  global route, because the route's parasitics live only in the routing
  session.
* The scan shift mode.
* Slew and capacitance on the clock nets, apart from the largest clock fanout
  of 8.
* The SRAM lead of up to 0.5 ns that the specification allows was not used.
