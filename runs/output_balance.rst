Output register balance
=======================

The specification's *Output timing* section asks for the 49 output registers
within 50 ps of each other. They hang on two edge trees of ``sg13g2_buf_16``
from the south-east tap, up to four registers a leaf, and the tree stage
balances the leaves before the general ``clk_pix`` tree is delayed to them.
Release 1.0 and run ``rel16`` put one ``sg13g2_buf_16`` ahead of a leaf's
registers wherever the leaf saw the clock more than 60 ps before the latest,
for at most three rounds. Their figure, 63 ps at slow, was the spread of the
leaves' mean arrivals at the last round. Per register the same tree spread
94 ps at slow and 54 ps at fast at the end of the tree stage, and 124 ps at
slow once routed and extracted.

A buffer stage moves a leaf by 60 to 100 ps, so the rounds leave a leaf about
as far past the others as it was short of them. The last round of run
``rel16`` put a buffer on a leaf 63 ps early and took it 35 ps past the
latest.

Trim by driver size
-------------------

The tree stage now ends the balance with a finer step. Every leaf driver is
timed at ``sg13g2_buf_16``, ``buf_8``, ``buf_4`` and ``buf_2``, all leaves at
once, and a leaf with a balance buffer also without its last one, driven by
the stage before at each size. A size is offered only where the leaf's clock
slew stays within 150 ps at slow. The leaves then take the options whose
registers' arrivals span the narrowest windows at slow and at fast together,
preferring fewer buffers and larger drivers. The stage logs each trial and
each choice:

.. code-block:: text

   cts: 11 output leaf drivers resized and 1 balance buffers removed for windows of 49 ps on the trial
   cts: output registers spread 93 ps at slow and 54 ps at fast before the trim, 60 ps and 51 ps after
   output registers slow: 49 registers, 3.169 to 3.228 ns, spread 58 ps
   output registers fast: 49 registers, 1.460 to 1.510 ns, spread 50 ps

Four forms of the trim were run at the tree stage of the same database, the
first three on the slow corner alone. Figures are per register unless the row
says otherwise. The routed and ECO figures are taken from the report
sessions, one corner a session, on the extracted wires.

.. list-table::
   :header-rows: 1

   * - Method
     - Tree stage, slow
     - Tree stage, fast
     - Routed, slow / typ / fast
     - After the ECO, slow / typ / fast
   * - Three rounds of ``sg13g2_buf_16`` (base build of cb698d6)
     - 94 ps
     - 54 ps
     - 111 / 60 / 33 ps
     - 124 / 64 / 33 ps
   * - Sizes to ``buf_4`` by leaf means at slow, no removal
     - 65 ps between leaf means after the trim
     - not measured
     - not run
     - not run
   * - Leaf means at slow, sizes to ``buf_2``, with removal
     - 52 ps after the trim (38 ps between leaf means)
     - not measured
     - not run
     - not run
   * - Registers' window at slow, with removal
     - 47 ps
     - 67 ps
     - not run
     - not run
   * - Registers' windows at slow and fast, with removal (runs ``trial11`` and ``release1.1``)
     - 58 ps
     - 50 ps
     - 118 / 61 / 40 ps
     - 118 / 61 / 40 ps

``sg13g2_buf_2`` kept the clock slew within 150 ps at slow in 7 of its 22
trials, and one leaf took it.

What limits the tree-stage trim
-------------------------------

The trim works on the tree stage's placement estimate, with the clock wires
estimated on Metal4. Once routed and extracted the same tree spreads twice as
far at slow, and the trim gained nothing there (118 ps against 111 ps
untrimmed). The east leaves end in balance buffers, a cell stage, and the
south leaves in longer wires. A cell's delay grows about 2.3 times from fast
to slow and a wire's much less, so leaves that meet at one corner part at the
other. The trial times all leaves at one size at once, and a leaf's siblings
load its parent differently once each has its own size, which moved the
result 11 ps from the trial's prediction. A trim that holds after routing
would have to be made on the extracted clock wires, in the ECO, where the
data side is trimmed per bit today.

The ECO's trim of the offset chains keeps every output inside the pin window
at all three corners, so the spread costs window margin only. Neither
method at the tree stage meets the 50 ps once routed.

One leaf lookup
---------------

The balance rounds and the trim found the output leaves each with code of
their own: the registers' clock pins grouped by leaf net, the leaf's driver
and the leaves' arrivals. Both now call ``output_leaves`` in
``flow/cts.tcl``, which returns every leaf net with its driver, its
registers' clock pins and their arrivals (earliest, latest and mean at slow,
earliest and latest at fast, largest clock slew). The trim's trials time the
registers found at the trim's start with the same ``leaf_timing``, since the
trials move them between nets. ``net_driver`` also serves the walk from a tree
buffer to its pad and the climb that hangs an SRAM on a tree. The end-of-trim
figures read the output register pins found ahead of the balance instead of
looking them up again.

The stage was run twice from run ``rel12``'s ``output.odb``, once with the
script before the change (``95af17c``) and once after it, each in a folder of
its own with four threads:

.. code-block:: text

   FLOW_BUILD=build/cts_old FLOW_THREADS=4 openroad -no_init -no_splash -exit -threads 4 build/src_old/flow/cts.tcl
   FLOW_BUILD=build/cts_new FLOW_THREADS=4 openroad -no_init -no_splash -exit -threads 4 flow/cts.tcl

.. list-table::
   :header-rows: 1

   * - Result
     - Before (``95af17c``)
     - After (``df9932a``)
   * - ``cts.odb`` (SHA-256)
     - ``63f6094a…211e30a``
     - ``63f6094a…211e30a``, byte for byte
   * - ``cts.log``
     - 1448 lines
     - identical, 391 of them stage lines (``cts:``, slack, group, insertion,
       port and output registers, SRAM clocks, clock fanout, window)
   * - Reports (six files in ``reports/``)
     - written
     - identical
   * - Run time
     - 9 min 53 s
     - 11 min 0 s

The database holds no date, so the bytes compare directly. Run ``rel12``'s
own ``cts.odb``, written with eight threads, is byte for byte the same too,
and its log differs only in the thread count line. The stage lines of both
runs include:

.. code-block:: text

   cts: balance round 3, output leaves 3.235 to 3.298 ns at slow
   cts: 9 balance buffers on the output leaves
   cts: 11 output leaf drivers resized and 1 balance buffers removed for windows of 49 ps on the trial
   output registers slow: 49 registers, 3.169 to 3.228 ns, spread 58 ps

The port window sessions that follow the stage in ``make cts`` were not run,
since they read only ``cts.odb``. The search for the output registers behind
their pads at the start of the stage repeats ``output_register_clock_pins``
in ``flow/clock_reports.tcl``. It was left as it is, because that file is an
input of the global route, route and ECO stages, which were not run again.

Balance on the extracted wires
------------------------------

The ECO stage now balances the output registers on the routed design, ahead
of its repair rounds. Each report session of the routed design, at its own
corner alone, times every buffer of the two edge trees below the tap (40
buffers, the two feeds included) at ``sg13g2_buf_16``, ``buf_8``, ``buf_4``,
``buf_2`` and ``buf_1``, one buffer at a time, and writes every register's
clock arrival for each size to ``eco_route_CORNER_clock_trials.txt``. A size
changes no connection, so the extracted wires still hold in the trial, and a
buffer's effect on its siblings through its input load is measured with it.
``flow/balance_choice.py`` adds up the changes of several buffers and takes,
one or two buffers at a time, the sizes that most narrow the worst of the
three corners' spreads. Below 30 ps it prefers fewer changes to a narrower
spread. A size is offered only where the clock slew on the buffer's loads
and on the output registers stays within 150 ps at every corner, or within
what the buffer's own size gives. The balance session resizes the chosen
buffers, legalizes them alone, routes their nets again (wires destroyed,
incremental global route, detailed route), repairs antennas and fills the
rows, and stops on router violations. Rerouting moves clock wires that were
not resized, so a second pass repeats the trials and the choice on the
balanced design's extracted wires. The two repair rounds then trim the
output bits from the second pass's port slacks, since moving a register's
clock moves its output window.

Run ``balance1`` is ``make eco`` of commit ed289a9 on the routed database of
run ``rel12`` (copied with its stamps, so that no earlier stage ran again).
The stage logs each choice, the prediction, and then the report sessions'
figures:

.. code-block:: text

   balance: output registers spread 118 ps at slow, 61 ps at typ, 40 ps at fast before
   balance: 8 output clock buffers resized for a predicted spread of 25 ps at slow, 29 ps at typ, 25 ps at fast, choice in build/flow/reports/balance_choice.txt
   output registers alone slow: 49 registers, 2.721 to 2.800 ns, spread 79 ps
   output registers alone typ: 49 registers, 1.760 to 1.823 ns, spread 64 ps
   output registers alone fast: 49 registers, 1.074 to 1.117 ns, spread 43 ps
   balance: 12 output clock buffers resized for a predicted spread of 33 ps at slow, 30 ps at typ, 32 ps at fast, choice in build/flow/reports/balance_second_choice.txt
   output registers alone slow: 49 registers, 2.754 to 2.799 ns, spread 45 ps
   output registers alone typ: 49 registers, 1.782 to 1.806 ns, spread 23 ps
   output registers alone fast: 49 registers, 1.082 to 1.111 ns, spread 29 ps
   trim: 0 offset cells removed, 36 added, 25 resized, smallest predicted margin 0.036 ns at out_g_hi[5] (fast hold), table in build/flow/reports/eco_first_output_trim.txt
   output registers alone slow: 49 registers, 2.755 to 2.800 ns, spread 45 ps
   output registers alone typ: 49 registers, 1.783 to 1.806 ns, spread 23 ps
   output registers alone fast: 49 registers, 1.083 to 1.111 ns, spread 28 ps
   window margin slow: smallest 0.040 ns at out_g_lo[3], 0 of the data ports outside the window, slacks in build/flow/reports/eco_eco_slow_ports.txt
   window margin fast: smallest 0.037 ns at out_g_hi[7], 0 of the data ports outside the window, slacks in build/flow/reports/eco_eco_fast_ports.txt

.. list-table::
   :header-rows: 1

   * - Run ``balance1``, per register, report sessions
     - Slow
     - Typical
     - Fast
   * - Routed (``route.odb``, as run ``rel12``)
     - 118 ps
     - 61 ps
     - 40 ps
   * - First pass, predicted from the trials
     - 25 ps
     - 29 ps
     - 25 ps
   * - First pass, rerouted and extracted (``balance.odb``)
     - 79 ps
     - 64 ps
     - 43 ps
   * - Second pass, predicted
     - 33 ps
     - 30 ps
     - 32 ps
   * - Second pass, rerouted and extracted (``balance_second.odb``)
     - 45 ps
     - 23 ps
     - 29 ps
   * - After the ECO (``eco.odb``)
     - 45 ps
     - 23 ps
     - 28 ps

Against run ``rel12`` the stage's other checks read as follows after the
ECO. Every data port is inside the pin window at all three corners, with
+0.040 ns of setup at slow (``out_g_lo[3]``, +0.044 ns at ``out_de`` in run
``rel12``) and +0.037 ns of hold at fast (``out_g_hi[7]``, +0.046 ns). The
per-bit trim steps are coarser than the clock moves, so both margins lost
a few ps. In the repair session internal setup is +0.656 ns at slow
(+0.658 ns in run ``rel12``) and internal hold +0.080 ns after repair. The report sessions count no slew or
capacitance misses besides the output pads' board pins, no net over a
fanout of 8 without the antenna diodes, no router violations, no antenna
nets and no SPEF opens.

The summed trials predict a change of sizes well while the wires stay as
they are. The first pass's eight sizes, set in one-corner sessions on the
routed wires without routing, gave 24, 27 and 24 ps against the predicted
25, 29 and 25 ps. The first pass missed after routing because the router
shortened wires of the east tree. The east registers under
``output_clock_east_0`` came 54 ps earlier at slow than predicted, while
every other register was within 1 ps. Its output net fell from 56.7 to
31.6 fF in the slow SPEF, and the net of ``output_clock_east_0_1``, which
was not resized, from 30.8 to 21.2 fF. The second pass measures from those
wires, so only the wires that it reroutes itself are left unpredicted.

Tried and dropped:

- A buffer ahead of a leaf, timed in a one-corner session at slow, moved its
  registers by 130 ps (``sg13g2_buf_4`` ahead of
  ``output_clock_south_0_1_1``), more than the whole spread, so the choice
  offers sizes only. Delay cells, which are slower still, and moving a
  register to another leaf were not tried.
- The choice without the 30 ps preference took 16 buffers, with
  ``sg13g2_buf_1`` on both feeds, for a predicted 14, 21 and 22 ps. It was
  not routed, since more and larger changes give the router more wires to
  move.
- The trials first forced a full arrival update for each size, which gave
  the same tables in 300 s a session instead of 35 s.

``make final`` then built the GDS from that ECO database, and sign-off's
timing checks passed on it (``signoff run signoff/tailorbird.toml --only
lock,timing``, build/so_timing):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 138 s
   PASS  clocks       13 of 13 items passed, 194 s
   figures: period_ns=9.43 setup_slack_ns=0.039775 hold_slack_ns=0.036623 timed_endpoints=20035 exceptions=20 excepted_endpoints=498 max_delays_ns=9.43
   SIGNOFF PARTIAL tailorbird (not signed off): 9 passed

Its port skew figure is 0.261 ns and its clock slew 72.8 ps. The other
sign-off checks were not run on this build.

``flow/balance_choice.py`` was seen to stop on bad input. With one arrival of
the typical trials table replaced by text it first stopped with a Python
traceback, and it now names the line:

.. code-block:: text

   balance: unparsed number in .../eco_route_typ_clock_trials.txt: output_clock_south_1_0_0 sg13g2_buf_16 sg13g2_buf_8 0.0363

A table cut short stopped it with ``balance: unparsed header``. On run
``balance1``'s own tables it writes the same choice file as the stage did.
The stage runs exactly two passes and does not stop when the spread stays
over 50 ps or a second pass widens it.

With the balance on the extracted wires the 49 output registers lie within
45 ps at slow, 23 ps at typical and 28 ps at fast after the ECO of run
``balance1``, inside the specification's 50 ps at every corner. The slow
figure has 5 ps to spare, and it rests on the second pass alone, since
the router's moves of clock wires that were not resized are not predicted.
The repair rounds route hundreds of data nets after the balance and moved
the earliest and latest arrivals by 1 ps in this run, but nothing holds
the clock wires fixed there.

Release run
-----------

The release run ``rel17`` (00ca25f) built the same routed database from a
clean checkout, and its ECO stage wrote ``balance.odb``, ``eco_first.odb`` and
``eco.odb`` byte for byte as run ``balance1`` did. Its report sessions gave,
per register after the ECO:

.. code-block:: text

   output registers alone slow: 49 registers, 2.755 to 2.800 ns, spread 45 ps
   output registers alone typ: 49 registers, 1.783 to 1.806 ns, spread 23 ps
   output registers alone fast: 49 registers, 1.083 to 1.111 ns, spread 28 ps

.. list-table:: Spread of the 49 output registers after the ECO, slow / typ / fast
   :header-rows: 1

   * - Method
     - Run
     - Spread
   * - rounds of ``sg13g2_buf_16`` at the tree stage
     - base build of cb698d6
     - 124 / 64 / 33 ps
   * - trim by leaf driver size at the tree stage
     - ``rel12`` (9b9a7d5)
     - 118 / 61 / 40 ps
   * - balance on the extracted wires in the ECO
     - ``rel17`` (00ca25f)
     - 45 / 23 / 28 ps

Sign-off passed on that build, and so did the pin window: output setup
+0.040 ns at slow (``out_g_lo[3]``) and output hold +0.037 ns at fast
(``out_g_hi[7]``). The row ``output_register_balance`` is removed from
``signoff/pending``.
