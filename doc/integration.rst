Tailorbird-VAC integration
==========================

Tailorbird-VAC is a dual-gamma viewing-angle compensation chip for 1080p VA
television panels, built in IHP SG13G2. Two chips sit on the timing-controller
board of one panel. Each receives its half of a line as 24-bit pixels with
embedded sync on ``clk_pix`` and sends its own 960 columns as pairs of high and
low codes, with ``clk_out`` as the strobe. The chip is one flat level,
``tailorbird``, on a die of 3248.16 x 3020.22 um with 99 pads, a seal ring and
fill.

Formats, registers and the outcome of every request are given in
*Tailorbird-VAC specification* and *Tailorbird-VAC interface*. The figures
measured on the layout in this guide come from run ``rel21``, the release
run of release 1.5: a clean checkout built with ``make signoff
SIGNOFF_FLAGS=--record`` at the flow of commit 1505ac6, which gave SIGNOFF
PASS, and in which every project check passed.

Pads and supplies
-----------------

Every pad is a cell of the kit's I/O library, 80 um wide and 180 um deep, with
a 70 x 70 um bond pad outside its outer edge. Bond pad centres lie about 105 um
inside the die edge. ``doc/pinout.csv`` lists every pad with its side, its
position, its cell, its net and the centre of its bond pad in um from the
south-west corner of the die. Use it for the bond diagram. It is identical
to the ``pinout.csv`` that ``flow/report_pinout.tcl`` wrote from the final
database of run ``rel21``.

Positions count from the north on the west and east sides, and from the west on
the north and south sides, as in ``doc/pinout.csv``.

.. list-table:: Pads by side
   :header-rows: 1

   * - Side
     - Pads
     - Bond pad pitch
     - Signal pads
     - Supply pads and their positions
   * - West
     - 29
     - 82 um
     - ``pix_data[23:0]`` from the north, ``clk_pix`` at 15
     - VDD 4, IOVDD 11, IOVSS 19, VSS 26
   * - North
     - 10
     - 244 or 245 um
     - ``test_mode`` at 2, ``rst_n`` at 4, ``clk_core`` at 7, ``scan_en`` at 9
     - VDD 1 and 8, VSS 3 and 10, IOVDD 5, IOVSS 6
   * - East
     - 29
     - 82 um
     - ``out_de``, ``out_r_hi[7:0]``, ``out_r_lo[7:0]``, ``out_g_hi[7:0]``
       from the north
     - VDD 4, IOVSS 11, IOVDD 19, VSS 26
   * - South
     - 31
     - 84 um
     - ``out_g_lo[7:0]``, ``out_b_hi[7:0]``, ``out_b_lo[7:0]`` from the west,
       ``clk_out`` at 31 next to the south-east corner
     - VDD 3 and 24, VSS 8 and 29, IOVDD 13, IOVSS 19

Every input uses ``sg13g2_IOPadIn``. The 49 data outputs use
``sg13g2_IOPadOut30mA`` and ``clk_out`` uses ``sg13g2_IOPadOut16mA``, as the
run record *Output interface trial* chose. Supply pads are
``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss``.

The core supply VDD is 1.2 V and is timed at 1.08 V (slow, 125 C) and 1.32 V
(fast, -40 C). The pad ring supply IOVDD is 3.3 V and is timed at 3.0 V and
3.6 V. The six VDD and six VSS pads feed the core ring from all four sides. The
output pads draw on IOVDD.

Power-up and reset
------------------

The specification states no order or ramp rate for VDD and IOVDD. To start the
chip in the functional mode:

1. Bring up both supplies with ``rst_n`` low and ``test_mode`` and ``scan_en``
   at 0.
2. Hold ``rst_n`` low for at least 30 ns with both supplies at their levels.
3. Release ``rst_n``. Each clock domain leaves reset on the second rising edge
   of its own clock and starts work four cycles later, so the core reports
   ready about six core cycles after ``rst_n`` rises. A domain whose clock is
   not yet running stays in reset until it runs.
4. Send a video line whose SAV arrives after both domains have started work,
   and then a vertical blanking with the configuration packets. The lattices
   have no reset value and are unknown after power-up, so load all 1536 entries
   there (14 blanking lines at four candidates) with the three registers. Lines
   are accepted from that blanking start.
5. The first output line is the first video line of the frame that follows
   that blanking.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Asserted
     - Released
     - Minimum length
   * - ``rst_n`` at its pad
     - asynchronously, clearing every register of both domains apart from
       the lattice pins' registers, which clear or hold on ``clk_core`` edges
     - when ``rst_n`` rises
     - 30 ns low, more than two pixel clocks (26.9 ns) and three core clocks
       (28.3 ns)
   * - ``clk_pix`` domain in ``func``
     - with ``rst_n``
     - on the second rising ``clk_pix`` edge after ``rst_n`` rises, working
       four cycles later
     - 30 ns of ``rst_n``, then six ``clk_pix`` cycles (81 ns) before work
   * - ``clk_core`` domain in ``func``
     - with ``rst_n``
     - on the second rising ``clk_core`` edge after ``rst_n`` rises, ready
       four cycles later
     - 30 ns of ``rst_n``, then six ``clk_core`` cycles (57 ns) before ready
   * - both domains in test mode
     - straight from ``rst_n``, without synchronization, and held inactive
       while ``scan_en`` is 1
     - when ``rst_n`` rises
     - 30 ns

What each domain's reset clears and keeps, and what happens to a line in flight,
is given in the interface's section *Reset* and in *Where requests meet*. The
testbench's reset runs use pulses of exactly 30 ns in the cycles of the
line-complete and line-ready crossings. They passed on the RTL and on the
synthesized and final netlists.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - ``func``
     - ``shift``
     - Setup uncertainty in ``func``
   * - ``clk_core``
     - north, position 7
     - 106 MHz (9.43 ns)
     - 20 MHz (50 ns)
     - 0.283 ns
   * - ``clk_pix``
     - west, position 15
     - 74.25 MHz (13.468 ns)
     - 20 MHz (50 ns)
     - 0.405 ns
   * - ``clk_out``
     - south, position 31
     - ``clk_pix`` forwarded
     - ``clk_pix`` forwarded
     - 0.405 ns

Hold uncertainty is 0.05 ns on every clock, and 1.5 ns of setup uncertainty
applies in ``shift``. The specification sets no separate limit on jitter or duty
cycle at the clock pads.

``clk_core`` and ``clk_pix`` are asynchronous and need no phase relation.
Every signal that crosses between them passes
a two-flop synchronizer or a reset synchronizer. The buffer margins in the
specification's section *Buffer margins* assume the two frequencies above and
lines of at least 1100 pixel clocks. Lines that arrive faster shrink those
margins.

``clk_out`` is ``clk_pix`` forwarded. It is driven from the ``clk_pix`` trunk
beside a tap at the south-east corner of the core and leaves through a 16 mA
pad. At slow, ``clk_pix`` reaches its 247 sinks (243 registers, three SRAM
clock pins and the ``clk_out`` pad) 1.559 to 2.823 ns after the ``clk_pix``
pad, against a limit of 3.5 ns, and the ``clk_out`` pad is the earliest of
them. The phase of ``clk_out`` against ``clk_pix`` at the
pins is not specified, so time the output bus against ``clk_out`` alone.

Port timing
-----------

The constraints assume that every input is driven as if by the kit's
``sg13g2_buf_4`` and that every output, ``clk_out`` included, drives 10 pF.
That load is above the output pads' capacitance limit in the kit's Liberty but
inside their delay tables.

.. list-table::
   :header-rows: 1

   * - Ports
     - Requirement at the pins
     - Run ``rel21``
   * - ``pix_data[23:0]``
     - Data changes no earlier than 1.0 ns and is stable no later than 6.1 ns
       after a rising ``clk_pix`` edge at its pad. It is captured on the next
       rising edge.
     - Met at every corner. The pixel capture registers meet setup by
       5.503 ns and hold by 0.195 ns, both at slow.
   * - ``out_de`` and the 48 code outputs
     - Launched on a rising ``clk_pix`` edge and sampled by your receiver on
       the next rising ``clk_out`` edge, with 8.75 ns of output delay and
       1.0 ns of receiver hold. Data must change no earlier than 1.05 ns and
       no later than 4.31 ns after ``clk_out`` at the pins.
     - Met at every corner. Output hold meets by 0.042 ns at fast
       (``out_g_lo[1]``) and output setup by 0.048 ns at slow
       (``out_r_hi[7]``).
   * - every port in ``shift``
     - Input delay 5 to 20 ns and output delay 0 to 20 ns against each clock
       at its pad, 10% to 40% of the 50 ns period.
     - Met at every corner.

The output window comes from the receiver's hold of 1.0 ns plus 0.05 ns of hold
uncertainty at fast, and from 13.468 less 8.75 less 0.405 ns at slow. It is
derived in the specification's section *Output timing*.
``flow/report_output_window.tcl`` measures it on the final layout with
extracted parasitics, with each corner loaded alone.

.. list-table:: Data change after ``clk_out`` at the pins
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
     - Result
   * - fast
     - 1.092 ns (``out_g_lo[1]``)
     - 1.954 ns
     - within the window
   * - typical
     - 1.756 ns
     - 2.742 ns
     - within the window
   * - slow
     - 2.953 ns
     - 4.265 ns (``out_r_hi[7]``)
     - within the window

Test access
-----------

.. list-table:: Test pins
   :header-rows: 1

   * - Pin
     - Direction
     - Use in test mode
   * - ``test_mode``
     - in
     - 1 for scan shift, scan capture and memory BIST, 0 in ``func``
   * - ``scan_en``
     - in
     - 1 to shift, 0 to capture or to run memory BIST
   * - ``rst_n``
     - in
     - resets both domains directly, held high through shift and capture
   * - ``clk_core``, ``clk_pix``
     - in
     - shift clocks of their chains at 20 MHz, ``clk_core`` also clocks
       memory BIST
   * - ``pix_data[9:0]``
     - in
     - scan in
   * - ``out_r_hi[7:0]``, ``out_r_lo[1:0]``
     - out
     - scan out
   * - ``out_g_hi[0]``
     - out
     - memory BIST done
   * - ``out_g_hi[1]``
     - out
     - memory BIST fail

The other data outputs are not defined in test mode, and ``clk_out`` still
carries ``clk_pix``. The interface's section *Modes* gives the pin values of
each mode.

Scan
~~~~

Every register is a muxed-D scan flop. The chains are stitched by location after
placement, so their order and lengths change with the layout.
``flow/stitch.tcl`` writes the order of every chain, flop by flop, to
``build/flow/reports/scan_chains.tsv``.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Scan in
     - Scan out
     - Flops
   * - ``core_0``
     - ``clk_core``
     - ``pix_data[0]``
     - ``out_r_hi[0]``
     - 391
   * - ``core_1``
     - ``clk_core``
     - ``pix_data[1]``
     - ``out_r_hi[1]``
     - 392
   * - ``core_2``
     - ``clk_core``
     - ``pix_data[2]``
     - ``out_r_hi[2]``
     - 391
   * - ``core_3``
     - ``clk_core``
     - ``pix_data[3]``
     - ``out_r_hi[3]``
     - 392
   * - ``core_4``
     - ``clk_core``
     - ``pix_data[4]``
     - ``out_r_hi[4]``
     - 391
   * - ``core_5``
     - ``clk_core``
     - ``pix_data[5]``
     - ``out_r_hi[5]``
     - 391
   * - ``core_6``
     - ``clk_core``
     - ``pix_data[6]``
     - ``out_r_hi[6]``
     - 392
   * - ``core_7``
     - ``clk_core``
     - ``pix_data[7]``
     - ``out_r_hi[7]``
     - 391
   * - ``pix_0``
     - ``clk_pix``
     - ``pix_data[8]``
     - ``out_r_lo[0]``
     - 122
   * - ``pix_1``
     - ``clk_pix``
     - ``pix_data[9]``
     - ``out_r_lo[1]``
     - 121

The chains hold 3131 ``clk_core`` flops and 243 ``clk_pix`` flops, 3374 in all.
Shift with ``test_mode`` and ``scan_en`` at 1 and both clocks at 20 MHz. A
register shifts on every rising edge of its clock, and you can shift the chains
of both clocks together. A full load takes 392 ``clk_core`` clocks, about
19.6 us.

To capture, set ``scan_en`` to 0 and pulse the clocks from their pads. You must
hold ``rst_n`` high through shift and capture. In test mode ``rst_n`` reaches
every register directly, and holding it high keeps a pattern loaded into a
reset synchronizer from clearing its domain when ``scan_en`` falls. Sign-off
holds ``scan_en`` constant in each mode and never times it as a signal. Change
it only while both clocks are stopped, and allow one 50 ns period before the
next edge, as the scan shift simulation does.

The scan shift simulation shifted flush, walking-one, load and unload patterns
through all ten chains of the final netlist at 20 MHz, captured one clock of
each domain and reset both domains from ``rst_n``, with 0 errors. Sign-off's
setup and hold checks of the ``shift`` mode passed at every corner.

Memory BIST
~~~~~~~~~~~

To run memory BIST:

1. Set ``test_mode`` to 1 and ``scan_en`` to 0.
2. With both clocks stopped, hold ``rst_n`` low for at least 30 ns and release
   it.
3. Start both clocks and keep them running. BIST starts on the first core
   cycle.
4. Wait for ``out_g_hi[0]`` (done) to go to 1, then read ``out_g_hi[1]``
   (fail), which is 1 if any read mismatched.

The controller runs March C- with a solid and then a checkerboard background
through port A of all eleven macros and then port B of ``u_ibuf``, ``u_obuf0``
and ``u_obuf1``, at the core clock. The run takes 40,960 core cycles plus a
few, about 387 us at 106 MHz. The testbench measured 40,974 core cycles, with
fail at 0, on the RTL and on the synthesized and final netlists. Both
results are synchronized to ``clk_pix``, so ``clk_pix`` must run, and they are
static when you read them. ``rst_n`` low clears the BIST state and the fail
flags, and BIST starts again when ``rst_n`` is released.

Power grid
----------

The core ring and mesh are described in the specification's section *Power
grid*. In run ``rel21`` sign-off computed 221.7 mW over the workload's power
window, from ``noise_start_ns`` (254,562.2 ns) to ``noise_end_ns``
(491,599.0 ns) of the run ``+test=workload``, which is 16 line times, in mode
``func`` at the typical corner. Of this, 144.6 mW is in the pads, which draw
on IOVDD and IOVSS, and 77.1 mW in the core, 37.7 mW of it in the SRAMs.

The grid figures below come from the project's grid report in run ``rel21``.
It loads the core with 1.25 times each part, 47.2 mW in the SRAMs and 49.2 mW
in the other cells, each spread by the cells' own power in the timer. That is
96.4 mW, or 80.30 mA at 1.20 V into VDD and back out of VSS. The report feeds
each net at the core-side pins of its six supply pads and gives every layer
the LEF's resistance. The figures rest on the SRAMs' typical Liberty and on
activity without glitches, and are estimates.

.. list-table:: Static drop at 1.25 times the workload's core power
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Limit
   * - VDD
     - 4.42 mV (0.368%)
     - ``FILLER_280_2299`` at (1484.2, 1485.5) um
     - 24 mV (2%)
   * - VSS
     - 4.09 mV (0.341%)
     - ``_20333_`` at (1561.1, 1481.5) um
     - 24 mV (2%)

.. figure:: images/drop_vdd.png

   Worst VDD drop in each 10 um tile. The SRAMs are white, the supply pads
   black, and the square marks the worst pin.

.. figure:: images/drop_vss.png

   Worst VSS drop in each 10 um tile.

``make drop-maps`` draws the maps from the tiles that the grid report writes.
These two were drawn from the grid report of run ``rel21``. The heaviest
element of each layer, on either rail, stays well under 70% of the LEF's DC
limit. Metal2 carries no grid metal of its own, only the
stacks' landing pads.

.. list-table:: Heaviest element of each layer at 1.25 times
   :header-rows: 1

   * - Layer
     - LEF limit
     - Heaviest
     - Share of the limit
     - Element
   * - Metal1
     - 1 mA/um
     - 0.327 mA/um
     - 32.7% (46.7% of the 70%)
     - VSS rail at (1740, 688) um
   * - Metal3
     - 2 mA/um
     - 0.091 mA/um
     - 4.5%
     - VDD pad connection at (2939, 2330) um
   * - Metal4
     - 2 mA/um
     - 0.148 mA/um
     - 7.4%
     - VDD macro pin at (2176, 2410) um
   * - Metal5
     - 2 mA/um
     - 0.122 mA/um
     - 6.1%
     - VDD strap at (534, 1528) um
   * - TopMetal1
     - 15 mA/um
     - 0.440 mA/um
     - 2.9%
     - VSS pad connection at (1029, 2702) um
   * - TopMetal2
     - 16 mA/um
     - 0.527 mA/um
     - 3.3%
     - VDD pad connection at (2227, 2637) um
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.0118 mA per cut
     - 3.0%
     - VSS stack at (1592, 673) um
   * - TopVia1
     - 1.4 mA per cut
     - 0.0295 mA per cut
     - 2.1%
     - VSS stack at (1592, 673) um
   * - TopVia2
     - 10 mA per cut
     - 0.82 mA per cut
     - 8.2%
     - VSS ring at (1028, 2615) um

.. list-table:: Supply pads at 1.25 times
   :header-rows: 1

   * - Pad
     - Current
     - Heaviest element of its connection
   * - ``u_pad_vdd_e1``
     - 12.03 mA
     - Metal4 pad connection, 4.5% of its limit
   * - ``u_pad_vdd_n1``
     - 9.67 mA
     - TopMetal2 pad connection, 1.8% of its limit
   * - ``u_pad_vdd_n2``
     - 16.54 mA
     - TopMetal2 pad connection, 3.3% of its limit
   * - ``u_pad_vdd_s1``
     - 14.32 mA
     - TopVia2 pad connection, 2.1% of its limit
   * - ``u_pad_vdd_s2``
     - 20.14 mA
     - TopVia2 pad connection, 3.2% of its limit
   * - ``u_pad_vdd_w1``
     - 7.61 mA
     - Metal4 pad connection, 3.3% of its limit
   * - ``u_pad_vss_e1``
     - 12.90 mA
     - Metal4 pad connection, 3.1% of its limit
   * - ``u_pad_vss_n1``
     - 17.66 mA
     - TopVia2 cut at the ring, 8.2% of its limit
   * - ``u_pad_vss_n2``
     - 16.10 mA
     - TopVia2 cut at the ring, 8.1% of its limit
   * - ``u_pad_vss_s1``
     - 12.85 mA
     - TopVia2 cut at the ring, 3.9% of its limit
   * - ``u_pad_vss_s2``
     - 8.91 mA
     - TopVia2 cut at the ring, 3.0% of its limit
   * - ``u_pad_vss_w1``
     - 11.87 mA
     - Metal4 pad connection, 2.7% of its limit

A pad's connection holds its joint, the ring cuts in front of it and the pad
buses of both neighbours. The six VDD pads carry 80.30 mA together and the six
VSS pads 80.30 mA, the whole load. The kit gives no current rating for the
supply pads themselves.

.. list-table:: Straps and cuts over the SRAMs at 1.25 times, heavier of VDD and VSS
   :header-rows: 1

   * - SRAM
     - Current
     - Metal5 straps
     - Via4
     - TopVia1
   * - ``u_ibuf``
     - 7.30 mA
     - 6.1%
     - 1.1%
     - 1.4%
   * - ``u_obuf0``, ``u_obuf1``
     - 7.33 and 7.22 mA
     - 3.2% and 2.7%
     - 1.3% and 0.8%
     - 1.4% and 0.9%
   * - ``u_eline0``, ``u_eline1``
     - 3.13 and 2.88 mA
     - 3.3% and 3.2%
     - 1.1% and 0.7%
     - 0.9% and 0.7%
   * - six lattices
     - 1.59 to 2.51 mA each
     - 1.9% to 3.7%
     - 0.5% to 0.8%
     - 0.4% to 1.0%

Run ``make report-power_grid`` on a final database to get these lines for your
own run. The report prints the power window's bench lines, the sign-off run,
the checksum of the layout it analysed and the commit, and fails on any element
over 70% of its limit, on a drop of 2% or more, and on a sign-off report that
lacks the power figures. Sign-off's own drop check, fed at the supply pads at
1.0 times, read 3.70 mV (0.31%) at worst in run ``rel21``. The drop limit covers the die alone. Bond wires, package and board
lie outside it, so budget their drop yourself.

Hand-off views
--------------

``make views`` builds the GDS if needed and writes every view from the final
database into ``build/flow/views/``, each corner and each mode in a tool run of
its own. The folder's ``manifest.tsv`` lists every file with its corner and a
note. ``make signoff`` runs ``make views`` and, once sign-off has run,
``make views-check``, which reads each view back. The views are not
committed, so you build them from the commit whose run you take.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``tailorbird.gds``
     - streamed from the DEF with the kit's cell layouts, sealed and filled
   * - Abstract
     - ``tailorbird.lef``
     - the die outline, the 83 bond pad pins and blockages of the occupied
       layers
   * - Timing models
     - ``tailorbird_<corner>.lib`` for ``slow``, ``typ`` and ``fast``
     - the functional mode at one corner each, with sign-off's derate in the
       setup and hold values, ``clk_out`` timed from ``clk_pix``
   * - Early delays of the timing models
     - ``tailorbird_<corner>_early.lib``
     - the same model with the output arcs' early delays, read with
       ``read_liberty -min``
   * - Shift-mode timing models
     - ``tailorbird_<corner>_shift.lib`` and ``tailorbird_<corner>_shift_early.lib``
     - the scan shift mode against the tester clocks
   * - Paths left out of the models
     - ``tailorbird_<corner>_left_out.tsv``, ``tailorbird_<corner>_shift_left_out.tsv``
     - the paths that a ``set_max_delay`` bounds from an input inside the chip
   * - Netlist for simulation
     - ``tailorbird.v``
     - every cell with a function, no fillers, diodes, pad fillers, corners or
       bond pads, no supply pins
   * - Netlist with physical cells
     - ``tailorbird_physical.v``
     - every cell with supply pins, for timing with the SPEF and for layout
       versus schematic
   * - Parasitics
     - ``tailorbird_slow.spef``, ``tailorbird_typ.spef``,
       ``tailorbird_fast.spef``
     - extraction with the kit's rules, capacitance scaled by 1.12, 1.0 and
       0.88
   * - Constraints
     - ``tailorbird_func.sdc``, ``tailorbird_shift.sdc``
     - the two modes that sign-off times, written from the final database
   * - Pinout
     - ``pinout.csv``
     - every pad with its side, position, cell, net and bond pad centre, the
       same as ``doc/pinout.csv``

The read-back loads the abstract into OpenROAD and compares its size with the
die and its pins with the pinout. It reads each timing model with the netlist,
and it times the netlist with physical cells with each SPEF and SDC in OpenSTA,
one corner and mode per run, within 10 ps of sign-off. Time the netlist with
physical cells, since the antenna diodes load their nets and the SPEF holds
them.

Timing from the models
~~~~~~~~~~~~~~~~~~~~~~

Read each corner's model with its early copy, and set your own drivers and
loads at the chip's pins:

.. code-block:: tcl

   read_liberty -corner slow -max tailorbird_slow.lib
   read_liberty -corner slow -min tailorbird_slow_early.lib

``make views-check`` reads every model so into a board netlist of one
``tailorbird`` instance, with the mode's constraints at the board's ports, and
compares each port's slack with sign-off's. No board slack may be more than
10 ps better than sign-off's, and the outputs may be worse only by the credit
described below. Run ``rel21`` passed at every corner and mode.

.. list-table:: Worst port slack in ns on the board and at sign-off, run ``rel21``
   :header-rows: 1

   * - Corner and mode
     - Input setup, board / sign-off
     - Input hold, board / sign-off
     - Output setup, board / sign-off
     - Output hold, board / sign-off
     - Outputs worse on the board by
   * - slow, func
     - 5.503 / 5.503
     - 0.195 / 0.195
     - -0.089 / 0.048
     - 1.766 / 1.903
     - 136.6 ps
   * - typ, func
     - 6.080 / 6.080
     - 0.416 / 0.416
     - 1.481 / 1.571
     - 0.615 / 0.706
     - 90.5 ps
   * - fast, func
     - 6.416 / 6.416
     - 0.546 / 0.546
     - 2.296 / 2.359
     - -0.021 / 0.042
     - 63.2 ps
   * - slow, shift
     - 27.040 / 27.040
     - 2.547 / 2.547
     - 18.355 / 18.355
     - 7.193 / 7.193
     - 0.0 ps
   * - typ, shift
     - 27.617 / 27.617
     - 3.348 / 3.348
     - 22.092 / 22.092
     - 4.308 / 4.308
     - 0.0 ps
   * - fast, shift
     - 27.953 / 27.953
     - 3.781 / 3.781
     - 23.982 / 23.982
     - 2.885 / 2.885
     - 0.0 ps

Every input slack equals sign-off's within 0.1 ps, and so does every output
slack of the shift mode. Every output of a functional model reads worse by the
same amount at each corner.

The models hold no timing arc on ``rst_n``. It is asserted asynchronously and
released through a reset synchronizer in each clock domain, so you need not
time it against either clock. Hold it low for at least 30 ns, as the
interface's section *Reset* says. Inside the chip its wires are bounded to one
core period, which sign-off checks. The wires from ``pix_data[7:0]`` to the
first scan register of each ``clk_core`` chain are used only in shift, so they
are timed in the shift-mode models, not as functional setup arcs.

To time the output window from a functional model, time the data outputs
against ``clk_out`` as ``tailorbird_func.sdc`` does. A model holds each
output's launch and ``clk_out`` as separate arcs from ``clk_pix``, so your timer
takes the clock reconvergence credit only for your own ``clk_pix`` driver. The
credit for the trunk inside the chip is lost, and every output slack reads
worse than sign-off's by the amounts in the table (136.6 ps at slow). Add
that amount back to each output slack, or time the netlist with physical cells
and the SPEF, which keeps the credit. On the board, output setup at slow then
reads -0.089 ns where sign-off has +0.048 ns, and output hold at fast
-0.021 ns where sign-off has +0.042 ns.

What is open in release 1.5
---------------------------

Release 1.5 is signed off: run ``rel21`` gave SIGNOFF PASS, every project
check of ``make signoff`` passed, and ``runs/signoff.csv`` holds its figures.
``signoff/pending`` is empty.

The 49 output registers lie within 50 ps of each other at every corner, as the
specification's *Output timing* section asks, on extracted wires after the
ECO. The slow corner has 13 ps to spare. The flow stops after the last ECO
round if the spread exceeds 50 ps or any corner misses setup or hold
(``make eco-gate`` runs the same check on a build).

.. list-table:: Output register balance, extracted wires after the ECO, run ``rel21``
   :header-rows: 1

   * - Corner
     - Clock arrival at the 49 output registers
     - Spread
     - Target
   * - slow
     - 2.933 to 2.970 ns
     - 37 ps
     - 50 ps
   * - typical
     - 1.918 to 1.937 ns
     - 19 ps
     - 50 ps
   * - fast
     - 1.175 to 1.198 ns
     - 23 ps
     - 50 ps

Before the ECO's balance passes the same registers spread 117, 58 and 38 ps.
The ECO also trims each bit's offset chain from its own extracted slack, which
keeps every output inside the pin window at all three corners (*Port timing*).

A functional timing model read on a board gives output slacks worse than
sign-off's by the ``clk_pix`` trunk credit inside the chip (*Timing from the
models*). Time the outputs from the netlist with physical cells and the SPEF,
or add the credit back.

Sign-off's DRC reads the kit's pads and SRAMs as black boxes. ``make
drc-windows`` ran the kit's main and maximal decks on the pad band and on each
SRAM with its halo, with those cells drawn in full, and counted no marker on
run ``rel21``'s GDS. It lists apart the markers that the kit's cells give on
their own (Seal.n at the seal ring's corners, off-grid Metal1 pins inside the
I/O cells and SRAMs) and those of the kit's recommended pad rules at every
bond pad (Pad.fR, Pad.kR, Pad.d1R). Those were not analysed further.

The kit's stricter antenna deck (``make antenna-strict``) passed on run
``rel21``'s GDS with no marker. The ECO puts a diode beside every gate pin
above 75% of an antenna limit, clock pins aside, and four pins stay above it,
at most 181.53 of 200 on a clock buffer's input
(``runs/pad_vias_and_antenna_margin.rst``).

These were not checked in run ``rel21``:

* Scan capture against an independent expected response. The scan shift
  simulation compares each register with its own D pin.
* Timing in the scan shift and memory BIST netlist simulations, which are
  zero-delay.
* Switching noise of the 49 outputs on their four IOVDD and four IOVSS pads.

LVS passed with the SRAMs, pads, pad fillers, corner cells and bond pads as
black boxes.
