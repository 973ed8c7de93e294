Run 008: global route and the congestion map at the derived outline
====================================================================

The clock-tree database of run 007 was taken through the global-route part of ``flow/route.tcl`` with 8 threads. This is the congestion map of the center at the outline derived from the starting utilization of 46% (45.8% at the floorplan, 49% after the tree and its repair).

.. image:: 008_congestion_center.png

The picture is the global-route usage of the center on all signal layers: the column between the bank pairs and the channel between the bank rows, with the four banks dark. Red is full. The stage saved it at 1 um a pixel, and it was reduced for this folder with ImageMagick (``convert -resize 900x -colors 32``).

From ``global_route.rpt`` and ``congestion_center.rpt``::

   Metal2          331120        100906           30.47%             0 /  0 /  0
   Metal3          584938        199458           34.10%             0 /  0 /  0
   Metal4          819727         42569            5.19%             0 /  0 /  0
   Metal5          859041         99751           11.61%             0 /  0 /  0
   Total          2594826        442684           17.06%             0 /  0 /  0
   column   peak   93.3% at 2232 669.6 2239 676.8, mean  62.8%, 4 of 10703 tiles over 90%
   channel  peak  100.0% at 2779 662.4 2786 669.6, mean  68.6%, 311 of 13134 tiles over 90%
   core     peak  100.0% at 2779 662.4 2786 669.6, mean  58.2%, 374 of 69032 tiles over 90%

   grt        slow  setup WNS  -0.712 ns  TNS   -20.206 ns  hold WNS  -0.349 ns  TNS   -46.849 ns
   grt repair slow  setup WNS  -0.116 ns  TNS    -0.516 ns  hold WNS   0.146 ns  TNS     0.000 ns
   grt repair fast  setup WNS   3.058 ns  TNS     0.000 ns  hold WNS   0.023 ns  TNS     0.000 ns

Global routing has no overflow. The peak of the center is 100% of a tile's capacity at the north-west corner of ``u_bank1``, where the channel meets the column and the bank-side registers of ``u_bank1`` turn into the channel. The busiest rows are the channel's edges along the bank pin bands, where each bank's 64 read-data bits and its address and write buses leave the macros. The column itself peaks at 93.3%. Against run 005 at the trial outline (51% after the tree), the channel's tiles over 90% fell from 381 to 311.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005 (trial outline)
     - Run 008 (derived outline)
   * - Overflow
     - 0
     - 0
   * - Channel peak and tiles over 90%
     - 100.0%, 381
     - 100.0%, 311
   * - Column peak
     - 94.1%
     - 93.3%
   * - Setup after repair (global-route estimate)
     - -0.520 ns
     - -0.116 ns
   * - Hold after repair, slow and fast
     - -0.103 and +0.007 ns
     - +0.146 and +0.023 ns

Antenna repair found 90 violations at the global route, inserted 46 jumpers and then 73 diodes, and left none. Setup at the global route reads about 0.5 ns worse than after extraction on this kit, so the -0.116 ns left is for the extracted timing to judge.
