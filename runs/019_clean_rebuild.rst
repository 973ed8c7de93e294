Run 019: clean rebuild of the frozen RTL
========================================

A clone of commit ``2f993e4``, whose RTL indexes the head copies' write flags in one dimension so that Icarus compiles it, ran ``make final buses`` with 8 threads from an empty build folder. The change is equivalent in function, but synthesis gives a different netlist (250 more cells after ABC), so placement differs from run 017.

Placement and routing
---------------------

The placement is a different draw from the same floorplan. Symbol control lands far from the ``fft_*`` pins, and the worst path at placement, before repair, runs from an FFT input to ``fft_ready``::

   u_estimate.u_symbol_control.fft_ready$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.47   10.35   -1.88 (VIOLATED)

The statistics and the interpolator fill the east half of the channel, and the channel holds 523 tiles over 90% at global route against 67 in run 017 (``019_congestion_center.txt``)::

   column   peak   97.1% at 2743 432 2750 439.2, mean  64.8%, 34 of 10703 tiles over 90%
   channel  peak  100.0% at 2779 352.8 2786 360, mean  73.6%, 523 of 13134 tiles over 90%

.. image:: 019_congestion_center.png

Global routing had no overflow, and detailed routing left no violation::

   cts        slow  setup WNS  -0.077 ns  TNS    -0.149 ns  hold WNS   0.118 ns
   grt repair slow  setup WNS  -0.391 ns  TNS    -1.167 ns  hold WNS   0.097 ns
   route      slow  setup WNS  -0.146 ns  TNS    -0.187 ns  hold WNS   0.052 ns
   route      fast  setup WNS   3.009 ns  TNS     0.000 ns  hold WNS  -0.039 ns
   before     slow  setup WNS  -0.445 ns  TNS    -1.475 ns  hold WNS   0.070 ns

First ECO
---------

The ECO sized 14 cells and brought the worst path to +0.004 ns in its own timing. The antenna stage then marked 14 gates on the ECO's GDS, four of them above 220 (worst 249.0), and placed 7 diodes. ``signoff run --only bench,size,placement,routing,slack,constrained,exceptions,power --record`` on the final database failed on setup::

   FAIL  slack        38 of 39 items passed, 137 s
         fail setup/func/slow_1p08V_125C: -0.076771 ns (at least 0), fft_carrier[13] to u_estimate.u_symbol_control.fft_ready$_DFFE_PN0P_/D; 2 of 14524 endpoints miss, by 0.0845 ns in all

The path passes an input hold delay cell (0.62 ns) and a ``sg13g2_nand2b_2`` that drives 323 fF across the block (1.32 ns). The flow's slow SPEF already carries sign-off's capacitance factor of 1.12, so the 0.08 ns between the two timers was not explained in this run. Commit ``741713d`` repairs setup in the ECO with 0.1 ns of margin, and the ECO, antenna and final stages ran again on the same routed database.

Second ECO and sign-off
-----------------------

With 0.1 ns of margin the ECO sized 25 cells and reported +0.108 ns, and the antenna stage again placed 7 diodes. The bus report (``019_buses.txt``) gives bank buses of 927 to 2,273 um from the farthest DOUT pin, with 1.73 to 2.75 ns of setup slack, and the table bus 1,104 um with 4.08 ns. The recording run failed on the same path::

   FAIL  slack        38 of 39 items passed, 154 s
         fail setup/func/slow_1p08V_125C: -0.034029 ns (at least 0), fft_carrier[8] to u_estimate.u_symbol_control.fft_ready$_DFFE_PN0P_/D; 1 of 14524 endpoints miss, by 0.03403 ns in all

so ``runs/signoff.csv`` was not renewed, and the release run was stopped. The other checks of the recording run passed (size, placement, bench, routing, exceptions, constrained and power), with 50,764 logic cells and 6,880 registers, 67,565 placed cells, 50.2% utilization, 3,596 mm of wire, 58.6 mW and hold +0.056 ns.

.. image:: 019_final_layout.png

The cause was then found by timing the final database in OpenROAD both ways. The port budgets count from the mean clock arrival at the registers, which the SDC takes when it is read, and the ECO reads the SDC before the SPEF::

   SDC read before the SPEF   fft_ready/D   12.03   11.97    0.06 (MET)
   SDC read after the SPEF    fft_ready/D   12.03   12.07   -0.04 (VIOLATED)

Without parasitics the mean arrival is early, so every input path looked about 0.1 ns better in the ECO than at sign-off. Commit ``6242fac`` reads the constraints again after the SPEF in the ECO and sets the margin to 0.05 ns, which covers the 0.048 ns that the worst path lost between the repair and the final database.

The project's own scripts on this database, one by one as ``make signoff`` calls them::

   PASS scan_shift: 8 chains, longest 906 flops
   PASS four_state: control outputs known on 509 clk_dsp and 115 clk_ring edges after reset
   PASS latency: 9 cycles for every bank read with a plan and 9 for every head column, the limit is 9
   PASS pins: 255 pins on their edges in file order
   PASS scan: 6880 scan flops, 0 plain flops, chain lengths 906 906 906 906 906 906 903 541
   CORRELATION PASS: 14 figures, 0 beyond 0.040 ns          (func, typ; all six mode and corner runs passed)

What was not run
----------------

The release run was stopped after its first seven checks, so DRC, LVS, IR drop, the electrical checks and the gate simulation were not run on this database. The ECO of commit ``6242fac`` had not finished when this record was written.
