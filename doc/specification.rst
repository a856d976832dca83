Tailorbird-VAC specification
============================

Tailorbird-VAC is a dual-gamma viewing-angle compensation chip for 1080p VA
television panels, built in IHP SG13G2. Two chips serve one panel. Each chip
receives its half of a panel line, 960 columns plus 32 columns of overlap, as one
24-bit RGB pixel per pixel clock with embedded sync. It buffers the line,
processes it in one burst at one pixel per core clock, and drives every subpixel
of its own 960 columns as a pair of codes, a high code and a low code. The pair
is chosen so that front luminance tracks the target gamma while the off-axis
response stays close to it.

The chip is one flat level, ``tailorbird``, with 99 pads and eleven SRAM
macros. Its core module is ``tailorbird_core``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Use
   * - ``clk_core``
     - north pad
     - 106 MHz (9.43 ns)
     - line processing, configuration, memory BIST
   * - ``clk_pix``
     - west pad
     - 74.25 MHz (13.468 ns)
     - pixel input and output, asynchronous to ``clk_core``
   * - ``clk_out``
     - east-south corner pad
     - forwarded ``clk_pix``
     - strobe for the output bus at the receiver

The chip has two modes. In the functional mode ``func`` you hold ``test_mode``
and ``scan_en`` at 0. In the scan shift mode ``shift`` both are 1 and both
clocks run at 20 MHz from their pads. Memory BIST runs with ``test_mode`` at 1
and ``scan_en`` at 0.

Video input
-----------

Line format
~~~~~~~~~~~

``pix_data[23:16]`` carries red, ``pix_data[15:8]`` green and
``pix_data[7:0]`` blue. Video components are limited to 1..254. The values 0
and 255 are reserved for timing reference codes.

A timing reference code is four words: ``0xFFFFFF``, ``0x000000``,
``0x000000`` and a status word. The status word repeats one status byte in all
three components.

.. list-table:: Status byte
   :header-rows: 1

   * - Bit
     - 7
     - 6
     - 5
     - 4
     - 3
     - 2
     - 1
     - 0
   * - Value
     - 1
     - F
     - V
     - H
     - V xor H
     - F xor H
     - F xor V
     - F xor V xor H

H is 1 for the end of active video (EAV) and 0 for the start of active video
(SAV). V is 1 on vertical blanking lines. F is not used by the chip but enters
the protection bits. A status word whose three bytes differ, whose bit 7 is 0
or whose protection bits do not match is not a timing code, and the four words
are ignored.

Every line, blanking lines included, carries exactly 992 words after its SAV.
This is the line's active window. Words after the window and before the next
SAV are ignored. A line lasts at least 1100 pixel clocks, so at least 108
clocks lie between the last word of one window and the first word of the next.
The usual line is EAV, 100 blanking words, SAV and the 992-word window.

.. list-table:: Line timing
   :header-rows: 1

   * - Item
     - Value
   * - Active window
     - 992 words
   * - Line period
     - 1100 pixel clocks or more (14.81 us at 74.25 MHz)
   * - Horizontal blanking
     - 108 pixel clocks or more, timing codes included

A frame is a run of video lines (V = 0) followed by a run of vertical blanking
lines (V = 1). The chip does not count lines in a frame, so a frame can have
any number of lines. A 1080p frame has 1080 video lines and 45 blanking lines.

Frame start and line acceptance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two events are defined on the line sequence.

* The *blanking start* is the SAV of the first blanking line that follows a
  video line.
* The *video start* is the SAV of the first video line that follows a blanking
  line. The line it opens is the *first video line* of its frame.

After reset, ``pixel_rx`` writes nothing until the core reports ready and a
blanking start is seen. It treats the line before its first SAV after reset as
a blanking line, so it must see a video line before a blanking start can follow. From that line on, every line is written to the input
buffer and reported to the core. The configuration sent in the vertical
blanking that follows a reset is therefore always received, and the first frame
that is processed after reset begins at the following video start.

Configuration registers take effect at a video start. A register written by a
packet in vertical blanking is used from the first video line of the next
frame. Lattice entries take effect as soon as they are written, and they are
written only during blanking lines.

Processing
----------

The core processes each video line as 992 columns, numbered 0..991 in the
order of the active window. All columns are processed the same way, including
the 32 overlap columns. Each colour is processed separately, with a class that
is shared by the three colours. All arithmetic below is exact. Every value has
the stated width, ``sat10(v)`` clamps ``v`` to [-512, 511], and ``>>`` is an
arithmetic shift right, which rounds towards minus infinity.

Context class
~~~~~~~~~~~~~

Let ``c(x)`` be a component of column ``x`` and ``clamp(x)`` the column index
limited to 0..991, so that the line's end pixels are repeated beyond its ends.
The activity of column ``x`` is the largest of ``|c(x) - c(clamp(x + k))|`` over
the three components and ``k`` in {-2, -1, 1, 2}. The class of column ``x`` is
1 (edge) if its activity is greater than ``THRESHOLD``, and 0 (flat) otherwise.

Lattice entry
~~~~~~~~~~~~~

Each colour has a lattice of 512 entries, addressed by ``{class, level}``, where
``level`` is that colour's component (8 bits). An entry holds ``CANDIDATES``
candidate pairs of 32 bits each, with candidate ``i`` in bits
``[32 i + 31 : 32 i]`` of the entry. ``CANDIDATES`` is a parameter of
``tailorbird_pkg`` from 3 to 6.

.. list-table:: Candidate fields
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 31:24
     - high code
     - unsigned
   * - 23:16
     - low code
     - unsigned
   * - 15:8
     - front offset ``off``
     - signed, two's complement
   * - 7:0
     - off-axis error ``ax``
     - unsigned

The front offset is the target front luminance of the level less the front
luminance of the pair, in code units. The off-axis error is the pair's distance
from the target response at the off-axis angle.

The entry is stored across the colour's lattice macros of 64 bits each: entry
bits ``[63:0]`` in lattice 0, ``[127:64]`` in lattice 1 and, with 5 or 6
candidates, ``[191:128]`` in lattice 2. Bits above ``32 * CANDIDATES`` are
written as 0 and never read.

Scorer
~~~~~~

For every candidate ``i`` of the entry and the error ``e_up`` (signed 10 bits)
carried down from the line above in the same column:

* ``A_i = sat10(off_i + e_up)``
* ``B_i = (ax_i * W_OFFAXIS) >> 2``, unsigned, 0..956

``e_up`` is 0 for every column of the first video line of a frame.

Diffusion loop
~~~~~~~~~~~~~~

The loop carries an error ``e`` (signed 10 bits) from each column to the next.
``e`` is 0 at column 0 of every line. For each column:

* ``r_i = A_i + e`` (signed 11 bits, not clamped)
* ``cost_i = |r_i| + B_i`` (unsigned 12 bits)
* The chosen candidate ``s`` has the smallest cost. Of equal costs, the lowest
  index is chosen.
* ``r = r_s``
* The error carried right is ``e_next = sat10((r * W_RIGHT + 8) >> 4)``.
* The error carried down is ``e_down = sat10((r * W_DOWN + 8) >> 4)``. It becomes
  ``e_up`` of the same column on the next video line of the frame.
* The column's output is the chosen candidate's high and low codes.

The choice for the next column needs this column's ``e_next``, so the loop
closes in one core cycle.

Error lines
~~~~~~~~~~~

Two error lines of 1024 words hold the down errors. On each video line one is
read (the line above) and the other written (the line below), and they swap
after every video line. The word for column ``x`` is at address ``x``.

.. list-table:: Error word
   :header-rows: 1

   * - Bits
     - Content
   * - 9:0
     - red ``e_down``
   * - 19:10
     - green ``e_down``
   * - 29:20
     - blue ``e_down``
   * - 31:30
     - 0

Nothing read from an error line reaches the output on the first video line of a
frame, so power-up contents and errors of an earlier frame have no effect.

Output
------

The chip sends only its own 960 columns. With ``SIDE`` at 0 (left chip) these
are input columns 0..959, and with ``SIDE`` at 1 (right chip) input columns
32..991. They are written to output buffer addresses 0..959 in column order.

.. list-table:: Output word
   :header-rows: 1

   * - Buffer
     - Bits
     - Content
   * - ``u_obuf0``
     - 31:24, 23:16, 15:8, 7:0
     - red high, red low, green high, green low
   * - ``u_obuf1``
     - 15:8, 7:0
     - blue high, blue low (bits 31:16 are 0)

Once a processed line is complete in the output buffers, ``pixel_tx`` sends its
960 words on consecutive ``clk_pix`` cycles with ``out_de`` at 1. Outside these
960 cycles ``out_de`` and every ``out_*`` code are 0. ``clk_out`` is
``clk_pix`` forwarded, and the receiver samples the output bus on the rising
edge of ``clk_out`` that follows the launching edge. Blanking lines produce no
output.

Configuration packets
---------------------

The host sends configuration in the active windows of blanking lines. A packet
carries one lattice entry or one register value. Its words keep the 1..254 rule,
so no packet can look like a timing code.

Word coding
~~~~~~~~~~~

Each byte of a packet word carries 7 payload bits ``p[6:0]`` as
``{~p[6], p[6], p[5:0]}``, which lies in 64..191. A byte is valid if its bits 7
and 6 differ. The word's 21 payload bits are ``{red[6:0], green[6:0],
blue[6:0]}``, with red in bits 20:14. A word whose three bytes are valid and
whose payload is 0 (``0x808080``) is an idle word.

Packet format
~~~~~~~~~~~~~

A packet is a header word, ``N`` data words and a CRC word, with
``N = ceil(32 * CANDIDATES / 21)``.

.. list-table:: Packet length
   :header-rows: 1

   * - ``CANDIDATES``
     - 3
     - 4
     - 5
     - 6
   * - Data words ``N``
     - 5
     - 7
     - 8
     - 10
   * - Packet words
     - 7
     - 9
     - 10
     - 12

.. list-table:: Header payload
   :header-rows: 1

   * - Bits
     - Field
   * - 20:19
     - kind: 0 idle, 1 lattice entry, 2 register, 3 reserved
   * - 18:17
     - colour for a lattice entry: 0 red, 1 green, 2 blue (3 is invalid)
   * - 16
     - class for a lattice entry
   * - 15:8
     - level for a lattice entry
   * - 7:0
     - register address for a register packet

Data word ``j`` (from 0) carries entry bits ``[21 j + 20 : 21 j]``. Entry bits
beyond ``32 * CANDIDATES`` must be 0 and are ignored. A register packet carries
its value in entry bits 20:0. The CRC word carries the CRC in payload bits 15:0.
Its bits 20:16 are sent as 0 and ignored.

The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection
and no final inversion, over the 21 payload bits of the header and of every data
word, most significant bit first.

Parsing and staging
~~~~~~~~~~~~~~~~~~~

The parser reads the 992 words of each blanking line in order. Outside a packet
it skips idle words and words with an invalid byte. A word with valid bytes and
a non-zero kind opens a packet. The header and data words are held in a staging
register of one packet. When the CRC word arrives, the packet is written if all
of its words were valid, the CRC matches, the kind is 1 or 2 and, for a lattice entry,
the colour is not 3. Otherwise the packet is dropped and nothing changes. The next packet can
start in the word after the CRC word, while the staged one is written.

A packet must end in the line in which it starts. A packet whose CRC word is the
last word of the window is complete. A packet that is still open at the end of
the window is dropped. Packets never span lines, so a line lost to a reset can
only lose the packets that it carries.

A full lattice load is 1536 entries. At four candidates one blanking line holds
110 packets, so the load needs 14 blanking lines of the 45 in a 1080p frame.

Registers
~~~~~~~~~

Each register has a shadow copy written by packets and an active copy used by
the core. The active copy is loaded from the shadow copy at each video start.
Writes to other addresses are accepted and have no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``SIDE``
     - 0
     - 0
     - 0 sends input columns 0..959, 1 sends 32..991
   * - 0x01
     - ``THRESHOLD``
     - 7:0
     - 0x10
     - edge threshold of the context class
   * - 0x02
     - ``WEIGHTS``
     - 3:0 ``W_RIGHT``, 7:4 ``W_DOWN``, 11:8 ``W_OFFAXIS``
     - 0x457
     - diffusion and off-axis weights, in sixteenths (off-axis in quarters)

Unused register bits are ignored.

Line scheduling, memories and crossings
---------------------------------------

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port A
     - Port B
   * - ``u_ibuf``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - write, ``clk_pix`` (``pixel_rx``)
     - read, ``clk_core`` (``input_stage``)
   * - ``u_obuf0``, ``u_obuf1``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - write, ``clk_core`` (``output_packer``)
     - read, ``clk_pix`` (``pixel_tx``)
   * - ``u_eline0``, ``u_eline1``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - read or write, ``clk_core`` (``error_line``)
     -
   * - ``u_lat_{r,g,b}{0,1}``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - read or write, ``clk_core`` (``lattice_read``)
     -

With five or six candidates ``u_lat_{r,g,b}2`` join them. Every macro has its
delay inputs ``A_DLY`` and ``B_DLY`` tied to 1 and its bit masks at all ones.
The output of every macro port that the core reads goes straight into a
register with no logic between, because clock-to-output at the slow corner is
6.42 ns (512x64), 7.25 ns (1P 1024x32) and 7.41 ns (2P 1024x32) of the 9.43 ns
period.

Input buffer word
~~~~~~~~~~~~~~~~~

``pixel_rx`` writes word ``k`` of an accepted line's window to ``u_ibuf``
address ``k`` with the line's flags beside the pixel.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 23:0
     - the received word
   * - 24
     - V of the line (1 on a blanking line)
   * - 25
     - 1 on the first video line of a frame
   * - 31:26
     - 0

The flags are written with every word and read after the line-complete count
has crossed, so they travel as qualified data and need no crossing of their own.

Pixel-side latencies
~~~~~~~~~~~~~~~~~~~~

These latencies are fixed, because the testbench derives buffer margins from
them at the pads.

* A window word sampled at the input register on ``clk_pix`` edge ``e`` is
  written into ``u_ibuf`` on edge ``e + 3``.
* The line-complete count increments on edge ``e + 4`` of the line's last
  window word.
* A word that ``pixel_tx`` reads from the output buffers on edge ``r`` is at
  the output registers after edge ``r + 2``.

Line flow
~~~~~~~~~

1. ``pixel_rx`` writes the window of each accepted line to ``u_ibuf`` at
   addresses 0..991 and then increments its line-complete count.
2. ``input_stage`` sees the count change through its synchronizer. When it is
   idle, it reads the 992 words at one a core cycle. A video line goes to the
   pipeline. A blanking line goes to the packet parser.
3. The pipeline processes the video line and ``output_packer`` writes the
   chip's 960 columns to ``u_obuf0`` and ``u_obuf1`` at addresses 0..959.
   After the last of them it increments its line-ready count.
4. ``pixel_tx`` sees the count change through its synchronizer, reads the 960
   words at one a pixel clock and sends them.

``input_stage`` starts a line no sooner than 32 core cycles after the last read
of the previous line, so the pipeline is empty and lattice writes from a
blanking line never meet lattice reads. If a line completes while another is
being read, it waits and starts when that one ends. At the specified line period
this never happens, since a line is read in 992 of the 1571 core cycles of a
line period.

Buffer margins
~~~~~~~~~~~~~~

Each buffer holds one line from address 0 and is overwritten behind its reader.
Let ``Tp`` be 13.468 ns and ``Tc`` 9.43 ns.

*Input buffer.* Word ``k`` of line ``n + 1`` is written 1100 - 991 + ``k`` =
109 + ``k`` pixel clocks after the last word of line ``n``. The core reads
word ``k`` of line ``n`` at ``L + k Tc`` after that last word, where ``L`` is
the line-complete latency: one pixel clock for the count, three core cycles to
synchronize and two to start, at most 61.6 ns with the write itself. The
margin is ``109 Tp - L + k (Tp - Tc)``. It is smallest at the first word, where
it is at least 1406 ns (104 pixel clocks), and grows by 4.04 ns a word.

*Output buffers.* The core starts lines one line period apart (``D`` = 1100
``Tp`` = 14815 ns), and writes word ``j`` of a line ``j Tc`` after word 0. The
line-ready count follows word 959, and ``pixel_tx`` reads word ``j`` of line
``n`` ``Lr + j Tp`` after it, where ``Lr`` (at most four pixel clocks and one
core cycle, 63.3 ns) covers the count, the synchronizer and the start. The next
line's word ``j`` is written at ``D + j Tc`` after line ``n``'s word 0. The
margin is ``D - 959 Tc - Lr - j (Tp - Tc)``. The writer gains 4.04 ns a word,
so the margin is smallest at the last word, ``j`` = 959, where it is 1899 ns
less ``Lr``, at least 1835 ns (136 pixel clocks). This is the 108 clocks of
horizontal blanking and the 32 columns that are processed but not sent, less
the line-ready latency.

If lines arrive faster than the specified line period, the margins shrink by the
shortfall. Once a margin is used up, the affected words of one line are replaced
by words of the next line. No state is corrupted, and the chip recovers at the
next line without a reset.

Crossings
~~~~~~~~~

Every crossing sits behind a wrapper (``synchronizer``, ``reset_sync``).

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
   * - Line complete
     - ``pixel_rx``
     - ``input_stage``
     - 3-bit Gray count, two-flop synchronizer; buffer words as qualified data
   * - Line ready
     - ``output_packer``
     - ``pixel_tx``
     - 3-bit Gray count, two-flop synchronizer; buffer words as qualified data
   * - Core ready
     - core
     - ``pixel_rx``
     - two-flop synchronizer
   * - MBIST done and fail
     - ``mbist_controller``
     - ``pixel_tx`` test outputs
     - two-flop synchronizer, static when read
   * - Reset
     - ``rst_n`` pad
     - each domain
     - ``reset_sync``: asserted asynchronously, released synchronously

Each receiving side loads its count from the synchronized sender count when it
leaves reset, so it acts only on lines that complete afterwards.

Reset
-----

``rst_n`` is active low. It clears every register of both domains
asynchronously. Each domain leaves reset on the second rising edge of its own
clock after ``rst_n`` rises. A domain whose clock is stopped stays in reset until
its clock runs, so either domain can leave reset while the other is still in
it.

After a domain leaves reset it waits four cycles of its own clock, while its
synchronizers fill with the other domain's state. It then loads its line count
from the synchronized sender count and starts work. For the core this is the
moment at which it reports ready.

.. list-table:: What each domain's reset does
   :header-rows: 1

   * - Domain
     - Cleared
     - Kept
   * - ``clk_pix``
     - input registers, timing-code state, line acceptance (``pixel_rx`` waits
       for ready and a blanking start), line-complete count, output registers
       (all ``out_*`` at 0), ``pixel_tx`` state
     - buffer contents
   * - ``clk_core``
     - read state, parser and staging register, shadow and active registers
       (to their reset values), pipeline, loop error, error-line parity,
       line-ready count, ready, MBIST state
     - lattice and error-line contents

A line that is being received, processed or sent when ``rst_n`` falls is lost.
The first output line after reset is the first video line of the first frame
that begins after the blanking start at which ``pixel_rx`` accepts lines.

``rst_n`` must be low for at least 30 ns, which is two pixel clocks and three
core clocks. Every register is cleared asynchronously, so a shorter pulse would
still clear the chip, but 30 ns covers the reset pulse width of every cell and
pad with margin. Each domain needs its clock for two cycles to leave reset and
four more to become ready.

Test
----

Scan
~~~~

Every register is a muxed-D scan flop. There are 8 chains on ``clk_core`` and 2
on ``clk_pix``, balanced, with no chain crossing domains or ending on the first
stage of a synchronizer. In test mode ``pix_data[9:0]`` carry scan in and
``out_r_hi[7:0]`` and ``out_r_lo[1:0]`` carry scan out. Clock gates take
``scan_en`` on their test pin.

While ``test_mode`` is 1 each domain's reset is taken straight from ``rst_n``,
bypassing ``reset_sync``, and while ``scan_en`` is 1 each domain's reset is
held inactive. You must hold ``rst_n`` high through shift and capture, so that a
pattern loaded into a reset synchronizer cannot clear its domain when
``scan_en`` falls for capture.

Memory BIST
~~~~~~~~~~~

Memory BIST starts on the first core cycle after reset is released with
``test_mode`` at 1 and ``scan_en`` at 0. For MBIST you release ``rst_n`` with
both clocks stopped and then start them. Both clocks must run during MBIST,
since the result is sent on pixel-clock output registers.

``mbist_controller`` runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; down r0) over addresses 0..1023, with a solid background and then a
checkerboard (bit ``b`` of address ``a`` is ``b[0] xor a[0]``), through the BIST
ports of every macro at the core clock. A 512-word macro takes part for
addresses below 512 only. The first pass covers every macro through port A, and
the second pass the three two-port buffers through port B, so both ports of
``u_ibuf``, ``u_obuf0`` and ``u_obuf1`` are tested. Each macro's BIST clock is
``clk_core``.

One ``mbist_collar`` per macro makes the expected data and compares each read
one cycle after the read data is registered, in the same register that the
function uses where that register is on ``clk_core``. A mismatch sets the
collar's fail flag, which only reset clears. When both passes have ended,
``done`` is 1. In test mode ``out_g_hi[0]`` shows ``done`` and ``out_g_hi[1]``
shows ``fail`` (the OR of every collar), synchronized to ``clk_pix``.

The run takes 2 x 2 x 10 x 1024 = 40,960 core cycles plus a few for the
pipeline, about 387 us at 106 MHz.

The MBIST clock gate is enabled by the controller's own run register, not by
``test_mode``, so its registers are timed in ``func``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``pixel_rx``
     - ``clk_pix``
     - input registers at the west pads, timing-code decode, line acceptance,
       writes each window to ``u_ibuf``, line-complete count
   * - ``input_stage``
     - ``clk_core``
     - line start, ``u_ibuf`` reads, pixel stream, packet parser, CRC,
       staging register, configuration registers, core ready
   * - ``context_unit``
     - ``clk_core``
     - context class from the five-column window
   * - ``lattice_read`` (x3)
     - ``clk_core``
     - lattice address, read and capture at the macro pins, lattice writes
   * - ``scorer`` (x3)
     - ``clk_core``
     - ``A_i`` and ``B_i`` of every candidate
   * - ``diffusion_loop`` (x3)
     - ``clk_core``
     - the one-cycle loop, choice, right and down errors
   * - ``error_line``
     - ``clk_core``
     - the two error lines, their swap and the zero first line
   * - ``output_packer``
     - ``clk_core``
     - column window by ``SIDE``, writes to the output buffers, line-ready count
   * - ``pixel_tx``
     - ``clk_pix``
     - output buffer reads, output registers, ``out_de``, test outputs
   * - ``mbist_controller``
     - ``clk_core``
     - March C- sequence over both passes, done and fail
   * - ``mbist_collar`` (one per macro)
     - ``clk_core``
     - BIST pins of its macro, expected data, compare, fail flag

The core pipeline runs from the ``u_ibuf`` read to the output buffer write in
about 15 stages: buffer read and capture, unpack, three context stages, lattice
address, lattice read and capture, two scorer stages, the loop, pack and write.

Unit boundaries
~~~~~~~~~~~~~~~

The wrappers and the units on the clock boundaries have these ports. Every
SRAM wrapper and every collar is instantiated in ``tailorbird_core``. Units get
the raw read data of their macros and register it at the pins. Capture
registers of macro ports that the core reads on ``clk_core`` load on every
cycle, because the collars compare them during MBIST.

.. list-table:: ``sram_1p_1024x32`` and ``sram_1p_512x64`` (parameters fix the macro)
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``bist_clk``
     - in
     - functional and BIST clock
   * - ``enable``, ``write``, ``read``, ``address``, ``write_data``
     - in
     - functional access (``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR``, ``A_DIN``)
   * - ``read_data``
     - out
     - ``A_DOUT``, unregistered
   * - ``bist_enable``, ``bist_men``, ``bist_wen``, ``bist_ren``,
       ``bist_address``, ``bist_write_data``
     - in
     - the macro's BIST pins

``sram_2p_1024x32`` has the same ports with the prefixes ``a_`` and ``b_``
(``a_clk``, ``a_enable``, ..., ``a_read_data``, ``a_bist_enable``, ...) and one
``bist_clk`` for both ports.

.. list-table:: Crossing and reset wrappers
   :header-rows: 1

   * - Module
     - Ports
     - Function
   * - ``synchronizer #(WIDTH)``
     - ``clk``, ``rst_n``, ``d``, ``q``
     - two flops per bit, cleared by the receiving domain's reset
   * - ``reset_sync``
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``rst_n_out``
     - two flops; ``rst_n_out`` is 1 while ``scan_en`` is 1, is ``rst_n`` while
       ``test_mode`` is 1, and is the synchronized reset otherwise
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ``sg13g2_slgcp_1``

.. list-table:: ``pixel_rx``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - ``clk_pix`` and its domain reset
   * - ``pix_data[23:0]``
     - in
     - from the input pads
   * - ``core_ready``
     - in
     - from the core, synchronized inside
   * - ``ibuf_enable``, ``ibuf_write``, ``ibuf_address[9:0]``,
       ``ibuf_write_data[31:0]``
     - out
     - ``u_ibuf`` port A, from registers
   * - ``line_count_gray[2:0]``
     - out
     - line-complete count, from a register

.. list-table:: ``input_stage``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - ``clk_core`` and its domain reset
   * - ``line_count_gray[2:0]``
     - in
     - from ``pixel_rx``, synchronized inside
   * - ``ibuf_enable``, ``ibuf_read``, ``ibuf_address[9:0]``
     - out
     - ``u_ibuf`` port B, from registers
   * - ``ibuf_read_data[31:0]``
     - in
     - raw ``B_DOUT``
   * - ``ibuf_capture[31:0]``
     - out
     - the capture register at the pins, for the collar
   * - ``core_ready``
     - out
     - 1 once the core has left reset and loaded its count
   * - ``pixel_valid``, ``pixel_column[9:0]``, ``pixel_first_line``,
       ``pixel_rgb[23:0]``
     - out
     - one video column a cycle, 992 consecutive cycles a line, column 0 first
   * - ``lattice_write``, ``lattice_colour[1:0]``, ``lattice_address[8:0]``,
       ``lattice_entry[64 * LATTICES - 1:0]``
     - out
     - one-cycle write of a checked entry
   * - ``side``, ``threshold[7:0]``, ``weight_right[3:0]``,
       ``weight_down[3:0]``, ``weight_offaxis[3:0]``
     - out
     - active registers

.. list-table:: ``pixel_tx``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``, ``test_mode``
     - in
     - ``clk_pix``, its domain reset, test mode
   * - ``line_ready_gray[2:0]``
     - in
     - from ``output_packer``, synchronized inside
   * - ``obuf_enable``, ``obuf_read``, ``obuf_address[9:0]``
     - out
     - port B of both output buffers, from registers
   * - ``obuf0_read_data[31:0]``, ``obuf1_read_data[31:0]``
     - in
     - raw ``B_DOUT``
   * - ``mbist_done``, ``mbist_fail``
     - in
     - from the controller, synchronized inside
   * - ``out_de`` and the six ``out_*[7:0]`` codes
     - out
     - output registers

``LATTICES`` is 2 for 3 or 4 candidates and 3 for 5 or 6.

Verification
------------

A Python reference model in ``model/`` follows this specification bit for bit.
Its generator writes the stimulus and expected output of every testbench run
into ``tests/cases/``. The testbench ``tb/tailorbird_tb.sv`` drives the pads of
``tailorbird``, compares every output word and counts cycles of both clocks.

Case files
~~~~~~~~~~

Each run has a folder ``tests/cases/NAME/`` with three files in ``$readmemh``
format.

.. list-table::
   :header-rows: 1

   * - File
     - Word
     - Content
   * - ``stimulus.hex``
     - 32 bits, one per pixel clock period
     - bits 23:0 drive ``pix_data``. Bit 24 holds ``rst_n`` low for the whole
       period. Bit 25 stops ``clk_core`` for the period. Bit 26 stops
       ``clk_pix`` for the period. Bit 27 gives a reset pulse of the minimum
       length (30 ns) that starts at an offset within the period given by bits
       31:28 in sixteenths of the period.
   * - ``lines.hex``
     - 16 bits, one per video line of the stimulus
     - bits 1:0 are 1 if the line must be sent, 0 if it must not, and 2 if a
       nearby reset makes either outcome right. Bit 2 gives the line's ``SIDE``.
   * - ``expected.hex``
     - 48 bits, 960 per video line of the stimulus
     - red high, red low, green high, green low, blue high and blue low codes,
       most significant first, for every video line in stimulus order, whether
       or not it must be sent

The testbench pairs each output line with the video line whose window ended
between 600 and 900 pixel clocks before the line's first ``out_de``. The
processing latency is between 992 and 1056 core cycles (695 to 740 pixel
clocks), so the pairing is unique. Each output line must equal its video line's
expected words, every line marked 1 must be sent, and no line marked 0 may be
sent. A line whose output is cut by a reset is not compared.

The generator decides which lines must be sent from the rules of this
specification, and it places resets and stopped clocks so that the core is ready
at least 100 pixel clocks away from any SAV, since the moment at which the core
becomes ready moves by a few cycles with the synchronizers.

Figures
~~~~~~~

The workload run loads all three lattices through packets and sends 17 lines of
full-swing noise in which every pixel is an edge. It prints:

* ``FIGURE noise_start_ns`` at the last input pixel of the first noise line.
* ``FIGURE noise_end_ns`` exactly 16 line periods (16 x 1100 pixel clocks)
  later, so the power window holds 16 whole core bursts and output lines.
* ``FIGURE line_cycles``, the largest count of core cycles from a video line's
  last input pixel at the pads to that line's first output word at the pads,
  over all video lines. Blanking lines have no output and are not paired. The
  goal is at most 1056.
