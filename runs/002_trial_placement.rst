Run 002: trial placement on the planned floorplan
=================================================

The RTL of commit ``76ae598`` with ``FILTER_TAPS`` = 6 was synthesized and taken through the project's floorplan and placement stages (``make place``, 8 threads) at the plan's core of 4,930 x 986 um, with the macros at the specification's positions, scan flops in eight chains and the power grid. Timing is at slow_1p08V_125C with ideal clocks, placement parasitics, 5% derates and 0.27 ns of setup uncertainty. The stage runs no timing repair.

.. image:: 002_trial_placement.png

Flops are coloured by unit (blue P1, cyan ring, orange extractor, red bank controller and read sequencer, purple interpolator, green filter, tap network and P2 delay line, yellow weights, brown statistics, pink symbol control). Other cells are grey and the SRAMs dark.

From ``place.log``::

   Worst setup slack -0.752 ns, hold -0.633 ns, setup TNS -8.2 ns
   Design area 2523478 um^2 52% utilization.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - ``u_bank_controller.center_column`` to ``u_time_interpolator.product_im`` (coefficient table, then multiplier)
     - -0.752
   * - ``u_symbol_control.expected_index``
     - -0.095
   * - bank read, SRAM clock to ``bank_output`` (7.651 ns access with derate)
     - +0.860
   * - weight table read to ``read_word``
     - +1.167
   * - P1 SRAM reads
     - +0.62 and +0.73

Hold is -0.633 ns at 217 endpoints, mostly SRAM data-input hold, which the flow does not repair before the clock tree.

Diagnosis. The worst path looks up the Lagrange coefficients from the column's fraction in the same cycle as the 10 x 14 multiplication. The coefficients depend only on d, Dy and the mode, which are known when the read is issued, so the lookup can move ahead of the center input register without changing the 9-cycle bound. The bank read closes by 0.86 ns with the output registers held in the band at each bank's pins, as planned.

The picture shows what the plan's center column does not hold. The filter, tap network and P2 delay line spread west of ``u_bank0`` and over the east end beside the weight flops, because the center logic is about 40% larger than the plan's estimate (run 001). The estimate registers stay at the south pins. This is the concern of review finding B1, and it is open until the outline is fixed at RTL freeze from the measured area.

Fix that followed: the coefficient lookup moves one stage earlier, the symbol controller's index compare is shortened, and the filter size drops to 4 (run 001).

Not run: clock tree, routing, hold repair, IR drop, the congestion map.
