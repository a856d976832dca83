Output interface trial
======================

The output bus is timed at the pins against ``clk_out``. At the fast corner every
data pin must change at least 1.05 ns after the rising edge of ``clk_out`` (the
receiver's 1.0 ns hold plus 0.05 ns of hold uncertainty), and at the slow corner at
most 4.313 ns after it (13.468 ns less the 8.75 ns output delay and 0.405 ns of setup
uncertainty). Sign-off derates every cell and net by 5% early and late. This record
covers the structures that were tried for the interface before RTL freeze, and what
each one gave at the pins.

How the trial runs
------------------

``flow/output_trial.tcl`` works on a copy of a placed database. It keeps the pad
ring and the 49 output registers, removes the rest of the core, and then builds one
named structure:

* a ``clk_pix`` trunk of ``sg13g2_buf_16`` repeaters every 400 um from the west pad
  to a tap buffer at the south-east corner,
* a feed from the tap to the middle of each output edge, and from there a tree that
  halves the edge's registers down to leaves of four, with every register beside its
  pad,
* ``clk_out`` driven either from the trunk beside the tap (tap ``trunk``) or as a
  sibling of the leaf nearest its pad (tap ``leaf``),
* the structure's offset cells between each register and its pad, and its pad types.

It then routes in detail with the clock on Metal4 and Metal5, extracts with the kit's
OpenRCX rules, scales the capacitance by 1.12 at slow and 0.88 at fast as sign-off
does, loads one corner per session, and reads ``flow/constraints/tailorbird_func.sdc``
with propagated clocks. You run one structure at one corner as follows.

.. code-block:: sh

   TRIAL_STRUCTURE=buffers TRIAL_CORNER=fast openroad -exit -no_init flow/output_trial.tcl

``TRIAL_DB`` names another database (the default is ``build/flow/place.odb``), and
``TRIAL_PARASITICS=estimated`` replaces detailed routing and extraction by estimates
from the global routes, which takes seconds instead of minutes and served the first
sweeps. The figures below come from extracted runs on the placed database of the first
placed run (commit 930aaca), each with one thread.

Cause
-----

The two pads do not cancel. Into 10 pF the ``clk_out`` pad rises in 1.91 ns at fast
while a 16 mA data pad falls in 1.43 ns, and at slow both take about 4.3 ns, of which
the derates take 0.43 ns. With a register and no offset (structure ``none``) the data
pins change 0.109 ns after ``clk_out`` at fast and 2.225 ns after it at slow. The offset
must therefore add at least 0.99 ns at fast and at most 1.99 ns at slow, so it may
grow at most 2.0 times from fast to slow. In place the kit's delay cells grow about
2.5 times and a lightly loaded ``sg13g2_buf_16`` about 2.2 times, so every offset
built from cells uses up the window.

Structures tried
----------------

.. list-table:: Worst slack at the pins, extracted
   :header-rows: 1

   * - Structure
     - ``clk_out`` tap
     - Data pad
     - ``clk_out`` pad
     - Offset per bit
     - Hold at fast (ns)
     - Setup at slow (ns)
   * - ``none``
     - trunk
     - 16 mA
     - 16 mA
     - none
     - -0.941
     - +2.088
   * - ``plan``
     - trunk
     - 16 mA
     - 16 mA
     - 3 ``dlygate4sd3_1``
     - -0.226
     - +0.206
   * - ``plan4``
     - trunk
     - 16 mA
     - 16 mA
     - 4 ``dlygate4sd3_1``
     - +0.012
     - -0.404
   * - ``leaf``
     - leaf
     - 16 mA
     - 16 mA
     - 16 ``buf_16``
     - -0.743
     - +1.607
   * - ``buffers``
     - trunk
     - 30 mA
     - 16 mA
     - 22 ``buf_16``
     - -0.030
     - +0.036
   * - ``buffers23``
     - trunk
     - 30 mA
     - 16 mA
     - 23 ``buf_16``
     - +0.017
     - -0.092
   * - ``asymmetric``
     - trunk
     - 30 mA
     - 16 mA
     - 16 ``buf_16``, ``buf_4``, ``nand4_1``
     - +0.007
     - -0.089

The plan's delay cells (``plan``, ``plan4``) miss setup by 0.40 ns once hold is met.
A leaf tap is worse, because ``clk_out`` then shares the whole edge tree with the
registers and only the offset cells are left to make the lag. With the trunk tap the
edge tree's own delay, about 0.43 ns at fast, counts towards the lag. A 30 mA data pad
is 0.16 ns faster than a 16 mA one at slow and only 0.01 to 0.04 ns faster at fast,
which adds about 0.12 ns to the window. A final ``nand4_1`` with its other inputs tied
high falls slowly and rises fast, which balances the pads' rise and fall at the
Liberty level, but in the extracted runs it gained nothing over plain buffers.

Best figure
-----------

The best structure is ``buffers``, at -0.030 ns of hold at fast (``out_g_hi[4]``) and
+0.036 ns of setup at slow (``out_de``). One more buffer (``buffers23``) meets hold at
+0.017 ns and setup on 47 of the 49 pins, with at least +0.089 ns. The two that miss,
``out_de`` at -0.092 ns and ``out_r_hi[7]`` at -0.057 ns, sit on the top leaf of the
east tree, whose registers the trial's tree clocks 0.11 to 0.14 ns later than the
others at slow. Register clock arrival spans 0.050 ns at fast and 0.165 ns at slow
there, against the 50 ps that the structure needs. No tried structure meets both
checks on every pin, so the output ports stay listed as a miss with this figure.

These lines from the worst paths of ``buffers`` show the two pads and the common
path credit.

.. code-block:: text

   fast, hold, out_g_hi[4]
     0.014    0.001    1.169 ^ u_core.u_pixel_tx.out_g_hi[4]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     1.218    1.378    3.683 v u_pad_out_g_hi_4/pad (sg13g2_IOPadOut30mA)
     1.730    1.913    2.756 ^ u_pad_clk_out/pad (sg13g2_IOPadOut16mA)
                      -0.094    2.712   clock reconvergence pessimism
                                -0.030   slack (VIOLATED)

   slow, setup, out_de
     0.031    0.002    2.971 ^ u_core.u_pixel_tx.out_de$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     2.439    4.306   10.213 ^ u_pad_out_de/pad (sg13g2_IOPadOut30mA)
     3.748    4.044   19.183 ^ u_pad_clk_out/pad (sg13g2_IOPadOut16mA)
                       0.222   19.000   clock reconvergence pessimism
                                0.036   slack (MET)

At the typical corner ``buffers`` has +1.567 ns of setup and +0.586 ns of hold, and
``asymmetric`` +1.587 ns and +0.598 ns. At slow the hold slack of ``buffers`` is
+1.712 ns, and at fast its setup slack +2.372 ns.

Structure to carry forward
--------------------------

The structure of ``buffers23`` comes closest once its registers are balanced.

* ``clk_out`` is driven from the ``clk_pix`` trunk beside the tap at the south-east
  corner, not from a leaf.
* Output registers sit beside their pads and are clocked by balanced edge trees from
  that tap, within 50 ps of each other at every corner.
* Data pads are ``sg13g2_IOPadOut30mA`` and the ``clk_out`` pad stays
  ``sg13g2_IOPadOut16mA``.
* Each data bit has 23 ``sg13g2_buf_16`` between its register and its pad, placed
  beside the register and kept from resizing and hold repair.

The number of buffers follows the edge trees' depth, so it must be set again from
sign-off's figures once the flow builds the real tree.

What was not checked
--------------------

* The rest of the core was removed, so coupling to and congestion from other nets
  are not in these figures.
* The trial builds its own trunk and edge trees. The flow's clock tree, and the rule
  that holds the input capture registers within 0.5 ns of the output registers'
  clock arrival, were not checked.
* The trial's tree does not hold the registers within 50 ps at slow, and no attempt
  was made to balance the top leaf of the east edge by hand.
* Switching noise of 49 outputs on 30 mA pads, with four IOVDD and four IOVSS pads,
  was not analysed.
* The scan shift mode and the ``clk_pix`` insertion limit were not timed here.
* A resistive wire offset, whose delay grows only with the 12% capacitance spread,
  was not tried. The kit's Metal2 has 0.103 ohm per square, so 0.5 ns needs about 3 mm
  of minimum-width wire per bit, which the router would not keep on that layer.
