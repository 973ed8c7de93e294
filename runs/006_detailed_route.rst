Run 006: detailed route
=======================

The global-route database of run 005 was routed in detail by ``flow/route.tcl`` (6 threads), with up to three rounds of antenna repair, and filled with fill cells only. The stage wrote ``5_route.odb`` and its DEF before extraction. It took 75 minutes from the clock-tree database on a loaded machine.

From ``route.log``::

   [INFO DRT-0199]   Number of violations = 11566.      (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 197942 filler instances.
   Total wire length = 3317727 um.
   Design area 2496294 um^2 51% utilization.

The router ended with no violation and no antenna violation. Metal3 carries 1,460 mm of the 3,318 mm of wire, Metal2 792 mm, Metal5 758 mm and Metal4 307 mm.

The stage's own timing line read the global-route estimates again, because ``extract_parasitics`` alone does not annotate the timer. The routed database was therefore timed in a separate session with the extraction written as SPEF and read back at both corners (nominal RC at both, from the platform's rules)::

   route      slow  setup WNS   0.276 ns  TNS     0.000 ns  hold WNS  -0.187 ns  TNS    -3.161 ns
   route      fast  setup WNS   3.216 ns  TNS     0.000 ns  hold WNS  -0.102 ns  TNS    -3.833 ns

Setup is met at the slow corner with 0.276 ns to spare, the tightest paths being the tap network's window write and the extractor's gain product. Hold misses by up to 0.19 ns after routing, on scan inputs in the P1 detector and on tap-network data inputs, where routing moved the clock arrivals that the tree stage had balanced. These are for the ECO stage on the routed database, which has not run yet. ``flow/route.tcl`` now writes the SPEF and reads it back, so its next run reports extracted timing itself.

``scripts/bus_report.tcl`` was run on this database and crashed inside OpenSTA while reading the points of a path end, so there is no bus figure yet.

Not run: the ECO stage, the final views, the sign-off run with maximum and minimum RC, DRC and LVS, IR drop.
