Run 004: clock trees and repair after placement
===============================================

The placed database of run 003 (RTL of commit ``746bafe``) was taken through ``flow/cts.tcl`` with 6 threads. The stage buffers the scan enable nets, takes the SRAM clock pins off the tree builder, builds both trees with leaf clusters of 8 and buffers every 100 um, hangs the SRAM clock pins back on the register tree, sources the SDC again with the tree built, and repairs setup and then hold at the slow and fast corners with both corners' Liberty, SRAMs included.

From ``cts_summary.rpt`` (slow and fast, placement parasitics)::

   tree       slow  setup WNS  -0.459 ns  TNS    -5.671 ns  hold WNS  -0.595 ns  TNS   -34.113 ns
   tree       fast  setup WNS   2.745 ns  TNS     0.000 ns  hold WNS  -0.368 ns  TNS   -98.245 ns
   setup      slow  setup WNS  -0.102 ns  TNS    -0.102 ns  hold WNS  -0.595 ns  TNS   -34.113 ns
   hold       slow  setup WNS  -0.102 ns  TNS    -0.102 ns  hold WNS   0.051 ns  TNS     0.000 ns
   cts        slow  setup WNS  -0.081 ns  TNS    -0.242 ns  hold WNS   0.037 ns  TNS     0.000 ns
   cts        fast  setup WNS   2.727 ns  TNS     0.000 ns  hold WNS   0.034 ns  TNS     0.000 ns
   Design area 2491089 um^2 51% utilization.

From ``cts_macros.rpt``, the SRAMs at the slow corner (read-path setup slack, and input hold at both corners)::

   Macro               Read (ns)  Hold slow  Hold fast  Lead (ns)
   u_bank0                 1.037      0.065      0.042      0.396
   u_bank2                 1.006      0.037      0.095      0.373
   u_bank1                 0.973      0.144      0.052      0.268
   u_bank3                 0.978      0.204      0.057      0.274
   u_weight_table          1.254      0.245      0.051      0.202

Hold closes at both corners, the SRAM data-input hold included. The bank reads keep about 1 ns of slack with the banks' clocks 0.27 to 0.40 ns ahead of their output registers.

The one path left at the slow corner ran from the registered carrier index through the extractor's first-carrier decode into its gain product (-0.081 ns). Commit ``6b1c019`` registers the decode with the carrier. That RTL has not been through the flow yet.

Not run here: routing, extraction, the sign-off timing.
