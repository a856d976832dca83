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

The run prints its progress on lines that start with ``trial:``, ends with whether
the structure meets the receiver window at that corner, and writes the table of every
pin, the worst path, the parasitics and the database to
``build/constraints/output_trial/``. A run takes about three minutes.

``TRIAL_DB`` names another database (the default is ``build/flow/place.odb``), and
``TRIAL_PARASITICS=estimated`` replaces detailed routing and extraction by estimates
from the global routes, which takes seconds instead of minutes and served the first
sweeps. The figures below come from extracted runs, each with one thread, on a copy of
the flow's placed database of the whole chip (``build/flow/place.odb`` with 23,438
instances, as built on commit 1a1b910). That database has no synchronizers or
macros left once the trial has reduced it, so the SDC's crossing exceptions match
nothing there and warn.

Cause
-----

The two pads do not cancel. Into 10 pF the ``clk_out`` pad rises in about 1.84 ns at
fast while a 16 mA data pad falls in 1.50 ns, and at slow both take about 4.1 to 4.3 ns,
so the derates take about 0.43 ns there. With a register and no offset (structure
``none``) the data pins change 0.096 ns after ``clk_out`` at fast and 2.228 ns after it
at slow. The offset must therefore add at least 1.00 ns at fast and at most 1.99 ns at
slow, so it may grow at most 2.0 times from fast to slow. In place the kit's delay cells grow about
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
     - -0.954
     - +2.085
   * - ``delay3``
     - trunk
     - 16 mA
     - 16 mA
     - 3 ``dlygate4sd3_1``
     - -0.227
     - +0.211
   * - ``delay4``
     - trunk
     - 16 mA
     - 16 mA
     - 4 ``dlygate4sd3_1``
     - +0.010
     - -0.401
   * - ``leaf``
     - leaf
     - 16 mA
     - 16 mA
     - 16 ``buf_16``
     - -0.722
     - +1.653
   * - ``buffers``
     - trunk
     - 30 mA
     - 16 mA
     - 22 ``buf_16``
     - -0.051
     - +0.086
   * - ``buffers23``
     - trunk
     - 30 mA
     - 16 mA
     - 23 ``buf_16``
     - -0.005
     - -0.039
   * - ``asymmetric``
     - trunk
     - 30 mA
     - 16 mA
     - 16 ``buf_16``, ``buf_4``, ``nand4_1``
     - -0.012
     - -0.042

The delay-cell offset that the design review worked through (``delay3``, ``delay4``)
misses setup by 0.40 ns once hold is met.
A leaf tap is worse, because ``clk_out`` then shares the whole edge tree with the
registers and only the offset cells are left to make the lag. With the trunk tap the
edge tree's own delay, about 0.45 ns at fast, counts towards the lag. A 30 mA data pad
is 0.16 ns faster than a 16 mA one at slow and only 0.01 to 0.04 ns faster at fast,
which adds about 0.13 ns to the window. A final ``nand4_1`` with its other inputs tied
high falls slowly and rises fast, which balances the pads' rise and fall at the
Liberty level, but in the extracted runs it gained nothing over plain buffers.

Best figure
-----------

No tried structure meets both checks on every pin, so the output ports stay listed
as a miss. The best is ``buffers23``, at -0.005 ns of hold at fast (nine pins of the
east edge, ``out_r_hi[2]`` first) and -0.039 ns of setup at slow (``out_de``). The
other 48 pins meet setup, 47 of them by at least +0.136 ns. One buffer fewer
(``buffers``) meets setup at +0.086 ns and misses hold by 0.051 ns.

The setup miss lies at the top of the east edge, beside the error-line macros, where
the macro halos leave a strip of only 20 um at the core edge. The chains of ``out_de``
and ``out_r_hi[7]`` do not fit there, and placement put the first cell of each 223 um
and 147 um from its register. That loads ``Q`` with 0.048 pF instead of about
0.02 pF and costs these two pins about 0.13 ns at slow. With room for the chains, the
pins would leave about 0.13 ns of setup against 0.005 ns of hold, so an offset step
finer than one ``buf_16`` should meet both, but this trial did not show it. The
register clocks lie within 0.067 ns of each other at slow and 0.028 ns at fast.

These lines from the worst paths of ``buffers23`` show the two pads and the common
path credit.

.. code-block:: text

   fast, hold, out_r_hi[2]
     0.014    0.002    1.152 ^ u_core.u_pixel_tx.out_r_hi[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     0.056    0.151    1.303 v u_core.u_pixel_tx.out_r_hi[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     1.218    1.378    3.710 v u_pad_out_r_hi_2/pad (sg13g2_IOPadOut30mA)
     1.730    1.913    2.759 ^ u_pad_clk_out/pad (sg13g2_IOPadOut16mA)
                      -0.094    2.715   clock reconvergence pessimism
                                -0.005   slack (VIOLATED)

   slow, setup, out_de
     0.037    0.004    2.919 ^ u_core.u_pixel_tx.out_de$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     0.313    0.531    3.450 ^ u_core.u_pixel_tx.out_de$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     2.439    4.305   10.291 ^ u_pad_out_de/pad (sg13g2_IOPadOut30mA)
     3.748    4.044   19.185 ^ u_pad_clk_out/pad (sg13g2_IOPadOut16mA)
                       0.222   19.003   clock reconvergence pessimism
                                -0.039   slack (VIOLATED)

The other checks pass with room. At slow the hold slack of ``buffers23`` is +1.774 ns
and at fast its setup slack +2.350 ns. At the typical corner ``buffers`` has +1.608 ns
of setup and +0.557 ns of hold, and ``asymmetric`` +1.622 ns and +0.574 ns.

Structure to carry forward
--------------------------

The structure of ``buffers23`` comes within 0.04 ns of the window on every pin, so it
is the one to carry forward.

* ``clk_out`` is driven from the ``clk_pix`` trunk beside the tap at the south-east
  corner, not from a leaf.
* Output registers sit beside their pads and are clocked by balanced edge trees from
  that tap, within 50 ps of each other at every corner.
* Data pads are ``sg13g2_IOPadOut30mA`` and the ``clk_out`` pad stays
  ``sg13g2_IOPadOut16mA``.
* Each data bit has 23 ``sg13g2_buf_16`` between its register and its pad, kept beside
  the register and excluded from resizing and hold repair.
* The output strip along the east edge needs room for these chains beside the
  error-line and output-buffer macros, about 40 um between the halos and the core
  edge instead of 20 um.

The number of buffers follows the edge trees' depth, so it must be set again from
sign-off's figures once the flow builds the real tree.

What was not checked
--------------------

* The rest of the core was removed, so coupling to and congestion from other nets
  are not in these figures.
* The trial builds its own trunk and edge trees. The flow's clock tree, and the rule
  that holds the input capture registers within 0.5 ns of the output registers'
  clock arrival, were not checked.
* No chain was placed by hand, and no smaller step than one ``buf_16`` was tried
  between ``buffers`` and ``buffers23``.
* Switching noise of 49 outputs on 30 mA pads, with four IOVDD and four IOVSS pads,
  was not analysed.
* The scan shift mode and the ``clk_pix`` insertion limit were not timed here.
* A resistive wire offset, whose delay grows only with the 12% capacitance spread,
  was not tried. The kit's Metal2 has 0.103 ohm per square, so 0.5 ns needs about 3 mm
  of minimum-width wire per bit, which the router would not keep on that layer.
