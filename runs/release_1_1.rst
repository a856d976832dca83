Release 1.1
===========

Run ``release1.1`` is a clean checkout of commit 2691005, built with ``make
signoff SIGNOFF_FLAGS=--record`` at eight threads from 02:19. It shared the
machine with run ``trial11`` and the stricter antenna deck for most of that
time, and sign-off's DRC had run for over an hour when this record was
written.

Run ``trial11`` ran the same scripts on a build that took its stages up to the
offset chains from the base build of cb698d6. Its ECO database, final
database, DEF and netlist are byte for byte those of run ``release1.1``, and its
GDS differs only in the date records of its library and structure headers.
Its sign-off was stopped after LVS to free the machine for the release run,
and it then ran the project's checks on its own build.

Sign-off
--------

The sign-off command had passed 27 checks and was still in ``drc`` when this record was written; nothing had failed.

.. code-block:: text

   PASS  lock  2 of 2 items
   PASS  design  14 of 14 items
   PASS  size  2 of 2 items
   PASS  structure  6 of 6 items
   PASS  equiv  6 of 6 items
   PASS  crossings  5 of 5 items
   PASS  placement  3 of 3 items
   PASS  antenna  1 of 1 items
   PASS  parasitics  3 of 3 items
   PASS  electrical  19 of 19 items
   PASS  slack  42 of 42 items
   PASS  corners  12 of 12 items
   PASS  coverage  3 of 3 items
   PASS  bench  14 of 14 items
   PASS  grid  11 of 11 items
   PASS  clocks  13 of 13 items
   PASS  constrained  19 of 19 items
   PASS  exceptions  3 of 3 items
   PASS  sdc  23 of 23 items
   PASS  gatesim  20 of 20 items
   PASS  macros  15 of 15 items
   PASS  power  4 of 4 items
   PASS  routing  6 of 6 items
   PASS  ir  2 of 2 items
   PASS  mutants  2 of 2 items
   PASS  rtl  6 of 6 items
   PASS  lvs  25 of 25 items

Project checks
--------------

The project's checks in ``make signoff`` run after the sign-off command. Those of run ``release1.1`` had not finished when this record was written. Run ``trial11`` ran them on its byte-identical databases. The view read-back of the netlist, SPEF, constraints and abstract passed in every corner and mode within 10 ps, scan shift, memory BIST and the four-state simulation passed, and the utilization, insertion, window and pinout reports passed. The board runs of ``make views-check`` failed, and the grid report failed for want of sign-off's power report, which run ``trial11``'s stopped sign-off never wrote.

.. code-block:: text

   readback slow func: PASS 98 output port slacks and 91 slacks of paths from input ports, largest difference 0.00 ps
   readback slow liberty: PASS 83 pins as the netlist's ports, 108 arcs, 98 of them the pixel ports' arcs from clk_pix
   SCAN-SHIFT PASS
   MBIST-SIM RESULT good run: no fault, done 1 after 40975 core cycles, fail 0 at the pads
   MBIST-SIM RESULT faulty run: u_obuf0 B_DOUT[5] stuck at 0, done 1 after 40975 core cycles, fail 1 at the pads from cycle 23564
   FOUR-STATE PASS
   UTILIZATION PASS 53.81% within 2 points of 52%
   INSERTION PASS clk_pix max 2.816 ns at slow, under 3.5 ns
   WINDOW PASS slow: earliest 2.944 ns at out_r_lo[0] (at least 1.05), latest 4.269 ns at out_de (at most 4.31)
   WINDOW PASS fast: earliest 1.096 ns at out_r_lo[2] (at least 1.05), latest 1.965 ns at out_b_hi[3] (at most 4.31)
   views-check: FAILED: slow_board typ_board fast_board

The board runs of ``make views-check`` compare the timing models with
sign-off's port slacks (*Timing models on a board*). Largest differences:

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - slow
     - 2822.8 ps (``pix_data[0]``)
     - 320.1 ps (``pix_data[14]``)
     - 145.0 ps (``out_b_lo[5]``)
     - 146.3 ps (``out_g_hi[6]``)
   * - typical
     - 1894.4 ps (``pix_data[0]``)
     - 195.1 ps (``pix_data[14]``)
     - 94.8 ps (``out_g_lo[6]``)
     - 95.6 ps (``out_r_lo[2]``)
   * - fast
     - 1369.0 ps (``pix_data[0]``)
     - 128.0 ps (``pix_data[14]``)
     - 64.2 ps (``out_r_hi[0]``)
     - 64.7 ps (``out_r_lo[2]``)

Against the base build's models with the merged ``clk_out`` arc, writing the
models without the board's drivers took the output differences at slow from
174.6 to 145.0 ps. Input hold at slow grew from 259.4 to 320.1 ps, which was
not analysed further.

The output registers after the ECO, one corner a session on extracted wires
(*Output register balance*):

.. code-block:: text

   output registers alone slow: 49 registers, 2.697 to 2.815 ns, spread 118 ps
   output registers alone typ: 49 registers, 1.759 to 1.820 ns, spread 61 ps
   output registers alone fast: 49 registers, 1.076 to 1.116 ns, spread 40 ps

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``rel16`` (2d9224d)
     - Run ``release1.1`` (2691005)
   * - Setup at slow, internal
     - +0.345 ns (MBIST collar)
     - +0.658 ns
   * - Output setup at slow, output hold at fast
     - +0.049 ns, +0.050 ns
     - +0.044 ns, +0.046 ns
   * - Internal hold at fast
     - +0.079 ns
     - +0.080 ns
   * - Route stage repair
     - 556 buffers on 294 nets
     - 8 buffers on 12 nets
   * - Buffers driving antenna diodes alone
     - 92 in the routed database, 93 in the final
       (base build of cb698d6)
     - 0
   * - MBIST gate output transition at slow
     - 0.888 ns
     - 0.226 ns
   * - Output registers after the ECO, slow / typ / fast
     - 124 / 64 / 33 ps (base build of cb698d6)
     - 118 / 61 / 40 ps
   * - Standard cells, utilization
     - 32,853, 53.86%
     - 32,369, 53.81%

Release bars
------------

``signoff run signoff/tailorbird.toml --release`` was not run on the release build. A run takes as long as sign-off, about two hours on this machine with DRC, and there was no time left for it before this record was written. It would fail on the open row ``output_register_balance`` of ``signoff/pending``, since a release bar allows no open item.

Stricter antenna deck
---------------------

*Stricter antenna check* gives the runs. The first, on run ``trial11``'s GDS, failed for want of a report. The second, on run ``release1.1``'s GDS from 6a91b0a, had not finished when this record was written.
