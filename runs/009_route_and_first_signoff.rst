Run 009: detailed route and the first whole sign-off run
========================================================

The global-route database of run 008 was routed in detail by ``flow/route.tcl`` with 8 threads, with antenna repair and fill cells. The ECO stage found no violation on the extracted parasitics and passed the database on unchanged, and ``flow/final.tcl`` wrote the final database, the GDS and the views. ``signoff run signoff/t2_estimator.toml -j 8 --record`` then ran every check in both modes on it.

Routing
-------

From ``route.log``::

   [INFO DRT-0199]   Number of violations = 10495.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 213911 filler instances.
   Total wire length = 3294149 um.
   route      slow  setup WNS   0.519 ns  TNS     0.000 ns  hold WNS   0.147 ns  TNS     0.000 ns
   route      fast  setup WNS   3.233 ns  TNS     0.000 ns  hold WNS   0.063 ns  TNS     0.000 ns
   Design area 2502904 um^2 49% utilization.

The first detailed pass took 2 minutes 18 seconds, and three rounds of antenna repair followed, the last with no violation. The route stage's timing is on nominal RC. With the capacitance scaled by 1.12 for the slow corner, as sign-off's maximum RC is, setup read +0.222 ns and hold +0.165 ns (slow) and +0.048 ns (fast).

First sign-off run
------------------

Every check but four passed or failed only on a stale row of ``signoff/pending``. Gate simulation on both netlists, equivalence, crossings, LVS, power, IR drop, placement, routing and antennas passed. The misses were::

   OPEN  electrical   slew/func/slow_1p08V_125C: worst u_weight_table.u_macro/A_ADDR[5] 0.6076 ns (at most 0.5952)
                      capacitance/func/slow_1p08V_125C: 4 pins over; worst place16870/X 352.3 fF (at most 300)
   OPEN  slack        hold/shift/fast_1p32V_m40C: -0.013144 ns, scan_in[0] to u_p1.product_read[14]$_DFF_P_/SCD
   OPEN  clocks       slew/func/typ_1p20V_25C: 183.62 ps (at most 150), u_estimate.u_symbol_control.input_symbol[53]$_DFFE_PP_/CLK
   OPEN  rtl          20 of 6462 registers' next states differ from the RTL: u_estimate.u_time_interpolator.source_zero, u_p1.u_cordic.z[0] ...

Causes and fixes:

- The register with the slow clock edge was left by the tree builder on a trunk net (``clknet_7_37_0_clk_dsp_regs``), 850 um from its buffer. The ECO now moves any register clock pin over 0.16 ns at the slow corner to the nearest leaf net of its tree with room for it. Two registers moved, 83 and 374 um from their new buffers.
- The capacitance misses are long nets on ``sg13g2_buf_1`` (300 fF limit) and four ring-node flops, and the slew miss is a weight-table address driven by a ``sg13g2_buf_2``. A first ECO with ``repair_design`` on the extracted parasitics placed its new buffers by wire-load models and left a 1.2 mm wire on a new ``sg13g2_buf_1``, and one on placement estimates missed the nets that extraction puts over the limit. The ECO now sizes up the driver of every net within 10% of its slew or capacitance limit on the extracted parasitics, which keeps the routed wire. Ten buffers, one OR gate and five ring-node flops were sized up.
- The scan inputs are false paths in ``func`` and so were never repaired for hold. The ECO times them as the shift mode does before its hold repair, which added 4 hold buffers.
- The ``rtl`` misses are two sets of registers that synthesis moves or removes. Yosys folds the CORDIC's iteration counter into the arctangent table and registers the table's output, and bit 7 of the column words (the newest tap's flag) is a constant 1 without reset. Both are listed under ``[[retimed]]`` in the sign-off configuration, with their reasons.

The ECO rerouted 99 nets with no router violation. Its first attempt stopped in legalization, because the resized cells were locked with the rest and overlapped their neighbours. The stage now locks only the cells that the repairs left alone.

The bus report on this database (before the ECO), from ``6_final.buses.rpt``::

   Bus           Bits  Routed (um)    DOUT (um) Setup (ns)  Hold (ns)
   bank0_rdata     64       2002.4       1589.6      1.839      0.165
   bank1_rdata     64       2542.3       1421.2      1.641      0.151
   bank2_rdata     64       1474.0       1298.7      2.074      0.172
   bank3_rdata     64       2177.9       1092.5      1.073      0.165
   table_rdata     60       1619.7       1168.7      4.165      0.149

The kit's DRC deck was still running its two longest rule groups when the ECO finished, with no violation in the five groups, the front end, the back end and the wells that had ended.
