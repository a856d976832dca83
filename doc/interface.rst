Tailorbird-VAC interface
========================

Tailorbird-VAC receives half of a 1080p panel line as 24-bit pixels with
embedded sync on ``clk_pix``, processes it on ``clk_core`` and sends each of its
own 960 columns as six 8-bit codes on ``clk_pix``, with ``clk_out`` as the
strobe. Configuration arrives as packets in the active windows of vertical
blanking lines. This guide gives what you see at the chip's ports and
configuration registers, and the outcome wherever two requests meet on one
address or resource. The formats and the arithmetic are in the specification,
in the sections *Video input*, *Processing*, *Output* and *Configuration
packets*.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - Clocks
   * - ``func``
     - 0
     - 0
     - pulsed low to reset, then high
     - ``clk_core`` 106 MHz, ``clk_pix`` 74.25 MHz
   * - ``shift``
     - 1
     - 1
     - high
     - both 20 MHz
   * - Scan capture
     - 1
     - 0
     - high
     - both from their pads
   * - Memory BIST
     - 1
     - 0
     - released with both clocks stopped, then the clocks start
     - both running

Other combinations of ``test_mode`` and ``scan_en`` are not defined.

Signal ports
------------

Every signal port of ``tailorbird`` has its own pad. Inputs use
``sg13g2_IOPadIn``. The 49 data outputs use ``sg13g2_IOPadOut30mA``, and
``clk_out`` uses ``sg13g2_IOPadOut16mA``. Test mode means ``test_mode`` at 1,
which covers ``shift``, scan capture and memory BIST.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Side
     - Clock
     - Function in ``func``
     - Function in test mode
   * - ``pix_data[23:10]``
     - in
     - west
     - ``clk_pix``
     - pixel and packet words (red 23:16, green 15:8, blue 7:0)
     - captured as in ``func``
   * - ``pix_data[9:0]``
     - in
     - west
     - ``clk_pix``
     - pixel and packet words
     - scan in, one chain each
   * - ``clk_pix``
     - in
     - west, middle
     - itself
     - pixel clock, 74.25 MHz
     - shift clock of the two ``clk_pix`` chains, and the clock of the BIST
       result outputs
   * - ``clk_core``
     - in
     - north, middle
     - itself
     - core clock, 106 MHz
     - shift clock of the eight ``clk_core`` chains, and the MBIST clock
   * - ``rst_n``
     - in
     - north
     - asynchronous
     - active-low reset of both domains
     - reset of both domains, applied directly without synchronization
   * - ``test_mode``
     - in
     - north
     - static
     - held at 0
     - held at 1
   * - ``scan_en``
     - in
     - north
     - static in ``func``, the shift clocks in test mode
     - held at 0
     - 1 to shift, 0 to capture or to run memory BIST
   * - ``out_de``
     - out
     - east
     - ``clk_out``
     - 1 for the 960 clocks of an output line
     - not defined
   * - ``out_r_hi[7:0]``
     - out
     - east
     - ``clk_out``
     - red high code
     - scan out of eight chains
   * - ``out_r_lo[7:2]``
     - out
     - east
     - ``clk_out``
     - red low code
     - not defined
   * - ``out_r_lo[1:0]``
     - out
     - east
     - ``clk_out``
     - red low code
     - scan out of two chains
   * - ``out_g_hi[7:2]``
     - out
     - east
     - ``clk_out``
     - green high code
     - not defined
   * - ``out_g_hi[1]``
     - out
     - east
     - ``clk_out``
     - green high code
     - MBIST fail
   * - ``out_g_hi[0]``
     - out
     - east
     - ``clk_out``
     - green high code
     - MBIST done
   * - ``out_g_lo[7:0]``
     - out
     - south
     - ``clk_out``
     - green low code
     - not defined
   * - ``out_b_hi[7:0]``
     - out
     - south
     - ``clk_out``
     - blue high code
     - not defined
   * - ``out_b_lo[7:0]``
     - out
     - south
     - ``clk_out``
     - blue low code
     - not defined
   * - ``clk_out``
     - out
     - south, next to the south-east corner
     - forwarded ``clk_pix``
     - strobe for the output bus
     - forwarded ``clk_pix``

On the east side the outputs run from the north in the order of the table, and
on the south side from the west, each bus from its most significant bit. The
exact pad order, with the supply pads, is in the specification's section
*Floorplan and clocking*.

Supply pads
-----------

.. list-table::
   :header-rows: 1

   * - Supply
     - Cell
     - Pads
     - West
     - North
     - East
     - South
   * - VDD, core 1.2 V
     - ``sg13g2_IOPadVdd``
     - 6
     - 1
     - 2
     - 1
     - 2
   * - VSS, core ground
     - ``sg13g2_IOPadVss``
     - 6
     - 1
     - 2
     - 1
     - 2
   * - IOVDD, pad ring 3.3 V
     - ``sg13g2_IOPadIOVdd``
     - 4
     - 1
     - 1
     - 1
     - 1
   * - IOVSS, pad ring ground
     - ``sg13g2_IOPadIOVss``
     - 4
     - 1
     - 1
     - 1
     - 1

With the 79 signal pads these make 99.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Requirement
   * - ``pix_data``
     - ``func``
     - changes no earlier than 1.0 ns and is stable no later than 6.1 ns after
       a rising ``clk_pix`` edge at the pads, and is captured on the next
       rising edge
   * - ``out_*``
     - ``func``
     - launched on a rising ``clk_pix`` edge and sampled by the receiver on the
       next rising ``clk_out`` edge, with 8.75 ns of output delay and 1.0 ns of
       receiver hold against ``clk_out`` at the pads, into 10 pF
   * - every port
     - ``shift``
     - input delay 10% to 40% and output delay 0% to 40% of the 50 ns period
   * - every input
     - all
     - driven as if by ``sg13g2_buf_4``

The output window and the structure that meets it are derived in the
specification's section *Floorplan and clocking*.

Video input
-----------

A line is a timing reference code (``0xFFFFFF``, ``0x000000``, ``0x000000`` and
a status word) and, after its SAV, an active window of exactly 992 words. A line
lasts at least 1100 pixel clocks. Video components must lie in 1..254. A frame
is a run of video lines (V = 0) followed by a run of blanking lines (V = 1).

After reset, ``pixel_rx`` accepts no line until the core reports ready and a
*blanking start* (the SAV of the first blanking line after a video line) is
seen. From then on every line is written to the input buffer and reported to
the core. Blanking lines go to the packet parser. Video lines are processed.

Video output
------------

Each processed video line gives 960 words on consecutive ``clk_pix`` cycles
with ``out_de`` at 1. With ``SIDE`` at 0 they are input columns 0..959, and
with ``SIDE`` at 1 input columns 32..991. Outside these 960 cycles ``out_de``
and every code are 0. Blanking lines give no output. The processing latency,
counted in ``clk_core`` cycles from the ``clk_pix`` edge that samples a line's
last window word at the input register to the ``clk_pix`` edge that launches
the line's first output word, is between 989 and 1025 core cycles (692 to 718
pixel clocks). It is 32 core cycles longer with ``SIDE`` at 1 than with
``SIDE`` at 0.

The first output line after reset is the first video line of the first frame
that begins after the blanking start at which ``pixel_rx`` accepts lines. On
the first video line of every frame the error carried from the line above is 0.

Configuration
-------------

A packet is a header word, ``N`` data words and a CRC word, where
``N = ceil(32 * CANDIDATES / 21)`` (7 at four candidates). The parser reads the
992 words of each blanking line's window. A packet is written when its CRC word
arrives, provided that all of its words had valid bytes, the CRC matches, the
kind is 1 (lattice entry) or 2 (register) and the colour is not 3. Otherwise it
is dropped and nothing changes. There is no way to read configuration back.

Registers
~~~~~~~~~

Each register has a shadow copy, written by a register packet, and an active
copy, used by the core. The active copy is loaded from the shadow copy at each
*video start* (the SAV of the first video line after a blanking line). When a
SAV restart cuts that line, the copy is loaded for the next video line whose
window completes, which is then the frame's first video line.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Takes effect
   * - 0x00
     - ``SIDE``
     - 0: 0 sends input columns 0..959, 1 sends 32..991
     - 0
     - at the next video start
   * - 0x01
     - ``THRESHOLD``
     - 7:0: edge threshold of the context class
     - 0x10
     - at the next video start
   * - 0x02
     - ``WEIGHTS``
     - 3:0 ``W_RIGHT``, 7:4 ``W_DOWN``, 11:8 ``W_OFFAXIS``
     - 0x457 (``W_RIGHT`` 7, ``W_DOWN`` 5, ``W_OFFAXIS`` 4)
     - at the next video start
   * - other
     - none
     -
     -
     - the packet is accepted and has no effect

Unused bits of a register are ignored. A reset of the core domain returns both
copies to their reset values at once.

Lattice entries
~~~~~~~~~~~~~~~

A lattice packet writes one entry of one colour, addressed by its class (header
bit 16) and level (header bits 15:8). The entry holds ``CANDIDATES`` candidates
of 32 bits: high code (31:24), low code (23:16), front offset (15:8, signed)
and off-axis error (7:0). An entry takes effect as soon as it is written.
Entries have no reset value. Reset keeps them (*Reset* names the one
exception), and their contents after power-up are unknown until you load them.
A full load is 1536 entries, 14 blanking lines at four candidates.

Reset
-----

``rst_n`` must be low for at least 30 ns. It clears the registers of both
domains asynchronously, apart from those that drive the lattice macros. The
lattice write strobe and the lattice port enables clear on the first rising
``clk_core`` edge of the domain reset, and the packet header and data, the
lattice address and the lattice write data are not reset, so a lattice pin
changes only on a ``clk_core`` edge. In ``func`` each domain leaves reset on
the second rising edge of its own clock after ``rst_n`` rises, waits four
cycles while its synchronizers fill, loads its line count from the synchronized
sender count and starts work. A domain whose clock is stopped stays in reset
until its clock runs.

.. list-table::
   :header-rows: 1

   * - Domain
     - Cleared
     - Kept
   * - ``clk_pix``
     - input registers, timing-code state, line acceptance, line-complete count,
       output registers (every ``out_*`` at 0), ``pixel_tx`` state
     - nothing
   * - ``clk_core``
     - read state, parser state, lattice write strobe, shadow and active
       registers, pipeline, loop error, error-line parity, line-ready count,
       ready, MBIST state and fail flags
     - lattice contents, except an entry that a packet was writing when
       ``rst_n`` fell

A line that is being received, processed or sent when ``rst_n`` falls is lost.
The buffers and error lines are not kept, and nothing written to them before a
reset is read after it.

To start the chip in ``func``:

1. Hold ``rst_n`` low for at least 30 ns with ``test_mode`` and ``scan_en``
   at 0.
2. Release ``rst_n`` with both clocks running. The core reports ready about
   six core cycles later.
3. Send a video line whose SAV arrives after both domains have started work,
   about six cycles of each clock after ``rst_n`` rises, and then a vertical
   blanking with the configuration packets. Lines are accepted from that
   blanking start.
4. The registers written there take effect at the next video start, and that
   frame's first video line is the first output line.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A lattice write while the pipeline reads the lattices
     - Cannot happen. Lattice writes come only from blanking lines, and a line
       starts no sooner than 32 core cycles after the last read of the previous
       line, when the pipeline has drained.
   * - A packet whose CRC word is the last word of the window
     - The packet is complete and is written.
   * - A packet still open at the end of the window
     - The packet is dropped. Packets never continue into the next line.
   * - A word with an invalid byte inside a packet
     - The packet is dropped at its CRC word.
   * - A header with kind 3 or colour 3
     - The packet is dropped at its CRC word.
   * - A packet that starts in the word after the previous CRC word
     - Both packets are accepted. The staged packet is written while the next
       one streams in, in arrival order.
   * - Two packets to the same lattice entry in one blanking
     - Both are written in arrival order, so the later one wins.
   * - Two packets to the same register before a video start
     - The shadow copy holds the later value, and the active copy loads it at
       the video start.
   * - A register packet while a frame is in progress
     - Packets come only in blanking lines. The value takes effect at the next
       video start, so every video line of a frame uses one set of register
       values.
   * - A lattice packet between two frames
     - The entry is used from the first video line of the next frame.
   * - A line completes while another line is being read
     - The new line waits and starts when the current one ends, no sooner than
       32 core cycles after its last read. At the specified line period this
       cannot happen, since a line is read in 992 of 1571 core cycles.
   * - Input buffer write and core read of one address
     - Cannot meet at the specified line timing. The smallest margin is 1406 ns,
       at word 0.
   * - Output buffer write and ``pixel_tx`` read of one address
     - Cannot meet at the specified line timing. The smallest margin is 1835 ns,
       at word 959.
   * - Lines arriving faster than the specified line period
     - The buffer margins shrink by the shortfall. Once a margin is used up, the
       affected words of one line are replaced by words of the next. No state is
       corrupted, and the chip recovers at the next line without a reset.
   * - Error-line read and write in one video line
     - They use different macros, which swap after every video line. On the
       first video line of a frame the value read is not used.
   * - ``rst_n`` falls in any cycle of a line-complete or line-ready crossing
     - Both domains are cleared asynchronously, synchronizers and counts
       included. On leaving reset each receiving side loads its count from the
       synchronized sender count, so it acts only on lines completed afterwards.
       The line in flight is lost.
   * - One clock stopped while ``rst_n`` is released
     - That domain stays in reset while the other runs. ``pixel_rx`` accepts no
       line until the core is ready and a blanking start follows, and the
       outputs stay at 0 while the ``clk_pix`` domain is in reset.
   * - A reset during a blanking line
     - The line's packets can be lost. Registers return to their reset values
       and lattice entries are kept. An entry that a packet was writing when
       ``rst_n`` fell may keep its old value, so send that line's packets
       again.
   * - ``rst_n`` low during memory BIST
     - The BIST state and fail flags are cleared. BIST starts again on the first
       core cycle after ``rst_n`` is released in memory BIST mode.

Test
----

Every register is a muxed-D scan flop, in eight chains on ``clk_core`` and two
on ``clk_pix``. In test mode each domain's reset comes straight from ``rst_n``,
and while ``scan_en`` is 1 it is held inactive. You must hold ``rst_n`` high
through shift and capture.

Memory BIST starts on the first core cycle after ``rst_n`` is released with
``test_mode`` at 1 and ``scan_en`` at 0. Release ``rst_n`` with both clocks
stopped, then start them, and keep both running. The controller runs March C-
with a solid and then a checkerboard background, first through port A of every
macro and then through port B of ``u_ibuf``, ``u_obuf0`` and ``u_obuf1``, all at
the core clock. The run takes 40,960 core cycles plus a few, about 387 us at
106 MHz. ``out_g_hi[0]`` goes to 1 when both passes have ended, and
``out_g_hi[1]`` is 1 if any read mismatched. Both are synchronized to
``clk_pix`` and are static when you read them.
