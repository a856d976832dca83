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

The survivors left are memory BIST mutants that only a faulty memory shows
(the bench cannot inject one), an inverted address bit that permutes the error
line's addresses alike for every access, an extra error-line read whose data is
never selected, and three registers whose reset every later use overrides. With
``--seed 2`` the bench catches 25 of 30, so the bar is met by one mutant and
another draw can miss it.
