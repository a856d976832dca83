Design review
=============

The plan was reviewed before design work by working concrete cases through it:
pin and area counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each row
below is a fault shown by its failing case, with the fix made to the plan or the
reason for none, and the test or run that covers it, marked with the commit
at which it passed or as planned. Later changes to the architecture get the same review.

.. list-table::
   :header-rows: 1
   :widths: 6 16 30 8 26 20

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - Output carried 992 columns
     - A right-hand chip starts 32 panel columns early and loses its last 32.
       A left-hand chip sends 32 columns past column 959.
     - serious
     - ``output_packer`` writes only the chip's own 960 columns, chosen by
       ``SIDE``, to addresses 0..959, and ``out_de`` is high for 960 clocks.
     - ``+test=video`` with both ``SIDE`` values, checking the window and its
       first and last column (passes at 741343e)
   * - O2
     - Power window held 15 of 16 bursts
     - Marks at the first and last noise input pixel open the window before the
       first burst and close it before the last. Power reads up to 6% low, so
       the grid is checked at about 1.17 times instead of 1.25.
     - serious
     - ``noise_start_ns`` is printed at the last input pixel of the second
       noise line and ``noise_end_ns`` 16 line periods later. The window then
       holds the bursts of noise lines 2 to 17 and exactly 16 x 960 clocks of
       noise output. Opened at the first noise line it would hold only 15
       output lines, because each line's output outlasts the next line's
       arrival and the line before the noise sends nothing.
     - ``+test=workload``, with the marks checked against the first and last
       ``out_de`` pulse of the noise lines (passes at 741343e)
   * - O3
     - CRC check before writing had no storage
     - A packet spanning a blanking line would be read twice, but the pixel side
       overwrites word 0 about 1.4 us after the line completes, and two passes
       take 18.7 us of a 14.81 us line. Holding a line in flops costs about
       23,800 flops.
     - serious
     - A packet carries one lattice entry or one register and is held in a
       staging register of one packet. It is written after its CRC passes,
       while the next packet streams in. A full load takes 14 of the 45
       blanking lines.
     - ``+test=packets`` with corrupted and back-to-back packets (passes at 741343e)
   * - O4
     - Output buffer margin argued at the wrong end
     - The writer gains 4.04 ns a word on the reader, so the margin is
       smallest at the last word, not the first.
     - minor
     - The specification proves both buffers' margins at their tightest word,
       1406 ns for the input buffer and 1835 ns for the output buffers.
     - Bench assertion on the smallest observed margin in ``+test=video`` and
       ``+test=workload``, and an RTL assertion in ``input_stage`` that
       bounds the input buffer's start (both pass at 741343e; the bench
       bound is 1691 ns at word 959)
   * - O5
     - ``line_cycles`` counted blanking lines
     - A blanking line has no output. Pairing it with the next ``out_de``
       pulse gives about 2,600 cycles and a false miss.
     - minor
     - The figure pairs the k-th video input line with the k-th ``out_de``
       pulse, and its budget counts the pixel-clock stages at both ends.
     - ``+test=workload``, ``line_cycles`` against 1056 (1023 at e7d0db2)
   * - L1
     - Output window does not close with a plain offset
     - Data must change between 1.05 ns at fast and 4.31 ns at slow after
       ``clk_out`` at the pins. The pads do not cancel, so the data path's lag
       may grow only about 2.2 times from fast to slow, while the kit's cells
       grow 2.3 to 2.6 times. Every hand-checked mix of buffers and delay cells
       that meets hold misses setup by 0.21 to 0.79 ns.
     - serious
     - Concrete output structures are proven in a pad-to-pad timing run at both
       corners before RTL freeze. If three well-founded structures miss, the
       output ports stay pending with the best figure and its cause. The
       receiver timing is never relaxed.
     - Run record *Output interface trial* in ``runs/`` (seven structures at
       b8dc410, best misses by 0.005 ns hold and 0.039 ns setup), then
       sign-off output timing and ``flow/report_output_window.tcl`` at every
       corner on the final layout (run release at 53ff194: setup +0.065 ns at
       slow, hold -0.083 ns at fast, pending)
   * - L2
     - Shift through the reset synchronizers clears the chains
     - A flush pattern that loads 0 into the last stage of a ``reset_sync``
       asserts its domain's reset and clears every flop in mid-shift.
     - serious
     - Each domain's reset is held inactive while ``scan_en`` is 1.
     - Scan shift simulation through every chain on the final netlist with a
       flush pattern, a walking one and a load that puts 0 in both stages of
       both reset synchronizers (``make scan-sim``, passes at fbdf0ce on all ten
       chains)
   * - L3
     - The pixel side could not see the core in reset
     - With ``clk_core`` stopped when ``rst_n`` rises, the pixel side counts
       lines. The core leaves reset later, sees stale lines, reads a buffer
       that is being overwritten and reports lines faster than ``pixel_tx``
       sends them.
     - serious
     - A crossing carries the core's ready state into ``clk_pix``.
       ``pixel_rx`` writes nothing until the core is ready and a blanking start
       is seen, and each receiving side loads its line count from the
       synchronized sender count as it leaves reset.
     - ``+test=reset_core_alone`` and ``+test=reset_pix_alone``, with one clock
       stopped during reset while video arrives (pass at 741343e)
   * - L4
     - First video line read an error line never written
     - SRAMs have no reset, so the first video line after reset and of every
       frame adds power-up or earlier-frame errors. Every later pixel depends on
       them, which shows as X in four-state simulation.
     - serious
     - The error from the line above is 0 on the first video line of every
       frame, in the specification and the reference model.
     - Four-state reset simulation and ``+test=reset_both`` from a random start
       state (the run passes at 741343e; the four-state simulation passes at
       1cc8a99)
   * - L5
     - Locked cell count of 60,000 against 30,000 planned
     - The locked figure is twice the plan's estimate.
     - minor
     - No change. The figure is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. The count is steered
       by ``CANDIDATES`` within 3..6, never by padding or cutting function.
     - Synthesis cell count record in ``runs/`` at the first synthesis and at
       RTL freeze (first synthesis recorded at e7d0db2, *Cell count at first
       synthesis*; at RTL freeze 20,646 logic cells by sign-off's count and
       32,987 placed standard cells in the final layout, recorded in
       *Scan chains, frozen outline and grid joints*)
   * - B1
     - ``clk_pix`` port registers fail sign-off's port skew
     - A short input-capture branch of about 0.8 ns and an output branch about
       1.3 ns deeper cannot both lie within 0.5 ns of one mean arrival.
     - serious
     - One balanced ``clk_pix`` tree reaches every ``clk_pix`` register, with
       ``clk_out`` tapped from it. Input hold is met by delay on the
       ``pix_data`` paths, which have ample setup slack.
     - Sign-off's clock check at every corner and the ``clk_pix`` insertion
       check against 3.5 ns (the clock tree run at 5b7e02b gives 3.37 ns and
       port registers within 0.19 ns of the mean; on the frozen outline the
       output registers moved to a trunk of their own, and sign-off's clock
       check is recorded in *Full sign-off run*)
   * - B2
     - Die left out the bond pads and the seal ring
     - Each side adds 380 um, not 240 um, so the trial core gives a die of
       about 3310 x 3060 um, not 3030 x 2780 um. The pad-limited die is
       3120 x 2960 um.
     - serious
     - The die is the core plus 2 x 380 um, checked against the pad-limited
       size, and the floorplan script places the bond pads and the seal ring.
     - Floorplan check in CI (``flow/check_floorplan.tcl``) and DRC of the
       sealed, filled GDS (the floorplan check passes at 930aaca and, on the
       frozen outline with the pad-limited 3184 x 3020 um that fillers between
       pads need, at 7c7b910; DRC in *Full sign-off run*)
   * - B3
     - Power estimate was not the power of the window
     - Bursts fill 992 of 1571 core cycles, so the SRAMs average about 56 mW
       over the window, not 84 mW. Clock pins alone add about 8 mW.
     - minor
     - The window power is derived from the line duty with clock and logic
       added, the grid is sized at 1.25 times the upper figure, and all figures
       are estimates until the workload run on the final netlist.
     - Sign-off's power from ``+test=workload``, and the drop and current
       density reports at 1.25 times (*Full sign-off run*)
   * - C1
     - MBIST through port A only
     - Port B of the two-port buffers is never tested. That is the pixel-side
       read port of ``u_obuf0`` and ``u_obuf1`` and the core-side read port of
       ``u_ibuf``.
     - serious
     - A second MBIST pass runs March C- through port B of ``u_ibuf``,
       ``u_obuf0`` and ``u_obuf1`` at the core clock.
     - The ``+test=mbist`` runs (first passed at e7d0db2), with done and fail
       checked at the pads: a session without a fault, and faults in port B
       read data of ``u_obuf0``, port A write data of ``u_ibuf``, a cell of
       ``u_ibuf`` through port B and cells of ``u_eline0``, ``u_eline1`` and
       ``u_lat_g1``, each of which must raise fail at the pads on its
       expected cycle, and ``make mbist-sim`` on the routed netlist
   * - C2
     - "Frame start" had two meanings
     - If ``pixel_rx`` waits for a video start, the configuration sent in the
       first vertical blanking after reset is never received. If registers load
       at a blanking start, a value written in blanking is used a frame late.
     - serious
     - ``pixel_rx`` starts accepting at a blanking start, and registers take
       effect at a video start.
     - ``+test=packets`` and ``+test=reset_both``, checking that the first
       configuration after reset is used on the first frame (pass at
       741343e)
   * - C3
     - Scan capture through the reset synchronizers
     - With the test reset taken after ``reset_sync``, a pattern that leaves 0
       in a synchronizer clears its domain when ``scan_en`` falls for capture.
     - serious
     - In test mode each domain's reset comes straight from ``rst_n``, which is
       held high through shift and capture.
     - Scan shift simulation with one capture clock per clock domain, which
       checks that no register's reset fell while ``scan_en`` fell and rose
       (``make scan-sim``, passes at fbdf0ce)
