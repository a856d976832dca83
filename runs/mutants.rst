Mutant stimulus
===============

The first sign-off run of ``mutants`` on commit e7d0db2 caught 25 of 30 mutants
over all modules, one short of the bar of 26, and 16 of 20 in control logic.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 212 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
           note: survivor 21 (all): rtl/pixel_rx.sv:117: u_core.u_pixel_rx.last_v is never reset
           note: survivor 92 (control): rtl/pixel_rx.sv:76: u_core.u_pixel_rx.word_zeros stuck at 1

Two survivors showed missing stimulus, and the generator gained it. A reset
now lands in the last video line of a frame in ``reset_both``, so a design that
keeps the V flag of the line before the reset accepts the next blanking and
sends a frame that must not be sent. Thirteen near-miss timing codes now sit in
the horizontal blanking of ``video``, each of which would start a false first
line if it were taken for a code. One line of 2,300 blanking words was added
for a survivor of another draw whose window count never stopped.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - e7d0db2
     - 25 of 30
     - 16 of 20
   * - 741343e
     - 26 of 30
     - 17 of 20

At commit 741343e the survivors were memory BIST mutants that only a faulty
memory shows, since the bench could not yet inject one, an inverted address bit
that permutes the error line's addresses alike for every access, an extra
error-line read whose data is never selected, and three registers whose reset
every later use overrides. With ``--seed 2`` the bench caught 25 of 30, so the
bar was met by one mutant and another draw could miss it.

Stuck cells in the memory BIST runs
-----------------------------------

Sign-off's ``mutants`` on commit 95af17c caught 27 of 30 over all modules with
the default draw and 27 of 30 with ``--seed 2``. The release run ``rel12``
had caught 26 of 30 on the same RTL and bench, because sign-off's proof left
mutant 1 undecided there. Five survivors of the two draws sat in the memory
BIST logic, the four below and mutant 95 (*Survivors*), and the bench could
already inject a fault: since commit 5ad72b3
three runs held one pin bit stuck (``u_obuf0`` port B read data, ``u_ibuf``
port A write data, ``u_lat_g1`` read data). A pin fault shows at word 0 and in
every read, write-through included, so a wrong BIST address or a read turned
into a write still raised ``fail`` on the same cycle. Neither error line had a
fault, and ``fail`` was accepted anywhere within 20 cycles of the first read.

.. code-block:: text

   note: survivor 5 (all): rtl/mbist_collar.sv:68: u_core.u_collar_eline0.address_pin[0] inverted (Yosys's $aldff, pin Q, bit 0 of 10)
   note: survivor 16 (all): rtl/sram_1p_1024x32.sv:23: u_core.u_collar_eline1.a_wen_pin stuck at 1 at pin A_BIST_WEN of u_core.u_eline1.u_macro
   note: survivor 15 (all): rtl/sram_2p_1024x32.sv:36: u_core.u_collar_ibuf.b_wen_pin inverted at pin B_BIST_WEN of u_core.u_ibuf.u_macro
   note: survivor 106 (control): rtl/mbist_controller.sv:175: '(state == MARCH) && operation_write' inverted, in the logic of u_core.u_mbist_controller.bist_write

The SRAM models gained cell faults (``+fault_pin=CELL``, or ``A_CELL`` and
``B_CELL`` for one port of the two-port macro, with ``+fault_address``). A
stuck cell is read at a March cycle that its address fixes, and a
write-through read does not see it. The bench now checks that ``fail`` and
``done`` rise at the pads on the exact core edge that the March position
gives, to the resolution of ``clk_pix`` (*Memory BIST runs* in the
specification). The first attempt, commit cca8621, replaced the three pin
faults by five cell faults. It caught all four survivors above, but lost two
control mutants of seed 2 that only a pin fault shows: 94 turns every port B
write of ``u_obuf0`` into a write-through that is compared, which only read
data stuck at the pins reveals, and 105 removes every port A access of
``u_ibuf`` in the first pass, which the port B cell fault does not notice.
Commit 1647c9c therefore keeps the two pin faults beside the cell faults in
``u_ibuf`` (port B), ``u_eline0`` and ``u_eline1``. To stay within the twelve
runs, the fault-free run became the first session of the ``u_lat_g1`` run,
whose fault the model holds back until the second session
(``+fault_session=2``), after a reset in memory BIST mode.

.. code-block:: text

   fault: tailorbird_tb.dut.u_core.u_eline0.u_macro.unnamedblk2 CELL word 345 bit 7 stuck at 1
   MBIST fail at its pad after clk_pix edge 1208, so its core register rose at core edge 1723 to 1724; expected 1723
   MBIST done at its pad after clk_pix edge 57577, so its core register rose at core edge 40970 to 40971; expected 40971

Each figure below is sign-off's count of caught mutants, over all modules and
in control logic, from ``signoff run signoff/tailorbird.toml --only
bench,coverage,mutants`` with ``-j 2`` (before) or ``-j 3`` (after), with
``--seed 2`` where the column says so and ``--out build/`` and the run's
name. Runs ``so_base_seed1``, ``so_cells_default`` and ``so_bench`` used the
default draw, without ``--seed``. Run ``so_bench`` also ran ``lock`` and
``design``, as ``make test`` does. Each run of this record passed ``bench`` and ``coverage`` (99.7% of
lines, 99.6% of branches).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Default draw
     - ``--seed 2``
   * - ``rel12`` (release run)
     - 9b9a7d5
     - 26 of 30, 17 of 20
     - not run
   * - before (``so_base_seed1``, ``so_base_seed2``)
     - 95af17c
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - cell faults only (``so_cells_default``, ``so_cells_seed2``)
     - cca8621
     - 29 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - after (``so_bench``, ``so_after_seed2``)
     - 1647c9c
     - 28 of 30, 17 of 20
     - 28 of 30, 19 of 20
   * - ``rel17`` (release run of release 1.2)
     - 00ca25f
     - 29 of 30, 17 of 20
     - not run
   * - ``mutants_mend``, release 1.2's bench on the mended RTL
     - 7064133
     - 29 of 30, 17 of 20
     - not run
   * - ``rel18`` (mended RTL, not released)
     - f69861a
     - 29 of 30, 17 of 20
     - not run
   * - ``rel19`` (release run of release 1.3)
     - 67998f8
     - 29 of 30, 17 of 20
     - not run
   * - ``rel20`` (release run of release 1.4, bench with the reset check)
     - 68b7ebb
     - 29 of 30, 17 of 20
     - not run

Sign-off's proof decides mutant 1 (``eline1_capture`` is never reset) in some
runs and not in others: it was proved equivalent in runs ``so_base_seed1`` and
``so_cells_default`` and survived in runs ``rel12`` and ``so_bench``, which
is the whole difference between 29 and 28 of 30 with the default draw. The
release run ``rel17`` proved it equivalent, and mutant 22 was its one
survivor over all modules; 99, 102 and 107 survived in control, as in run
``so_bench``.

The RTL of release 1.3 moves the control draw by one place: mutant 99 is now
``preamble_three`` never reset in ``pixel_rx``, which sign-off proved
equivalent, and the ``pixel_column`` mutant below is number 100. Runs
``rel18`` and ``rel19`` kept mutant 1 as proved equivalent and mutant 22 as the
one survivor over all modules, with 100, 102 and 107 surviving in control.

Run ``rel20`` gave every mutant the verdict of run ``rel19``. The 30 mutants
that run ``rel19`` listed as caught by ``packets`` are listed as caught by
``reset_pix_alone``. The logs of mutants 2, 9, 30, 95 and 108 in that run show
output words that differ or lines that were not sent, not the reset check of
738bc48. Why sign-off now names that run was not looked into.

Survivors
~~~~~~~~~

No test catches the mutants below. Each was read at the RTL line that sign-off
names. Mutants 9 and 95 can change an output, but only in a case that the
specification leaves open or does not define.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why it is not caught
   * - 1 (default)
     - ``eline1_capture`` is never reset (``rtl/error_line.sv:112``)
     - The register loads ``eline1``'s read data on every core edge, so its
       reset value lasts one cycle. It is used only by the error from above,
       with a valid read of a video line that is not the first of its frame,
       and by ``u_collar_eline1``, three cycles after a BIST read. Sign-off's
       proof decided it as equivalent in two runs.
   * - 22 (default)
     - ``eline0_read`` is 1 on every cycle (``rtl/error_line.sv:87``)
     - The macro acts only while ``eline0_enable`` is 1. The extra effect is a
       write-through read on each write of ``eline0``, while parity selects
       ``eline1_capture`` for the error from above. After parity flips, the
       next read of ``eline0`` comes with the next video line, at least 25
       cycles later, and reloads the capture before any valid pixel uses it.
       The loop register and the later stages load only with
       ``score_valid``, and in memory BIST the macro takes its BIST pins.
   * - 100 (default, control; 99 before release 1.3)
     - ``pixel_column`` is never reset (``rtl/input_stage.sv:168``)
     - Every line is read from address 0, whose first valid word loads the
       column with 0, so a value from before the reset exists only while
       ``pixel_valid`` is 0. The context unit carries it beside the valid
       flags, and no stage uses the column of an invalid pixel.
   * - 102 (default, control)
     - ``startup_count == 2'd3`` is 1 in the load of ``count_local``
       (``rtl/pixel_tx.sv:72``)
     - ``count_local`` then loads the synchronized count in each of the four
       wait cycles, not only in the last. The last load is the same as
       before, and ``count_local`` is read only by ``line_start``, which
       waits for ``started``. The mutant is equivalent, and the proof did not
       decide it within its time.
   * - 107 (default, control)
     - ``last_pin`` is never reset (``rtl/pixel_rx.sv:199``)
     - ``last_pin`` loads ``last_request`` on every ``clk_pix`` edge. In
       ``func`` the domain leaves reset on the second edge after ``rst_n``
       rises, and on both edges ``last_request`` is 0, because
       ``window_valid`` and ``accepted`` are cleared. ``last_pin`` is
       therefore 0 before ``last_written`` leaves reset. In test mode the
       reset bypasses ``reset_sync``, so a stale 1 can count one line after
       the MBIST reset, which reaches only outputs that are not defined in
       test mode. A reset in the cycle after a line's last write, with
       ``clk_pix`` stopped, was tried in ``reset_pix_alone`` and passed with
       the mutant, as this predicts, so it was not kept.
   * - 9 (seed 2)
     - ``startup_count`` of ``input_stage`` is never reset
       (``rtl/input_stage.sv:63``)
     - The count wraps to 0 in the cycle that sets ``core_ready`` and holds
       there, so a later reset finds it at its reset value. It differs only
       from power-up or after a reset within the four-cycle wait, and then
       shortens the wait by up to three core cycles. An output shows that
       only if a blanking start or a line completion falls within those
       cycles of the ready moment, which already moves by a few cycles with
       the synchronizers, so a test would fix an outcome that the
       specification leaves free (*Case files* in the specification). Not
       tested.
   * - 14 (seed 2)
     - ``ram_address[6]`` of colour 0 inverted at its register output
       (``rtl/lattice_read.sv:38``)
     - The register drives only the address pins of colour 0's lattices, as
       the write address in blanking and the read address in video. Every
       entry moves to the same other word for writes and reads alike, so each
       read returns what was written for its entry. In memory BIST the
       macros take the collars' address. Sign-off's rule for an address bit
       inverted at every access of a RAM did not set this one aside.
   * - 95 (seed 2, control)
     - ``state == MARCH`` is 1 in ``enable_next``
       (``rtl/mbist_controller.sv:162``)
     - ``bist_enable`` rises one cycle early and stays 1 after the March
       ends. No BIST access goes with those cycles, so ``fail`` and ``done``
       are unchanged. The macros then stay on their BIST pins until the next
       reset, which only functional traffic in memory BIST mode after
       ``done`` could show. The interface defines no such use, and ``func``
       starts with a reset that clears the flag. Not tested.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was run once on a bad input, with the bench built outside the
repository from a copy with one constant changed:

* ``fail`` expected one core edge early (``MBIST_FAIL_EDGES`` 4): five of the
  six fault runs failed, for example ``MBIST fail rose at core edge 1723 to
  1724, not at 1722``. The ``u_ibuf`` port A run passed, because its rise
  allowed edges 1032 and 1033.
* ``fail`` expected one core edge late (6): the ``u_lat_g1``, ``u_obuf0`` and
  ``u_ibuf`` port A runs failed, and the other three passed for the same
  reason. Every fault run failed in one of the two directions.
* ``done`` expected one edge late (``MBIST_DONE_EDGES`` 9): every run failed,
  with ``MBIST done rose at core edge 40971 to 40971, not at 40972``.
* The fault expected in the first session of the two-session run: it failed
  with ``MBIST fail stayed 0 with a fault in u_lat_g1`` and ``MBIST fail is 1
  after 3806 core cycles of session 2``.
* A fault in a macro that does not exist (``+fault=u_eline2``): ``MBIST fail
  stayed 0 with a fault in u_eline2``.
* A cell at word 700 of a 512-word lattice: the model stopped with ``cell
  fault ... needs +fault_address below 512``, and ``+fault_session=3``
  failed the run.

With the bench as committed, sign-off's mutants 5, 16, 15, 106, 94 and 105
were each replayed from the mutated netlists of runs ``so_base_seed1`` and
``so_base_seed2``, and each failed its fault run.

Not checked
~~~~~~~~~~~

The pads are read on ``clk_pix``, so a fault run sees a shift of one core
cycle only when it moves the rise across a ``clk_pix`` edge, as the failed
checks above show. A shift of one address, two core cycles, is always seen.
The fault runs cover six of the eleven collars, so a mutant in the collar of
``u_obuf1`` or of another lattice is caught only where it changes a
fault-free session. The cell fault is a model of a stuck cell read through the
kit's behavioral model, whose write-through path bypasses the array. ``make
mbist-sim`` on the netlist still uses a pin fault.
