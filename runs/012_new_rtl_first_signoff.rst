Run 012: the RTL of the second freeze through the flow, and its first sign-off
===============================================================================

The RTL of commit ``5c6dbc7`` (read scheduling by plan, continual-pilot flag and output, tap 0's flag as a constant) went through ``make final`` with 8 threads and the flow of commit ``54a6361``, on the fixed outline. Synthesis, floorplan and placement ran from commit ``5c6dbc7``, whose inputs to those stages equal those of ``54a6361``, and the stages from the clock tree on were started again at ``54a6361`` after the shared fill step was added. A new antenna stage ran between the ECO and the final stage. ``signoff run signoff/t2_estimator.toml --record`` then ran every check in both modes.

Synthesis and placement
-----------------------

Synthesis gives 49,568 logic cells and 6,655 registers without the ABC buffers and ties (sign-off's count), against 48,200 and 6,450 at the first freeze. The continual queue adds about 1,900 cells and 272 flops, and the grid registers and one window slot go. The placed design fills 47.2% of the core (``scripts/check_floorplan.tcl``), and 255 pins stand on their edges in file order, 36 more than before (``fft_cp`` and ``est_cp_*``).

The worst path at placement is the pilot extractor's gain product, as in runs 003 and 007::

   Startpoint: u_estimate.carrier_first$_DFF_P_
   Endpoint: u_estimate.u_pilot_extractor.product_im_1[22]$_DFFE_PP_
                                    -0.608   slack (VIOLATED)

The five worst paths at placement all end in that product. None of them passes the planner's lag compare, which now sits ahead of the bank read address.

Clock tree, routing and ECO
---------------------------

From ``cts_summary.rpt``, ``route_summary.rpt`` and ``eco.log``::

   tree       slow  setup WNS  -2.980 ns  TNS  -855.606 ns  hold WNS  -0.827 ns
   cts        slow  setup WNS  -0.008 ns  TNS    -0.008 ns  hold WNS   0.095 ns
   grt        slow  setup WNS  -0.672 ns  TNS   -23.703 ns  hold WNS  -0.395 ns
   grt repair slow  setup WNS  -0.264 ns  TNS    -1.266 ns  hold WNS   0.159 ns
   route      slow  setup WNS   0.186 ns  TNS     0.000 ns  hold WNS   0.070 ns
   route      fast  setup WNS   3.085 ns  TNS     0.000 ns  hold WNS   0.025 ns
   [INFO RSZ-0032] Inserted 39 hold buffers.
   ECO written to .../eco/5_eco.odb, 0 router violations

The slack after the tree is that of the scan enable, which the flow leaves free so that shift paths get hold repair. Its 1,347 ``SCE`` endpoints were repaired to -0.008 ns. Global routing had no overflow. The center channel peaks at 100% with 87 tiles over 90%, against 311 at the first freeze, and the column peaks at 97.1% (``012_congestion_center.txt``).

.. image:: 012_congestion_center.png

Antenna stage
-------------

The stricter antenna deck on the ECO's layout marked one SRAM input, and the stage placed a diode beside it::

   antenna: gate at (3226.400, 682.150) um, ratio 203.5, 5 rules
   Gate area at (3226.400, 682.150) um, ratio 203.5: u_bank1.u_macro/A_DIN[33] on net net20329
   Diode strict_antenna_0 at u_bank1.u_macro/A_DIN[33]

The stage was first tried on the ECO database of run 010, where the deck had marked ``u_p1_product_ram.u_macro/A_DIN[2]`` (206.5) and ``_128983_/A`` (200.1). With a diode at each, the deck marked no gate on the repaired layout.

Sign-off
--------

The run ended ``SIGNOFF FAIL t2_estimator (not signed off): 28 passed; failed: electrical``. Setup slack was +0.097 ns (``func``, slow, ``fft_carrier[0]`` to the weight store's read counter) and hold +0.044 ns (fast, ``fft_carrier[13]`` to its input register), with 56.3 mW and 0.17% of IR drop. Every check passed except one electrical item in both modes::

   FAIL  electrical   17 of 19 items passed, 242 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_weight_table.u_macro/A_DOUT[16] 68.07 fF (at most 64)

The weight table's read bus is one of the longest in the block, and sign-off counts any antenna diode on it as load. The ECO sized drivers near their limits, but it skipped macros, which cannot be sized. Commit ``cdee9eb`` makes the ECO place a buffer at each SRAM output within 10% of its capacitance limit, and run 013 takes the same routed database through the changed ECO.

The project's own scripts passed on this database: the scan shift simulation (8 chains, longest 874 flops), the four-state simulation, the latency check (9 cycles for every read with a plan over 217,347 reads, 11 cycles for the 469 first reads of a symbol) and the floorplan check.
