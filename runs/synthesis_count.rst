Cell count at first synthesis
=============================

The first synthesis of the whole chip counted the cells at each candidate count
of the lattice entry. Each count comes from ``make synth`` (Yosys with
``read_slang``, clock gates mapped to ``sg13g2_slgcp_1``, the project's ABC
script at 9430 ps and the slow library) on the RTL of commit e7d0db2, with only
``CANDIDATES`` changed in ``tailorbird_pkg``. The totals include the 99 pads and
the SRAM macros. Buffers are those that ABC leaves, which the floorplan stage
removes before placement.

.. list-table::
   :header-rows: 1

   * - ``CANDIDATES``
     - Cells
     - Buffers
     - Without buffers
     - SRAM macros
     - Flip-flops
   * - 3
     - 16,801
     - 934
     - 15,867
     - 11
     - not recorded
   * - 4
     - 22,122
     - 1,363
     - 20,759
     - 11
     - 3,374
   * - 5
     - 34,008
     - 7,352
     - 26,656
     - 14
     - not recorded
   * - 6
     - 42,422
     - 9,238
     - 33,184
     - 14
     - not recorded

Five candidates come nearest the planned 30,000 cells (4,008 over with
buffers, 3,344 under without), and six are about as near without buffers
(3,184 over). Both add a third 512x64 lattice to each colour, which makes 14
SRAMs against the eleven that the chip is specified with, and a stack of nine
lattices with their colour bands (about 3,250 um) that does not fit the
2300 um centre column of the trial core.

The design stays at the planned four candidates for now. Moving to five needs a
floorplan with room for the third lattice of each colour, and it is open. The
count at four candidates is 26% under the planned 30,000, and the locked bound
of 1.5 times 60,000 cells is far away at every setting.

Nothing was added to or removed from the function to move the count.
