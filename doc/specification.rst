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
This is the line's active window. Words after the window and before the next SAV
are ignored. A SAV that arrives before a window has ended starts a new window at
word 0, and the unfinished line is neither written further nor reported. A SAV
whose status word is the last word of a window ends that line, whose output is
then not defined, and opens the next window. A line lasts at least 1100 pixel
clocks, so at least 108 clocks lie between the last word of one window and the
first word of the next. The usual line is EAV, 100 blanking words, SAV and the
992-word window.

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

Every SAV counts in this line sequence, including that of a line that a later
SAV cuts. When a SAV restart cuts the first video line of a frame, the next
video line whose window completes is the frame's first video line.

After reset, ``pixel_rx`` writes nothing until the core reports ready and a
blanking start is seen. It treats the line before its first SAV after reset as
a blanking line, so it must see a video line before a blanking start can
follow. From that line on, every line is written to the input buffer and
reported to the core. The configuration sent in the vertical blanking that
follows a reset is therefore received if a video line's SAV arrives after both
domains have started work (see *Reset*) and before that blanking. The first
frame that is processed after reset begins at the video start that follows the
blanking start at which lines are accepted.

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

Fields that the packet's kind does not use are ignored, although their words
must still have valid bytes and they enter the CRC. These are bits 7:0 of a
lattice header, bits 16:8 of a register header and every data word of a
register packet after the first.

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
of its words were valid, the CRC matches, the kind is 1 or 2 and the colour field is
not 3, in register packets too. Otherwise the packet is dropped and nothing changes. A checked packet is
written within four core cycles of its CRC word. The next packet can start in
the word after the CRC word, while the staged one is written.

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
less ``Lr``, at least 1835 ns (136 pixel clocks). The 1899 ns are 141 pixel clocks: the
108 clocks of horizontal blanking, the 32 columns that are processed but not
sent and one more, less the line-ready latency.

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

``rst_n`` is active low. It clears the registers of both domains
asynchronously, apart from those that drive the lattice macros. The lattice
write strobe and each lattice port's enables clear on the first rising
``clk_core`` edge of the domain reset, and the packet header and data, the
lattice address and the lattice write data are not reset. A lattice pin
therefore changes only on a ``clk_core`` edge, and a write under reset
cannot mix old and cleared bits. Each domain leaves reset on the second
rising edge of its own clock after ``rst_n`` rises. A domain whose clock is
stopped stays in reset until its clock runs, so either domain can leave reset
while the other is still in it.

The domain reset asserts asynchronously, so it can change the input of a lattice
enable just before a ``clk_core`` edge and leave that register metastable. Its
paths into the macros have more than 6 ns of setup slack at slow (run ``rel19``,
without derating), so it settles long before the next edge, at which the macros
sample it and the reset clears it. One register drives each pin of both macros
of a colour, so either settled value gives an allowed outcome: the entry is
written whole, read or left as it was. A metastable write strobe does no harm,
since the registers that it feeds clear at the next edge. The kit characterizes
no resolution time, so this argument rests on the slack alone and is an
estimate.

After a domain leaves reset it waits four cycles of its own clock, while its
synchronizers fill with the other domain's state. It then loads its line count
from the synchronized sender count and starts work. For the core this is the
moment at which it reports ready. A timing code whose status word is sampled
before ``pixel_rx`` starts work may or may not be seen.

.. list-table:: What each domain's reset does
   :header-rows: 1

   * - Domain
     - Cleared
     - Kept
   * - ``clk_pix``
     - input registers, timing-code state, line acceptance (``pixel_rx`` waits
       for ready and a blanking start), line-complete count, output registers
       (all ``out_*`` at 0), ``pixel_tx`` state
     - nothing
   * - ``clk_core``
     - read state, parser state, lattice write strobe, shadow and active
       registers (to their reset values), pipeline, loop error, error-line
       parity, line-ready count, ready, MBIST state
     - lattice contents, except an entry that a packet was writing when
       ``rst_n`` fell

A line that is being received, processed or sent when ``rst_n`` falls is lost.
The buffers and error lines are not kept, because the registers at their pins
clear asynchronously and a word being written can be corrupted. Nothing that
was written to them before a reset is read after it.
The first output line after reset is the first video line of the first frame
that begins after the blanking start at which ``pixel_rx`` accepts lines.

``rst_n`` must be low for at least 30 ns, which is more than two pixel clocks
(26.9 ns) and three core clocks (28.3 ns). A shorter pulse would still clear
the chip, since in ``func`` the ``clk_core`` domain reset stays asserted for
two clock edges after ``rst_n`` rises, but 30 ns covers the reset pulse width
of every cell and pad with margin. Each domain needs its clock for two cycles
to leave reset and four more to become ready.

Test
----

Scan
~~~~

Every register is a muxed-D scan flop. There are 8 chains on ``clk_core`` and 2
on ``clk_pix``, balanced, with no chain crossing domains or ending on the first
stage of a synchronizer. In test mode ``pix_data[9:0]`` carry scan in and
``out_r_hi[7:0]`` and ``out_r_lo[1:0]`` carry scan out. Clock gates take
``scan_en`` on their test pin.

The chains are stitched after placement. Each clock's registers are split into
bands of equal length from the south edge, and each band is ordered in 60 um
columns from the west, up and down in turn. A synchronizer's second stage always
follows its first stage. The last register of each chain reaches its scan-out pad
through a multiplexer that ``test_mode`` selects, so in functional mode the pad
carries its output register as before.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Scan in
     - Scan out
     - Length
   * - ``core_0`` to ``core_7``, from the south
     - ``clk_core``
     - ``pix_data[0]`` to ``pix_data[7]``
     - ``out_r_hi[0]`` to ``out_r_hi[7]``
     - 391 or 392
   * - ``pix_0``, ``pix_1``, from the south
     - ``clk_pix``
     - ``pix_data[8]``, ``pix_data[9]``
     - ``out_r_lo[0]``, ``out_r_lo[1]``
     - 122 and 121

A register shifts on every rising edge of its clock while ``scan_en`` is 1, so a
bit applied at a scan-in pad appears at its scan-out pad after as many shift
clocks as the chain is long. Both clocks run at 20 MHz in shift, and the chains
of the two clocks can be shifted together.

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
processing latency, counted in ``clk_core`` cycles from the ``clk_pix`` edge at
which the input register samples a line's last window word to the ``clk_pix``
edge that launches the line's first output word, is between 989 and 1025 core
cycles (692 to 718 pixel clocks), so the pairing is unique. With ``SIDE`` at 1
it is 32 core cycles longer than with ``SIDE`` at 0, and the two synchronizers
move it by up to three core cycles with the phase between the clocks. Each
output line must equal its video line's expected words, every line marked 1 must
be sent, and no line marked 0 may be sent. A line whose output is cut by a reset
is not compared. A video line cut by a SAV restart is listed with 0, since it
must never be sent.

The testbench's model of the lattice SRAM reports an error when ``A_MEN``,
``A_WEN``, ``A_REN``, ``A_ADDR`` or ``A_DIN`` changes in a time step without a
rising ``A_CLK`` while ``A_BIST_EN`` is 0. It also counts each fall of
``rst_n`` that finds ``A_MEN`` and ``A_WEN`` at 1 (with ``A_BIST_EN`` at 0)
between the rising ``A_CLK`` that set them and the next one, leaving out a fall
in the same time step as a rising ``A_CLK``. The ``reset_pix_alone`` run lets
``rst_n`` fall 3.3 ns after the ``clk_core`` edge that puts a lattice write on
the pins, a placement taken from simulation at the 9.43 ns core period. The
testbench knows this run by its name, since the case files have no field for
it, and fails the run when no fall was counted, as happens when a change of the
core's packet latency moves the write away. The placement must then be found
again.

The generator decides which lines must be sent from the rules of this
specification, and it places resets and stopped clocks so that the core is ready
at least 100 pixel clocks away from any SAV, since the moment at which the core
becomes ready moves by a few cycles with the synchronizers.

Figures
~~~~~~~

The workload run loads all three lattices through packets and sends 17 lines of
full-swing noise in which every pixel is an edge. It prints:

* ``FIGURE noise_start_ns`` at the last input pixel of the second noise line.
* ``FIGURE noise_end_ns`` exactly 16 line periods (16 x 1100 pixel clocks)
  later.

The window holds the whole core bursts of noise lines 2 to 17. A line's output
starts 692 to 718 pixel clocks after its last input pixel and lasts 960 clocks,
so it always ends after the next line has arrived. The window therefore holds
the tail of output line 1, output lines 2 to 16 whole and the head of output
line 17, which add up to exactly 16 x 960 clocks of noise on the output bus. A
window opened at the first noise line would hold 16 bursts but only 15 output
lines and an idle bus for its first 692 to 718 clocks, since the line before
the noise is a blanking line with no output.

* ``FIGURE line_cycles``, the largest processing latency of a video line in
  core cycles, counted as under *Case files*, over all video lines. Blanking
  lines have no output and are not paired. The goal is at most 1056.

Memory BIST runs
~~~~~~~~~~~~~~~~

Six runs start memory BIST from the pads as the section *Memory BIST*
describes, each with a stuck bit in one macro. The testbench's SRAM models
(``tb/sram_*_model.sv``) wrap the kit's behavioral models and take the fault at
run time from the plusargs ``+fault`` (the wrapper instance), ``+fault_pin``,
``+fault_bit`` and ``+stuck_at``, with ``+fault_address`` for a cell. The
models are sign-off's macro models, so the faults reach the macros on the RTL
and on the netlists without a reference into the design.

.. list-table::
   :header-rows: 1

   * - ``+fault_pin``
     - Fault
   * - ``A_DIN``, ``B_DIN``
     - one bit of the port's write data, after the kit's BIST multiplexer, so
       functional and BIST writes alike
   * - ``A_DOUT``, ``B_DOUT``
     - one bit of the port's read data, write-through reads included
   * - ``CELL``
     - one bit of word ``+fault_address`` in the array, as every port reads it
   * - ``A_CELL``, ``B_CELL``
     - that bit as only the named port of a two-port macro reads it

A cell fault is not seen by a write-through read (``WEN`` and ``REN`` both 1),
which takes the written data, so it shows a read that was turned into a write,
and a wrong address moves the March cycle at which it is read. A read data
fault is seen by every read, write-through included, so it shows a write that
is compared as a read.

With ``+fault_session=2`` the model holds the fault back until ``BIST_EN``
rises for the second time. That run first checks the good macros, with
``fail`` at 0 throughout, then pulses ``rst_n`` with both clocks stopped,
which clears the BIST state in memory BIST mode, and runs March C- again with
the fault.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - First read of the faulty bit
   * - ``+test=mbist +fault_session=2 +fault=u_lat_g1 +fault_pin=CELL +fault_address=361 +fault_bit=37 +stuck_at=0``
     - none, then word 361 of ``u_lat_g1``
     - March cycle 3,794 of the second session (first pass, first r1)
   * - ``+test=mbist +fault=u_obuf0 +fault_pin=B_DOUT +fault_bit=5 +stuck_at=0``
     - port B read data of ``u_obuf0``
     - March cycle 23,552 (second pass, first r1)
   * - ``+test=mbist +fault=u_ibuf +fault_pin=A_DIN +fault_bit=10 +stuck_at=1``
     - port A write data of ``u_ibuf``
     - March cycle 1,024 (first pass, first r0)
   * - ``+test=mbist +fault=u_ibuf +fault_pin=B_CELL +fault_address=204 +fault_bit=21 +stuck_at=0``
     - word 204 of ``u_ibuf`` through port B
     - March cycle 23,960 (second pass, first r1)
   * - ``+test=mbist +fault=u_eline0 +fault_pin=CELL +fault_address=345 +fault_bit=7 +stuck_at=1``
     - word 345 of ``u_eline0``
     - March cycle 1,714 (first pass, first r0)
   * - ``+test=mbist +fault=u_eline1 +fault_pin=CELL +fault_address=678 +fault_bit=20 +stuck_at=0``
     - word 678 of ``u_eline1``
     - March cycle 4,428 (first pass, first r1)

A bit stuck at 1 first differs from the expected data at the first r0 of the
pass through its port, and a bit stuck at 0 at the first r1, both in the solid
background. Word ``a`` is read at March cycle 1024 + 2a (r0) or 3072 + 2a (r1)
of its pass, and the second pass starts at cycle 20,480. A pin fault shows at
word 0.

The testbench counts core clock edges from the first edge after each reset. March
cycle ``m`` issues its operation on edge ``m`` + 4, a mismatch in its read
sets the controller's ``fail`` on edge ``m`` + 9, and ``done`` is set on edge
40,971, eight edges after the last March cycle. Each then passes the two-flop
synchronizer and the output register, so its pad rises on the third
``clk_pix`` edge after the core edge. From the ``clk_pix`` edge on which a pad
first reads 1, the testbench finds the one or two core edges on which the core
register can have risen, and the run fails unless the expected edge is among
them. A session with a fault passes when ``fail`` rises on its expected edge
and stays at 1, and ``done`` rises on edge 40,971. A session without a fault
needs ``fail`` at 0 throughout and the same ``done``. Both results are then
held for 200 pixel clocks. Because the pads are read on
``clk_pix``, a shift of one core cycle is seen only when it moves the rise
across a ``clk_pix`` edge, while a shift of one address (two core cycles)
always is.

``make mbist-sim`` runs memory BIST the same way on the routed netlist, once
without a fault and once with bit 5 of ``u_obuf0`` port B read data stuck at
0, and writes the cycles and the two result pads of each run to
``build/mbist/reports/mbist_sim.txt``. It uses Verilator with the cell
functions of the typical Liberty and no delays, so it checks the logic from
the test pins to the result pads and not its timing.

Floorplan and clocking
----------------------

Pad ring
~~~~~~~~

The 99 pads are cells of the kit's I/O library. Each is 80 um wide and 180 um
deep, they sit side by side at an 80 um pitch, and each has a 70 x 70 um bond
pad outside its outer edge. The corners hold ``sg13g2_Corner`` cells of
180 x 180 um, and filler cells close the gaps.

.. list-table:: Pads by side
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
     - Pads
   * - West
     - ``pix_data[23:0]``, with ``clk_pix`` in the middle of the side
     - 1 VDD, 1 VSS, 1 IOVDD, 1 IOVSS
     - 29
   * - North
     - ``rst_n``, ``test_mode``, ``scan_en``, with ``clk_core`` in the middle
       of the side
     - 2 VDD, 2 VSS, 1 IOVDD, 1 IOVSS
     - 10
   * - East
     - ``out_de``, ``out_r_hi[7:0]``, ``out_r_lo[7:0]``, ``out_g_hi[7:0]``, in
       this order from the north
     - 1 VDD, 1 VSS, 1 IOVDD, 1 IOVSS
     - 29
   * - South
     - ``out_g_lo[7:0]``, ``out_b_hi[7:0]``, ``out_b_lo[7:0]``, in this order
       from the west, then ``clk_out`` as the pad next to the south-east corner
     - 2 VDD, 2 VSS, 1 IOVDD, 1 IOVSS
     - 31

Every bus runs from its most significant bit. The core VDD and VSS pads feed
the core ring from all four sides. Counted from the north, the west and east
sides have VDD at pad 4 and VSS at pad 26 of 29, with the two I/O supply pads
between them. Counted from the west, the north side has VDD at pads 1 and 8
and VSS at pads 3 and 10, and the south side has VDD at pads 3 and 24 and VSS
at pads 8 and 29. The integration guide's section *Pads and supplies* lists
every position.

.. list-table:: Pad cells
   :header-rows: 1

   * - Pads
     - Cell
   * - ``pix_data``, ``clk_pix``, ``clk_core``, ``rst_n``, ``test_mode``,
       ``scan_en``
     - ``sg13g2_IOPadIn``
   * - every data output
     - ``sg13g2_IOPadOut30mA``
   * - ``clk_out``
     - ``sg13g2_IOPadOut16mA``
   * - VDD, VSS
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
   * - IOVDD, IOVSS
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``

The data outputs use the 30 mA pad, which the output timing trial described
under *Output timing* below chose, and ``clk_out`` the 16 mA pad. Both are
characterized beyond the 10 pF load of each output. The core runs from 1.2 V (1.08 V at slow, 1.32 V at fast) and the
pad ring from 3.3 V (3.0 V to 3.6 V).

Die and core
~~~~~~~~~~~~

Each side of the die adds 380 um to the core:

* 60 um for the core ring,
* 180 um of pad cell,
* 70 um of bond pad,
* 70 um to the seal ring.

The trial core of 2550 x 2300 um therefore gave a die of 3310 x 3060 um
(10.1 mm²).

The pad ring sets a lower bound. A side of the die needs its pads at 80 um
each, two corner cells of 180 um and another 140 um at each end for the bond
pad and the seal-ring space. Some of the kit's supply pads break its rules where
they abut another pad, so an I/O filler must lie between every two pads. With
gaps of 2 um the south side, with 31 pads, needs
31 x 80 + 32 x 2 + 2 x 180 + 2 x 140 = 3184 um, and the west and east sides,
with 29 pads, need 29 x 80 + 30 x 2 + 2 x 180 + 2 x 140 = 3020 um. The north
side's 10 pads need less. The pad-limited die is therefore 3184 x 3020 um.

.. list-table::
   :header-rows: 1

   * - Outline
     - Core (um)
     - Die (um)
   * - Trial
     - 2550 x 2300
     - 3310 x 3060
   * - Pad-limited
     - 2424 x 2260
     - 3184 x 3020
   * - RTL freeze
     - 2487.84 x 2173.50
     - 3248.16 x 3020.22

The die at RTL freeze is core-limited in width and pad-limited in height. The
core sits in the middle of the die, so the gap between the core and the north
and south pads is 43 um wider than the planned 60 um.

Macro arrangement
~~~~~~~~~~~~~~~~~

Every macro has all its signal pins on its bottom edge. Placed R0, its pins
face south. Placed MX, they face north. Each macro is therefore oriented so that
its pins face the logic that uses them, and no other orientation is used. Every
macro has a halo of 20 um on each side, and macros are placed on the
manufacturing grid of 5 nm. The floorplan script finds the macros by query and
places them as in this table.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Column
     - Orientation
   * - ``u_ibuf``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.49 x 385.37
     - west
     - R0
   * - ``u_lat_r0``, ``u_lat_g0``, ``u_lat_b0``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - centre
     - R0
   * - ``u_lat_r1``, ``u_lat_g1``, ``u_lat_b1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - centre
     - MX
   * - ``u_eline0``, ``u_eline1``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.64 x 336.46
     - east
     - R0
   * - ``u_obuf0``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.49 x 385.37
     - east
     - R0
   * - ``u_obuf1``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.49 x 385.37
     - east
     - MX

::

                    N: rst_n  clk_core  test_mode  scan_en
     +------------------+-------------------+---------------------+
     | pixel_rx strip   | LAT_R0 (R0)       | ELINE0  ELINE1 (R0) |
     | input_stage      |   red band        |   error_line        |
     | context_unit     | LAT_R1 (MX)       | output_packer       |
   W |                  | LAT_G0 (R0)       | OBUF0 (R0)          | E
     | IBUF (R0)        |   green band      |   pack and tx band  |
     |   its logic      | LAT_G1 (MX)       | OBUF1 (MX)          |
     | mbist_controller | LAT_B0 (R0)       | pixel_tx            |
     |                  |   blue band       |                     |
     |                  | LAT_B1 (MX)       | output registers    |
     +------------------+-------------------+---------------------+
        S: out_g_lo  out_b_hi  out_b_lo ................. clk_out

The centre column holds the six lattices. Each colour's ``lattice_read``,
``scorer`` and ``diffusion_loop`` sit in a band 320 um tall between its
two lattices, whose 128 data pins face the band directly. Lattices of different
colours meet back to back, where they have no pins. Pixels enter the bands from
the west column and results leave to the east column through the open ends of
the bands. The column is 784.48 + 2 x 20 = 824.5 um wide. Its height, with the
halos inside the bands and the lattices of different colours 10 um apart, is
6 x 191.34 + 3 x 320 + 2 x 10 + 2 x 20 = 2168 um, within the 2173.5 um of the
core at RTL freeze.

The west column is 730 um wide. ``u_ibuf`` stands against its east edge, so
that its halo merges with the lattices' halo and leaves no channel too narrow
for the rails, and its capture registers sit below its pins. ``pixel_rx`` sits
in the strip along the west pads, which is 24.5 um wide beside ``u_ibuf`` and
the whole column's width elsewhere. ``u_eline0`` and ``u_eline1`` sit side by
side at the top of the east column, their pinless sides facing across one
shared halo, and ``u_obuf0`` and ``u_obuf1`` face the band between them that
holds the packing and transmit logic. A strip 60 um wide between the east
macros and the core edge holds the output registers and their offset chains.
Registers on port paths sit in a strip at the core edge beside their pads.

With five or six candidates a third lattice joins each colour. Nine lattices
and three bands need at least 9 x 191.34 + 3 x 320 = 2682 um, so the centre
column must then be arranged anew.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline is set again at RTL freeze for a utilization of 52%, with the
macros and their halos counted as used.

.. list-table:: Macro area with halos
   :header-rows: 1

   * - Macro
     - With halos (um)
     - Count
     - Area (mm²)
   * - 512x64
     - 824.48 x 231.34
     - 6
     - 1.144
   * - 1P 1024x32
     - 456.64 x 376.46
     - 2
     - 0.344
   * - 2P 1024x32
     - 725.49 x 425.37
     - 3
     - 0.926
   * - Total
     -
     - 11
     - 2.414

The core area is (macro area with halos + standard-cell area) / 0.52. The
estimate of 30,000 cells, 3,000 of them scan flops (``sg13g2_sdfrbpq_1``,
63.5 um²) and the rest about 12 um² each, was about 0.51 mm². At RTL freeze the
placed design with its scan flops and output offset chains replaces this
estimate. On the trial core it holds 0.458 mm² of standard cells and
2.354 mm² of macros with their halos inside the core, so the core at 52% is
2.812 / 0.52 = 5.41 mm².

The width is the narrowest that the three columns allow:
730 + 824.48 + 20 + 2 x 416.64 + 20 + 60 = 2487.8 um (west column, centre
column with its halos, one halo and the two error lines with the halo between
them, the output strip). The height is the area divided by the width, 2173.5 um
on the row grid, which holds the centre column with 320 um bands. The die is the
core plus 2 x 380 um in each direction, or the pad-limited die where that is
larger, which gives 3248.16 x 3020.22 um. The floorplan check holds the placed
design to 52% within 2 points.

Clocks and port timing
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``clk_core``
     - 9.43 ns, setup uncertainty 0.283 ns (3%), hold uncertainty 0.05 ns
   * - ``clk_pix``, ``clk_out``
     - 13.468 ns, setup uncertainty 0.405 ns (3%), hold uncertainty 0.05 ns
   * - Both clocks in ``shift``
     - 50 ns, setup uncertainty 1.5 ns, hold uncertainty 0.05 ns
   * - ``pix_data``
     - input delay 1.0 ns minimum and 6.1 ns maximum, against ``clk_pix`` at
       its pad
   * - ``out_*``
     - output delay 8.75 ns, receiver hold 1.0 ns, against ``clk_out`` at its
       pad
   * - Every port in ``shift``
     - input delay 10% to 40% and output delay 0% to 40% of the period, against
       its clock at the pad
   * - Every port
     - outputs drive 10 pF, inputs are driven by ``sg13g2_buf_4``
   * - Corners
     - slow 1.08 V, 125 C, typical 1.2 V, 25 C, fast 1.32 V, -40 C, with 5%
       on-chip variation each way

Setup is checked at slow and hold at slow and fast, in every mode.

Core clock
~~~~~~~~~~

``clk_core`` enters at the north pad in the middle of the side. Its tree
reaches the core flops and the macro clock pins on the core clock: port A of
the error lines, the lattices and the output buffers, port B of ``u_ibuf``, and
the BIST clock of every macro. The macro clock pins are balanced among
themselves and may arrive up to 0.5 ns before the mean arrival at the flops.

Each macro output goes straight into a register at its pins. At slow that
register has 9.43 - 0.283 - 0.4 = 8.75 ns from the macro's clock edge, taking
0.4 ns for the setup of ``sg13g2_sdfrbpq_1`` at slow. The macro's clock-to-DOUT
is derated by 5%.

.. list-table:: Macro read paths at slow, with balanced clocks
   :header-rows: 1

   * - Macro
     - Clock-to-DOUT (ns)
     - Derated (ns)
     - Left for wire and skew (ns)
   * - 512x64
     - 6.42
     - 6.74
     - 2.01
   * - 1P 1024x32
     - 7.25
     - 7.61
     - 1.14
   * - 2P 1024x32
     - 7.41
     - 7.78
     - 0.97

The clock-to-DOUT figures are the smallest entries of the kit's slow Liberty
for each macro. A realistic clock slew and register load add up to 0.1 ns. A
lead of the macro clock pins adds its full amount to each of these margins. It
also adds to the hold margin at the macro inputs, where the slow Liberty asks
up to 1.05 ns of hold on ``A_DIN`` and 0.85 ns on ``A_ADDR`` against about
0.4 ns of clock-to-Q, so a lead of 0.5 ns saves most of the hold buffers there.
The lead is taken from the setup of the macro inputs, which come from registers
and have several nanoseconds to spare.

The diffusion loop closes in one core cycle. Its budget at slow is
9.43 - 0.283 = 9.15 ns, less 0.4 ns of setup is 8.75 ns, divided by 1.05 for
the derate is 8.33 ns, and less 0.4 ns of clock-to-Q leaves about 7.9 ns for
the logic of ``|A_i + e| + B_i``, the comparison of all candidates and the
residual.

Pixel clock
~~~~~~~~~~~

``clk_pix`` enters at the west pad in the middle of the side. One balanced tree
reaches every ``clk_pix`` register and the pixel-side clock pins of the three
buffers (port A of ``u_ibuf``, port B of ``u_obuf0`` and ``u_obuf1``).
``clk_out`` is tapped from the same tree. Sign-off holds every register on a
port path within 3% of the period or 0.5 ns of the mean arrival at every
corner, so the input capture registers at the west edge and the output
registers at the east and south edges share one insertion delay.

The tree's farthest registers are at the ends of the output strip. From the
inner edge of the ``clk_pix`` pad (320 um from the west die edge, 1530 um from
the south die edge) to the south-east corner of the core (2930, 380) is
2610 + 1150 = 3760 um, and to the north end of the east strip the same, so the
trunk is about 3.8 mm long. It crosses the centre column, where the lattices
block Metal1 to Metal4 and Metal5 carries the grid over them. The trunk
therefore runs on TopMetal2 from west to east and on TopMetal1 from north to
south, between the grid straps. A 2 um TopMetal2 wire has about 7.3 ohm and
0.09 pF per mm, so 3.8 mm is about 28 ohm and 0.34 pF and the wire adds only a
few picoseconds. The buffers set the insertion delay.

.. list-table:: ``clk_pix`` insertion delay at slow (estimate)
   :header-rows: 1

   * - Stage
     - Delay (ns)
   * - ``sg13g2_IOPadIn``, rising
     - 0.13 to 0.37
   * - Trunk, four segments of about 1 mm driven by ``sg13g2_buf_16``
     - about 0.8
   * - Branches and leaves, three levels
     - about 0.75
   * - Total, against the limit of 3.5 ns
     - about 1.9

The input capture registers therefore see the clock about 1 ns after the pad at
fast, later than the earliest data at 1.0 ns plus the input pad delay. Input
hold is met by delay cells on the 24 ``pix_data`` paths, which have more than
6 ns of setup slack at slow.

Output timing
~~~~~~~~~~~~~

The output interface is the tightest timing in the chip. At the pins, data
must change no earlier than 1.0 + 0.05 = 1.05 ns after the ``clk_out`` edge at
fast, for the receiver's hold and the hold uncertainty. It must be stable no
later than 13.468 - 8.75 - 0.405 = 4.31 ns after that edge at slow.

The data and clock pads do not cancel. Into 10 pF at a 0.1 ns input slew the
kit's Liberty gives ``sg13g2_IOPadOut16mA`` these delays.

.. list-table::
   :header-rows: 1

   * - Corner
     - Rising (ns)
     - Falling (ns)
   * - fast
     - 1.84
     - 1.50
   * - slow
     - 4.27
     - 4.05

Let the lag be the delay of the data path behind the ``clk_out`` branch, from
their common tap through the register's clock, clock-to-Q and any added delay.
With the 5% derate each way, hold at fast needs
0.95 x lag >= 1.05 + 1.05 x 1.84 - 0.95 x 1.50 = 1.56 ns, so the lag must be at
least 1.64 ns. Setup at slow needs 1.05 x lag <= 4.31 - (1.05 - 0.95) x 4.27 =
3.88 ns, so the lag must be at most 3.70 ns. The derate of the ``clk_out``
branch itself raises the first bound and lowers the second by about a tenth of
the branch delay, so a branch of 0.4 ns at slow gives 3.66 ns. The lag may
therefore grow from fast to slow by at most about 2.2 to 2.26 times. The kit's
flops, buffers and delay cells grow about 2.3 to 2.6 times at realistic edges,
so a plain offset of cells cannot meet both bounds.

Before RTL freeze, concrete output structures are proven in a pad-to-pad timing
run at both corners: the tap position, the pad types, an offset with a low
slow-to-fast ratio such as wire, and output registers within 50 ps of each
other. The run record *Output interface trial* holds the result. If three
different, well-founded structures all miss, the output ports stay listed as
pending with the best figure and its cause. The receiver timing is never
relaxed. The figures in this section are hand estimates from the slow and fast
Liberty tables.

The flow builds the trial's best structure. ``clk_out`` is driven from the
``clk_pix`` trunk beside a tap at the south-east corner, and the output
registers hang on balanced trees of their own from that tap, at the core edge
beside their pads. Between each register and its pad stand 23
``sg13g2_buf_16`` (20 on the ten scan-out ports, whose multiplexer takes the
place of three), laid out as a block of rows beside the pad and kept from
repair. Each register drives only its first offset buffer and one ``buf_4``
that carries its other loads, so that every bit has the same clock-to-output
delay.

Power grid
----------

Structure
~~~~~~~~~

The core ring sits in the gap between the pads and the core. It has a VSS ring
inside and a VDD ring outside, each 20 um wide, 5 um from the core and 5 um
apart. Its vertical sides are on TopMetal1 and its horizontal sides on
TopMetal2, joined by TopVia2 arrays at the corners. Every pad carries the core
supply buses of the pad ring (vdd on TopMetal1 from 140 to 158 um and vss from
160 to 178 um of its height), and the supply pads feed them. On the east and
west sides the ring joins the buses on TopMetal2 where two pads abut. On the
north and south sides it joins each pad with a 16 um joint: VDD on TopMetal2
with TopVia2 cuts onto its bar, VSS on TopMetal1 under the VDD ring and straight
onto its bar. A VDD pad (``sg13g2_IOPadVdd``) has a TopMetal2 pin over its bar
with its own TopVia2 array under it, so its joint ends on that pin without
cuts, because cuts of the joint would overlap or crowd the pad's own (TV2.a,
TV2.b). A joint keeps clear of the other net and of its own net's straps, so a
corner pad whose width the ring's side covers is left to its neighbours.

The mesh covers the whole core, macros included. TopMetal1 straps run north to
south and TopMetal2 straps west to east, 10 um wide, with one VDD and one VSS
strap every 150 um in each direction. TopVia2 arrays join them where they cross
on the same net. Via stacks reach the Metal1 rails of the standard-cell rows at
every crossing of a TopMetal1 strap with a rail of its net, the rows right
beside a macro's halo included, since the macro grid keeps the core grid out
of only half the 20 um halo. A stack is one row of cuts across the strap's
width on Via1 to Via4 (24 cuts under a 10 um strap) and TopVia1 (11 cuts),
so the Metal2 to Metal5 tracks under a strap cannot pass its stacks.

The centre column, from the lattices' west halo to the output buffers' west
halo, holds the scorer registers and the clock buffers beside the lattices,
whose power density is several times the core's mean. It has a second
TopMetal1 strap of each net in every 150 um, 4 um wide and 12 um east of a
strap of the other net, from the core's south edge to its north edge. A rail
there reaches a stack of its own net within 44 um instead of 75 um, which
lowers the heaviest rail current by about a third. The added straps' stacks
are 10 cuts wide on Via1 to Via4 and 4 cuts on TopVia1, so each blocks about
9 Metal2 and Metal4 tracks. The added straps stop inside the core, clear of
the pad joints.

The macros block Metal1 to Metal4 and bring their supplies out on Metal4
columns (``VDD!``, ``VDDARRAY!`` and ``VSS!``) across their full width. Over
every macro, Metal5 straps 4 um wide run west to east, one VDD and one VSS
strap every 20 um of macro height. Each strap drops to every Metal4 column of
its net that it crosses, with at least four Via4 cuts at each crossing, and
rises to every TopMetal1 strap of its net through TopVia1. One pair of straps
lies over the band at the pin edge, where the VDD column is ``VDD!``, and the
others over the array, where it is ``VDDARRAY!``. Both are core VDD. The straps
fill 40% of Metal5 over the macros, below the layer's density limit of 60%, and
leave tracks for signals that cross the strips. Metal2 to Metal4 carry no grid.

Load estimate
~~~~~~~~~~~~~

The SRAM energies come from the kit's typical Liberty (1.2 V, 25 C), so every
figure in this section is an estimate.

.. list-table:: SRAM energy per access at typical
   :header-rows: 1

   * - Macro
     - Read (pJ)
     - Write (pJ)
   * - 512x64
     - 68.9
     - 80.0
   * - 1P 1024x32 and 2P 1024x32 (each port)
     - 48.3
     - 58.9

A line period is 1100 x 13.468 = 14,815 ns, which is 1571 core cycles. The core
reads a line in 992 of them (63%), and the power window of the workload run
holds 16 whole line periods. The pixel side writes and reads throughout.

.. list-table:: SRAM power during the workload
   :header-rows: 1

   * - Access
     - Rate
     - Burst (mW)
     - Window average (mW)
   * - Lattice reads, 6 macros x 68.9 pJ
     - every core cycle of a burst
     - 43.8
     - 27.7
   * - ``u_ibuf`` read, 48.3 pJ
     - every core cycle of a burst
     - 5.1
     - 3.2
   * - Error-line read and write, 48.3 + 58.9 pJ
     - every core cycle of a burst
     - 11.4
     - 7.2
   * - Output buffer writes, 2 x 58.9 pJ
     - 960 of the 992 burst cycles
     - 12.1
     - 7.6
   * - ``u_ibuf`` write, 58.9 pJ
     - 992 of 1100 pixel clocks
     - 3.9
     - 3.9
   * - Output buffer reads, 2 x 48.3 pJ
     - 960 of 1100 pixel clocks
     - 6.3
     - 6.3
   * - Total
     -
     - 82.6
     - 55.9

Lattice writes come once per packet in blanking lines and add little. Clock
pins add about 8 mW, since each of about 3,000 scan flops takes about 0.026 pJ
a cycle at its clock pin (0.0215 pJ of internal energy and 2.9 fF charged to
1.2 V) at 106 MHz. Tree buffers, wire and logic make up the rest of an estimate
of 80 to 100 mW over the window, which is about 67 to 83 mA at 1.2 V. The grid
is sized for 1.25 times the upper figure, 125 mW or 104 mA. The output pads
draw on IOVDD and are not part of this load. These figures remain estimates
until the workload run on the final netlist gives the power.

Static drop budget
~~~~~~~~~~~~~~~~~~

The static drop on each core rail must stay under 2% of 1.2 V (24 mV) at 1.25
times the workload's power. Static drop scales with current, so this is the
same bound as the sign-off limit of 1.6% (19.2 mV) at the power that sign-off
computes from the workload. The current passes in series through the pad
connection, the ring and the mesh, and then through either a via stack to the
cell rails or the Metal5 straps into a macro. Each part has its own share.

.. list-table:: Drop per rail at 104 mA (estimate)
   :header-rows: 1

   * - Part
     - Budget
     - Estimate
     - Basis
   * - Pad and its connection to the ring
     - 0.1% (1.2 mV)
     - 0.3 mV
     - 35 mA, twice one pad's share, through about 0.6 squares of TopMetal2
       (9 mohm)
   * - Core ring
     - 0.9% (10.8 mV)
     - 8.9 mV
     - 11.0 uA per um drawn along the 9443 um VSS ring, worst point of the
       longest stretch between neighbouring VSS pads, 2652 um from the west pad
       to the first north one (VDD 2641 um from the east pad to the second south
       one, 8.7 mV). 20 um sides, TopMetal1 (1.05 mohm per um) on the west and
       east, TopMetal2 (0.73 mohm per um) on the north and south, ring alone
   * - Mesh
     - 0.5% (6.0 mV)
     - 5.2 mV
     - 10 um straps every 150 um, fed from all four sides, at twice the mean
       current density of 17.7 mA per mm²
   * - Via stacks and Metal1 rails
     - 0.2% (2.4 mV)
     - 1.4 mV
     - 44 ohm per stack, 30 uA per stack at twice the mean density of the
       standard-cell area
   * - Metal5 and Via4 into a macro
     - 0.1% (1.2 mV)
     - 0.1 mV
     - 8.8 mA per lattice over seven straps, hundreds of Via4 cuts
   * - Reserve
     - 0.2% (2.4 mV)
     -
     -
   * - Total of one path
     - 2.0% (24 mV)
     - about 15.9 mV (1.3%)
     -

The ring estimate ignores the mesh and the pad ring's own supply bars, which
run in parallel with the ring and join it at the pads, so it is pessimistic.
The project's grid report gives every layer the LEF's resistance and reads well
within this estimate. Its figures for the released layout are in the
integration guide's section *Power grid*. The bond wire and package lie outside
the die and outside this limit.

Current density
~~~~~~~~~~~~~~~

Supply current in straps, vias and pad connections stays under 70% of the DC
limits of the technology LEF at the same load of 104 mA. The LEF gives the cut
layers' limits without a unit, and this specification reads them per cut.

.. list-table::
   :header-rows: 1

   * - Layer
     - LEF limit
     - 70%
     - Heaviest use
   * - Metal1
     - 1 mA/um
     - 0.7 mA/um
     - rails of 0.44 um carry under 0.02 mA on average, and at most 0.15 mA
       (33% of the limit) beside the scorer registers of the centre column, with
       its added straps on the cells of run release2
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.4 mA/um
     - Metal5 straps of 4 um carry under 1.3 mA
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
     - ring of 20 um carries under 35 mA, mesh straps of 10 um under 5 mA
   * - TopMetal2
     - 16 mA/um
     - 11.2 mA/um
     - pad connections carry under 35 mA
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.28 mA per cut
     - stacks of 10 or 24 cuts carry at most 0.22 mA, Via4 into macros as
       below
   * - TopVia1
     - 1.4 mA per cut
     - 0.98 mA per cut
     - about 50 cuts at each strap crossing
   * - TopVia2
     - 10 mA per cut
     - 7.0 mA per cut
     - arrays at the ring corners and pad connections

Each macro supply net gets at least the Via4 cuts in this table, sized for 1.25
times the heaviest access pattern of that macro. The Liberty does not split the
current between ``VDD!`` and ``VDDARRAY!``, so each of ``VDD!``, ``VDDARRAY!``
and ``VSS!`` is sized for the whole of it.

.. list-table:: Minimum Via4 cuts per macro supply net
   :header-rows: 1

   * - Macro
     - Heaviest access
     - Power (mW)
     - Current at 1.25 times (mA)
     - Cuts at 0.28 mA
   * - 512x64 lattice
     - MBIST write every core cycle, 80.0 pJ
     - 8.48
     - 8.84
     - 32
   * - 512x64 lattice in ``func``
     - read every burst cycle, 68.9 pJ
     - 7.30
     - 7.61
     - 28
   * - 1P 1024x32
     - write every core cycle, 58.9 pJ
     - 6.25
     - 6.51
     - 24
   * - ``u_ibuf``
     - read at 106 MHz and write at 74.25 MHz
     - 9.49
     - 9.89
     - 36
   * - ``u_obuf0``, ``u_obuf1``
     - write at 106 MHz and read at 74.25 MHz
     - 9.83
     - 10.24
     - 37

The Metal5 straps give far more cuts than these minimums. Over a lattice,
seven VDD straps cross about 65 ``VDDARRAY!`` columns with at least four cuts
each, more than 1,800 cuts, so the Via4 drop stays under 0.1 mV. All current
figures here are estimates until the workload run on the final netlist gives
the power, and the drop and current-density reports at 1.25 times that power
replace them.
