Run 007: placement and clock trees at the derived outline
==========================================================

This run takes the RTL of commit ``8267479`` through ``make place cts`` with 8 threads and the flow of commit ``0bca44f``, on the outline derived at RTL freeze. The floorplan of that RTL holds 2,340,147 um2 of cells and macros after the tie cells and the scan flops are in, so the specification sets the die to 5,121.60 x 1,024.38 um (core 5,098.56 x 1,001.70 um) and the floorplan starts at 45.8%. The bank cluster and the weight table moved 75.6 um east, one TopMetal1 strap pitch, so that the cluster stays near the middle of the longer block.

.. image:: 007_placement.png

A first floorplan with the cluster moved by 84 um stopped in the power grid, because no TopMetal1 strap then crossed the 40 um gap between ``u_bank1`` and the table::

   [WARNING PDN-0178] Remaining channel (3585.1200, 812.4800) - (3624.0000, 1013.2600) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Moving by one strap pitch keeps the grid of the earlier runs around every macro.

Placement
---------

On the RTL of run 003, placement at this outline read -1.109 ns into the extractor's gain product. The path ran from the registered first-carrier flag through the configuration select, the Dy mask and the scattered-pilot test into the gain multiplexer and the 12 x 13 multiplier, 40 cells deep. Commit ``8267479`` registers the grid test of the next carrier with the current one, so the gain select waits only for the first-carrier flag. All twelve bench runs pass on it, and the bench fails in the workload and frames runs when the registered test uses the current column instead of the next one.

From ``place.log`` and ``place_timing.rpt``::

   Scan chain 0: 840 flops        (chains 1 to 5 the same)
   Scan chain 6: 837 flops
   Scan chain 7: 573 flops
   Worst setup slack -0.522 ns, hold -0.646 ns, setup TNS -1.8 ns
   Design area 2387057 um^2 47% utilization.

The worst path left at placement runs from the held gain configuration into the gain product, placed far apart before any repair.

Clock trees
-----------

``flow/cts.tcl`` now leaves ``scan_en`` free after the tree, with the ports' budget from the mean clock arrival, so hold repair also covers the shift paths between neighbouring flops of a chain. The hold margin is 0.1 ns, since routing moved clock arrivals by up to 0.19 ns in run 006. From ``cts_summary.rpt``::

   tree       slow  setup WNS  -1.757 ns  TNS -1013.536 ns  hold WNS  -0.497 ns  TNS   -31.649 ns
   setup      slow  setup WNS   0.022 ns  TNS     0.000 ns  hold WNS  -0.497 ns  TNS   -31.649 ns
   hold       slow  setup WNS   0.022 ns  TNS     0.000 ns  hold WNS   0.104 ns  TNS     0.000 ns
   cts        slow  setup WNS   0.065 ns  TNS     0.000 ns  hold WNS   0.091 ns  TNS     0.000 ns
   cts        fast  setup WNS   2.889 ns  TNS     0.000 ns  hold WNS   0.078 ns  TNS     0.000 ns
   Design area 2494620 um^2 49% utilization.

Setup repair took 42 buffers and 58 resized cells, and hold repair 1,445 buffers (1.0% of the area), against 1,990 endpoints that missed hold before it. From ``cts_macros.rpt``::

   Macro               Read (ns)  Hold slow  Hold fast  Lead (ns)
   u_p1_sample_ram         1.416      0.175      0.099      0.638
   u_p1_product_ram        1.407      0.371      0.090      0.702
   u_bank0                 0.866      0.234      0.092      0.386
   u_bank2                 0.851      0.188      0.104      0.344
   u_bank1                 0.965      0.328      0.118      0.278
   u_bank3                 0.950      0.406      0.132      0.295
   u_weight_table          1.370      0.232      0.105      0.248

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003 and 004 (trial outline)
     - Run 007
   * - Placement WNS
     - -0.316 ns
     - -0.522 ns
   * - Tree WNS, slow
     - -0.081 ns
     - +0.065 ns
   * - Tree hold, slow and fast
     - +0.037 and +0.034 ns
     - +0.091 and +0.078 ns
   * - Utilization after the tree
     - 51%
     - 49%

All figures here rest on placement parasitics. Not run here: routing, extraction, sign-off timing.
