Run 003: placement after the interpolator fix, filter size 4
============================================================

The RTL of this commit, with ``FILTER_TAPS`` = 4 and the coefficient lookup moved ahead of the center input register, was taken through ``make place`` (8 threads) on the same floorplan as run 002. Timing is at slow_1p08V_125C with ideal clocks, placement parasitics, 5% derates and 0.27 ns of setup uncertainty, before any timing repair.

.. image:: 003_placement.png

From ``synth_stat.txt`` and ``place.log``::

   99296  2.69E+06 cells          51,499 of them ABC buffers and ties
   6473   3.17E+05   sg13g2_dfrbpq_1
   Worst setup slack -0.316 ns, hold -0.641 ns, setup TNS -2.0 ns
   Design area 2383493 um^2 49% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002 (F = 6)
     - Run 003 (F = 4)
   * - Logic cells, without ABC buffers and ties
     - 54,323
     - 47,797
   * - Flops
     - 7,465
     - 6,473
   * - Setup WNS / TNS (ns)
     - -0.752 / -8.2
     - -0.316 / -2.0
   * - Hold WNS (ns), before repair
     - -0.633
     - -0.641
   * - Utilization, cells and macros over the core
     - 51.9%
     - 49%
   * - ``u_time_interpolator.product``
     - -0.752
     - +0.296
   * - ``u_symbol_control.expected_index``
     - -0.095
     - above +1.0

The worst path is now the pilot extractor's gain product (-0.316 ns), whose first-carrier decode of ``carrier_index`` sits in front of the multiplier. The next is the tap network's window write (-0.046 ns), of which about 1.8 ns are two weak buffers on long wires that repair will size. Both are within the 5% of the period (0.46 ns) that placement may miss by before the clock tree and repair.

The bank lanes are now chosen at the bank side, so each bank sends 20 bits to the center rather than 64. The P2 delay line sits west of ``u_bank0``, next to the bank-0 lane select that it feeds.

Not run: clock tree, routing, hold repair, IR drop, the congestion map.
