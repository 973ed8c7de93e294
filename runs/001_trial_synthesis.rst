Run 001: trial synthesis and the filter size
============================================

The full RTL was synthesized in ORFS (Yosys with slang, ``ABC_AREA = 1``, mapped at slow_1p08V_125C) twice, at ``FILTER_TAPS`` = 6 and 4, from the RTL of commit ``a33b49b``. Logic cells are counted without the ABC buffers, which the floorplan stage removes, and without the two tie cells.

.. list-table::
   :header-rows: 1

   * - ``FILTER_TAPS``
     - Cells in the netlist
     - ABC buffers
     - Logic cells
     - Flops
     - Cell area without buffers
   * - 6
     - 112,443
     - 58,118
     - 54,323
     - 7,465
     - 823,079 um2
   * - 4
     - 101,175
     - 52,369
     - 48,804
     - 6,647
     - about 735,000 um2

From ``synth_stat.txt``::

   F = 6   112443  2.9E+06 cells      7465 sg13g2_dfrbpq_1
   F = 4   101175  2.76E+06 cells     6647 sg13g2_dfrbpq_1

The plan expected about 32,000 cells. Both sizes are well above it and well below the limit of 64,000 planned cells (96,000 for the size check). The filter size is set to 4, the size nearest the plan. The rest of the excess is arithmetic: the 8 interpolator and 8 filter multipliers, the statistics' three multipliers and the P1 detector's shared complex multiplier and CORDIC, with about 6,600 flops. Nothing was added to reach a size and nothing was removed to reach one.

Not checked here: timing, which the placement runs judge.
