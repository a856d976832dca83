Timing models on a board
========================

``make views-check`` reads each corner's timing model the way a chip's user
reads it. ``flow/readback_board.tcl`` writes a board netlist that holds one
``tailorbird`` instance with every pin on a port of the same name, reads the
kit's Liberty and ``tailorbird_<corner>.lib`` in OpenSTA, one corner a session,
and applies ``tailorbird_func.sdc`` at the board's ports, with its
``sg13g2_buf_4`` drivers, 10 pF loads and the forwarded clock on ``clk_out``.
Each port's worst setup and hold slack is compared with sign-off's
``timing/func/<corner>/sta.tsv``, within 10 ps. The run fails on any port
timed on one side only, on an unparsed line and on a sign-off run of another
database. Six exceptions of the constraints bound paths wholly inside the chip
and find nothing on the board. They are dropped with their warnings, and any
other warning fails the run.

The check was seen to fail on a model with one setup arc moved by 50 ps, and
on missing and malformed sign-off files:

.. code-block:: text

   board slow: FAIL 147 port slacks compared (49 of inputs, 98 of outputs), largest difference
     50.00 ps (pix_data[20] max), 1 beyond 10 ps of sign-off: pix_data[20] max
   board typ: FAIL no sign-off timing .../timing/func/typ_1p20V_25C/sta.tsv

The forwarded clock's arcs
--------------------------

On the base build of cb698d6 every port was beyond the tolerance, and output
setup by 8 to 10 ns. ``write_timing_model`` timed ``clk_out`` as a register
output and wrote a ``rising_edge`` and a ``falling_edge`` arc from
``clk_pix``, each with one real delay and one made up from the half period:

.. code-block:: text

   timing_type : falling_edge;
   cell_rise(template_1) {
     values("-6.08921,-5.64599,-4.93147,-4.59202,-4.08881,-3.58840");

At a top level the generated ``clk_out`` took its early edge from that arc.
``flow/views.tcl`` now merges the two into one positive-unate combinational
arc, with the rising arc's rise and the falling arc's fall, and the views
read-back expects that arc. The views stage also writes the models without the
board's driving cells, since ``write_timing_model`` counts an input's driver
into each arc from that input and the chip's user sets it again.

Result
------

Largest differences against sign-off, base build of cb698d6 (models as
written then) and the same models with the merged ``clk_out`` arc:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow, as written
     - Slow, merged arc
     - Fast, merged arc
   * - Input setup
     - 2993.5 ps (``rst_n``)
     - 2993.5 ps (``rst_n``)
     - 1339.0 ps (``rst_n``)
   * - Input hold
     - 259.4 ps
     - 259.4 ps (``pix_data[14]``)
     - 109.9 ps (``pix_data[14]``)
   * - Output setup
     - 9992.1 ps
     - 174.6 ps (``out_r_hi[5]``)
     - 75.7 ps
   * - Output hold
     - 175.9 ps
     - 175.9 ps (``out_g_hi[6]``)
     - 76.1 ps

The check fails, and it stays in ``make views-check`` as a listed miss. Three
causes remain, and the first two are limits of this kind of model:

* A model holds the launch of each output and the forwarded clock as separate
  arcs, so the credit that sign-off takes for their common ``clk_pix`` trunk is
  lost: 201 ps on ``out_r_hi[1]`` at slow. Outputs read about 175 ps at slow
  and 76 ps at fast more pessimistic on the board than at sign-off.
* ``rst_n`` and ``pix_data[7:0]`` have bounds set with
  ``-ignore_clock_latency``, but the model's setup arcs still take off the
  capture clock's latency, about 2.9 ns at slow. The board reads them up to
  3.0 ns optimistic.
* The other pixel inputs read 0.21 to 0.34 ns optimistic at slow and 0.09 to
  0.14 ns at fast. The model's setup and hold figures carry no 5% derate, and
  in the base build's models the board's driver was counted twice. The two
  have not been separated.

The figures for the release's own models are in *Release 1.1*.
