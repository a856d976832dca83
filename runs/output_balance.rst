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

What limits it
--------------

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
at all three corners, so the spread costs window margin only. The row
``output_register_balance`` stays in ``signoff/pending``.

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
