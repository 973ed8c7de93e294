Run 010: ECO and sign-off of the final database
===============================================

The routed database of run 009 was taken through the ECO stage of commit ``d94e359`` (8 threads), then ``make final buses``, and ``signoff run signoff/t2_estimator.toml -j 8 --record`` ran every check in both modes on the result. The project's own scripts ran on the same database. ``signoff/pending`` was empty.

.. image:: 010_final_layout.png

ECO
---

From ``eco.log``::

   before     slow  setup WNS   0.222 ns  TNS     0.000 ns  hold WNS  -0.000 ns  TNS    -0.000 ns
   before     fast  setup WNS   3.308 ns  TNS     0.000 ns  hold WNS  -0.056 ns  TNS    -0.056 ns
   Moved u_estimate.u_symbol_control.input_symbol[53]$_DFFE_PP_/CLK from clknet_7_37_0_clk_dsp_regs to clknet_leaf_95_clk_dsp_regs, 83.2 um from its buffer
   Moved u_ring.g_node[2].u_node.out_data[3]$_DFF_PN0_/CLK from clknet_4_4_0_clk_ring to clknet_leaf_33_clk_ring, 374.1 um from its buffer
   Sized place16870 from sg13g2_buf_1 to sg13g2_buf_2            (16 cells in all)
   [INFO RSZ-0032] Inserted 4 hold buffers.
   Rerouting 99 nets
   [INFO DRT-0199]   Number of violations = 0.
   ECO written to .../eco/5_eco.odb, 0 router violations

The hold figures here include the scan-input paths, which the ECO times as the shift mode does. The final views, each from a session with its own corner alone, then read::

   slow  setup  0.222 ns   hold 0.212 ns
   typ   setup  2.249 ns   hold 0.123 ns
   fast  setup  3.324 ns   hold 0.076 ns

Sign-off
--------

From the run's output::

   PASS  structure    6 of 6     PASS  equiv        6 of 6     PASS  crossings    6 of 6
   PASS  electrical  19 of 19    PASS  slack       39 of 39    PASS  clocks      16 of 16
   PASS  gatesim     24 of 24    PASS  rtl          7 of 7     PASS  power        4 of 4
   PASS  ir           2 of 2     PASS  routing      6 of 6     PASS  lvs         12 of 12
   PASS  drc          3 of 3 items passed, 3903 s
   SIGNOFF PASS t2_estimator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009 (before the ECO)
     - Run 010
   * - Setup, ``func`` slow
     - +0.190 ns
     - +0.207 ns
   * - Hold, worst of both modes
     - -0.013 ns (``shift``, fast, ``scan_in[0]``)
     - +0.076 ns (fast)
   * - Register clock slew, typical
     - 183.6 ps
     - within 150 ps
   * - Slew and capacitance misses
     - 1 and 4 pins
     - none
   * - RTL against the final netlist
     - 20 registers differ
     - proved, 233 of 21,207 points on 20,000 random cycles
   * - Power, IR drop
     - 54.7 mW, 0.16%
     - 54.7 mW, 0.16% (1.9 mV)

The ``rtl`` check passes with the two ``[[retimed]]`` entries. It proves all but 233 of 21,207 compare points, the filter sums and two statistics registers among them, and runs those over 20,000 random cycles.

Own scripts
-----------

::

   PASS scan_shift: 8 chains, longest 840 flops
   PASS four_state: control outputs known on 509 clk_dsp and 115 clk_ring edges after reset
   PASS latency: 9 cycles, the limit is 9            (1,448,916 estimates measured)
   PASS outline, macros, utilization (49.0%), keepouts, pins, scan, layers   (check_floorplan.tcl)

The bus report of the final database is in ``010_buses.txt``: the bank buses run 1,093 to 1,590 um from the farthest DOUT pin to their center registers, with 1.07 to 2.07 ns of setup slack and 0.15 to 0.17 ns of hold slack, and the table bus 1,169 um with 4.17 ns. The whole sign-off output is in ``010_signoff.txt``.

``scripts/port_clocks.tcl`` gives the clock arrival at each port group's registers, which the integration notes list. The first versions of the floorplan check and of this report failed on the final database. The floorplan check did not follow the chains through the delay cells that hold repair put in them, and counted those cells and the antenna diodes in the bank bands as logic. The report read the output registers' Q pins, whose arrival includes the clock-to-output. Both were fixed before the figures above.

Not checked
-----------

- Metal density, which sign-off leaves out unless asked and which the chip's fill must bring within the kit's rules.
- Antennas by the stricter copy of the kit's antenna deck that ``signoff help closing`` (section ihp-sg13g2) gives, which counts a driver joined only by a higher metal as no protection. It ran on the final GDS for 20 minutes and marked two gates, at cumulative ratios of 200.1 (x 2,597 um, y 486 um, in the center column) and 206.5 (x 37 um, y 340 um, at the pin edge of ``u_p1_product_ram``) against the limit of 200. The same notes let a ratio up to 220 stand, and the kit's own deck in sign-off passes. Neither is repaired.
- From a random start, the RTL bench fails in Verilator with ``+verilator+rand+reset+2``: P1 reports at the wrong samples (seed 2) and estimate-path assertions at 6,000 ns (seeds 1 and 3). A probe shows the synchronized ``reset_n`` at 0 from time 0 with no falling edge, so the registers on gated clocks that stay idle during reset keep their random values (``u_p1.sum_1_re`` at -3,030,720 through the reset). Real asynchronous resets act on the level, and sign-off's gate simulation from three random starts passes on both netlists, so this is taken as an artefact of two-state simulation, not of the design.
