Run 005: global route and the congestion map of the center
===========================================================

The clock-tree database of run 004 was taken through the global-route part of ``flow/route.tcl`` with 6 threads: layer adjustments, global route on Metal2 to Metal5, repair of setup and hold on the global-route parasitics at both corners, and antenna repair.

.. image:: 005_congestion_center.png

The picture is the global-route usage of the center, the column between the bank pairs and the channel between the bank rows, on all signal layers. Red is full.

From ``global_route.rpt`` and ``congestion_center.rpt``::

   Metal2          309544        101551           32.81%             0 /  0 /  0
   Metal3          545898        197929           36.26%             0 /  0 /  0
   Metal4          766038         42205            5.51%             0 /  0 /  0
   Metal5          805210        104854           13.02%             0 /  0 /  0
   Total          2426690        446539           18.40%             0 /  0 /  0
   column   peak   94.1% at 2700 396 2707 403.2, mean  63.0%, 11 of 10591 tiles over 90%
   channel  peak  100.0% at 2743 381.6 2750 388.8, mean  68.9%, 381 of 12586 tiles over 90%

   grt        slow  setup WNS  -0.913 ns  TNS   -35.353 ns  hold WNS  -0.293 ns  TNS    -8.572 ns
   grt repair slow  setup WNS  -0.520 ns  TNS    -4.958 ns  hold WNS  -0.103 ns  TNS    -0.212 ns
   grt repair fast  setup WNS   3.075 ns  TNS     0.000 ns  hold WNS   0.007 ns  TNS     0.000 ns

Global routing has no overflow. The peak of the center is 100% of the tile capacity at the channel's south edge east of the column, where the bank-side registers of ``u_bank3`` meet the channel, and 381 of the channel's 12,586 tiles are over 90%. The column itself peaks at 94.1%. An earlier trial of the same stage on the run 002 placement, whose banks sent 64 bits each to the center and whose filter had 6 taps, had 656 channel tiles over 90%. The narrower bank buses and the smaller filter together took that down to 381. The trial is not a record of its own, since its RTL is superseded.

This map is at 51% utilization, the plan's trial outline after the tree, not at the 46% of the starting utilization. The map at 46% follows the outline derived at RTL freeze.

Setup at global route reads about 0.5 ns worse than after extraction, as the closing notes for this kit say, and the worst paths left are the extractor's gain product that commit ``6b1c019`` shortens. Antenna repair left no violation at the global route.

Not run here: detailed routing, extraction, sign-off timing.
