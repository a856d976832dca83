Timing models on a board
========================

``make views-check`` reads each corner's timing model the way a chip's user
reads it. ``flow/readback_board.tcl`` writes a board netlist that holds one
``tailorbird`` instance with every pin on a port of the same name, reads the
kit's Liberty and the model in OpenSTA, one corner and mode a session, and
applies ``tailorbird_func.sdc`` or ``tailorbird_shift.sdc`` at the board's
ports, with their ``sg13g2_buf_4`` drivers, 10 pF loads and the forwarded
clock on ``clk_out``. Each port's worst setup and hold slack is compared with
sign-off's ``sta.tsv`` of the same corner and mode.

The rule is the same at every corner. No board slack may be more than 10 ps
better than sign-off's. A board slack may be worse only by the clock
reconvergence credit that sign-off takes on that port's own path, plus 10 ps.
``flow/readback_credit.tcl`` reads that credit from the report of each output's
worst path, timed on sign-off's own database and parasitics, and stops unless
the path's slack equals sign-off's within 1 ps. Inputs take no credit.

Until commit 984e993 every port of release 1.1 missed a plain 10 ps tolerance
at every corner (run ``rel12``, 9b9a7d5):

.. code-block:: text

   board slow: pix_data[0] max slack 4.4341 ns, sign-off 1.6113 ns, 2822.8 ps apart
   board slow: inputs min, 24 compared, 24 beyond 10 ps, largest difference 320.1 ps (pix_data[14])
   board slow: outputs max, 49 compared, 49 beyond 10 ps, largest difference 145.0 ps (out_b_lo[5])

Causes and fixes
----------------

Each cause below was found on run ``rel12``'s final database and sign-off
results, with ``flow/views.tcl`` and the board read-back run by hand at slow.
The last column is the slow corner's largest board slack difference after
that fix and every one above it.

.. list-table::
   :header-rows: 1

   * - Cause
     - Fix in the views stage
     - Slow, after the fix
   * - ``rst_n`` and ``pix_data[7:0]`` into the ``clk_core`` scan inputs are
       bounded by ``set_max_delay -ignore_clock_latency``, but the model's
       setup arcs took off the capture clock's latency (2.8 ns)
     - these 39 paths are left out of the functional model and listed in
       ``tailorbird_<corner>_left_out.tsv``; the shift-mode models time the
       scan inputs against the tester clocks
     - inputs 320.1 ps (``pix_data[14]`` hold)
   * - ``write_timing_model`` sets the derating factors aside while it builds
       a model, so its setup and hold values carry no 5% derate
     - each value is timed again with the derate and the board's drivers, from
       the input's pad pin to the register, less the clock latency from the
       clock's pad pin
     - inputs 51.0 ps better (every hold), 40.0 ps (setup)
   * - the model gives each input one capacitance, the pad pin's largest
       (0.244 pF), while sign-off's early delays drive its smallest
       (0.195 pF), so the board's clock and data drivers read up to 79 ps apart
     - each input pin carries the pads' ``rise_capacitance_range`` and
       ``fall_capacitance_range``
     - inputs 0.0 ps
   * - the output tables hold the pads' loads of 2 to 30 pF, and their
       interpolation at 10 pF read 19.5 ps fast (shift mode)
     - every output arc is timed again with the loads on the ports, the
       board's 10 pF among them, without the derate that the user's timer
       applies
     - shift outputs 19.4 ps better (hold)
   * - one Liberty arc serves both early and late paths, while sign-off's
       early output delays drive the smaller capacitances
     - a second library, ``tailorbird_<corner>_early.lib``, holds the early
       output delays for ``read_liberty -min``
     - shift outputs 0.0 ps

The remaining difference is the credit. A model holds each output's launch and
the forwarded clock as separate arcs, so the board takes the credit for the
``clk_pix`` pad's driver alone (79.3 ps at slow), and the rest of sign-off's
credit for the trunk inside the chip is lost. ``write_timing_model`` cannot
relate one output to another: with the generated ``clk_out`` kept in the
session it related ``clk_out`` to itself. The functional models therefore read
every output worse by that part of the credit, which lies inside the band.

Result
------

Views of commit 984e993 on run ``rel12``'s final database, checked against run
``rel12``'s sign-off (run ``v13``, 3 threads): every board run passes.

.. code-block:: text

   credit slow: PASS 98 output checks, each slack within 1 ps of sign-off, credit up to 201.6 ps
   board slow func: PASS 146 port slacks compared (48 of inputs, 98 of outputs), nearest the band's edge pix_data[13] min at 10.0 ps inside
   board slow shift: PASS 148 port slacks compared (50 of inputs, 98 of outputs), nearest the band's edge out_r_lo[7] max at 10.0 ps inside

.. list-table:: Board slack less sign-off's slack, run ``v13``
   :header-rows: 1

   * - Corner and mode
     - Input setup
     - Input hold
     - Output setup
     - Output hold
     - Sign-off credit on the outputs
   * - slow, func
     - 0.0 ps
     - 0.0 ps
     - -122.3 ps
     - -122.3 ps
     - 201.6 ps
   * - typ, func
     - 0.0 ps
     - 0.0 ps
     - -80.0 ps
     - -80.0 ps
     - 128.5 ps
   * - fast, func
     - 0.0 ps
     - 0.0 ps
     - -55.2 ps
     - -55.2 ps
     - 85.2 ps
   * - slow, typ and fast, shift
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - none

The same views on run ``balance1``'s final database, whose ECO balances the
output registers, were checked against that build's sign-off timing (run
``vb``, commit 7eb4761). Every board run passed there too, with a credit of up
to 201.7 ps at slow.

The release run ``rel17`` (00ca25f) built the same database from a clean
checkout, and its ``make views-check`` passed every board run at every corner
and mode, with inputs equal to sign-off and functional outputs 122.4, 80.0 and
55.2 ps worse at slow, typical and fast, inside credits of 201.7, 128.5 and
85.2 ps (*Release 1.2*, which has the table per corner and mode):

.. code-block:: text

   board slow func: outputs max, 49 compared, 0 outside, up to 0.0 ps better and 122.4 ps worse than sign-off, credit up to 201.7 ps
   board slow func: PASS 146 port slacks compared (48 of inputs, 98 of outputs), nearest the band's edge pix_data[11] max at 10.0 ps inside, every one within 10 ps better and the credit and 10 ps worse than sign-off
   views-check: every view read back and every comparison within its band

The same rows before the fixes were 2822.8, 320.1, 145.0 and 146.3 ps apart at
slow, 1894.4, 195.1, 94.8 and 95.6 ps at typical, and 1369.0, 128.0, 64.2 and
64.7 ps at fast. The shift models did not exist.

Check on wrong models
---------------------

``make board-test`` copies the slow models and makes them wrong twice. The
check passed on the models as written and failed on both wrong ones:

.. code-block:: text

   board-test: pix_data[20] setup 50 ps optimistic
   board-test: board slow func: FAIL ... nearest the band's edge pix_data[20] max at 40.0 ps outside, 1 beyond ...: pix_data[20] max
   board-test: out_de 132.7 ps later, 50 ps beyond its 211.6 ps allowance
   board-test: board slow func: FAIL ... nearest the band's edge out_de max at 50.0 ps outside, 1 beyond ...: out_de max

The earlier form of the check was also seen to fail on missing and malformed
sign-off files. The credit run stops on any output whose slack differs from
sign-off's by more than 1 ps. Not checked: a sign-off run whose parasitics were
written with another divider, and loads other than the board's 10 pF against
sign-off, which times only that load.

The forwarded clock's arcs
--------------------------

``write_timing_model`` times ``clk_out`` as a register output and writes a
``rising_edge`` and a ``falling_edge`` arc from ``clk_pix``, each with one real
delay and one made up from the half period (a rise of -6.09 ns at slow).
``flow/views.tcl`` merges them into one positive-unate combinational arc, with
the rising arc's rise and the falling arc's fall, and times it again at each
load like the other outputs. The models are also written without the board's
driving cells, since ``write_timing_model`` counts an input's driver into each
arc from that input and the chip's user sets it again.
