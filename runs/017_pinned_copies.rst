Runs 017 and 018: head copies pinned at the banks, and a clean rebuild
======================================================================

Run 017 took the RTL of commit ``9f8be76`` through ``make final buses`` with 8 threads and the flow of commit ``4e6f68d``, which pins each bank's head copies outside its register band (run 016). Every stage ran from synthesis at that commit, in the usual build folder. Run 018 cloned commit ``0ee8a96`` (the same RTL and stage inputs, and ``make views`` with the typical corner) into an empty build folder, ran ``make final buses``, then ``signoff run --release`` and the project's own scripts one by one as ``make signoff`` calls them. Run 018 repeats run 017 exactly: the DEF, the netlist and the SPEF bodies are identical, and the GDS differs only in its time stamps.

.. image:: 017_final_layout.png

Placement and routing
---------------------

The head copies now sit in two rows behind each bank's output registers, and the bank controller's cluster in the channel is gone. From ``cts_summary.rpt``, ``route_summary.rpt`` and ``eco_summary.rpt``::

   cts        slow  setup WNS  -0.010 ns  TNS    -0.010 ns  hold WNS   0.136 ns
   grt        slow  setup WNS  -0.742 ns  TNS   -11.229 ns  hold WNS  -0.464 ns
   grt repair slow  setup WNS  -0.044 ns  TNS    -0.110 ns  hold WNS   0.207 ns
   route      slow  setup WNS   0.300 ns  TNS     0.000 ns  hold WNS   0.035 ns
   route      fast  setup WNS   3.020 ns  TNS     0.000 ns  hold WNS   0.016 ns
   before     slow  setup WNS  -0.029 ns  TNS    -0.029 ns  hold WNS  -0.006 ns
   [INFO RSZ-0032] Inserted 30 hold buffers.

The center's congestion falls below that of release 1.0 (``017_congestion_center.txt``)::

   column   peak  100.0% at 2477 518.4 2484 525.6, mean  61.4%, 28 of 10703 tiles over 90%
   channel  peak  100.0% at 2477 518.4 2484 525.6, mean  69.0%, 67 of 13134 tiles over 90%

.. image:: 017_congestion_center.png

The antenna stage marked two gates on one net at a ratio of 204.3 and placed one diode. The stricter deck then marked no gate on the final GDS.

The bus report (``017_buses.txt``) gives bank buses of 735 to 2,190 um from the farthest DOUT pin to the center register, with 2.23 to 2.65 ns of setup slack, and the table bus 1,483 um with 4.31 ns. The paths from the head copies to the interpolator's center input keep 2.13 ns of setup slack at the slow corner and 0.09 ns of hold at the fast corner, and the copies' own write paths 5.16 ns. The bus report covers the bank output registers only.

Sign-off
--------

``signoff run signoff/t2_estimator.toml --release`` on run 018 passed every check but one::

   PASS  electrical   19 of 19 items passed, 178 s
   PASS  slack        39 of 39 items passed, 180 s
   PASS  drc          3 of 3 items passed, 1178 s
   FAIL  record       10 of 16 items passed, 0 s
         fail power_mw: 58.962, recorded as 56.27 (within 1.13)
         fail synth_cells: 1.0544e+05, recorded as 1.0305e+05 (within 2.06e+03)
   SIGNOFF FAIL t2_estimator (not signed off): 28 passed; failed: record

``runs/signoff.csv`` still held the figures of run 013, and the head copies changed six of them beyond their tolerance. The figures must be recorded again from the new database before a release run can pass.

The project's own scripts::

   PASS scan_shift: 8 chains, longest 906 flops
   FAIL four_state: Icarus could not compile the design, see build/four_state/compile.log
   PASS latency: 9 cycles for every bank read with a plan and 9 for every head column, the limit is 9
   PASS pins: 255 pins on their edges in file order
   PASS scan: 6880 scan flops, 0 plain flops, chain lengths 906 906 906 906 906 906 903 541
   antenna: 0 gates marked, worst cumulative ratio 0.0, 0 above 220
   ABSTRACT PASS: 20 checks, 0 failed
   CORRELATION PASS: 14 figures, 0 beyond 0.040 ns          (func, typ; all six mode and corner runs passed)

Icarus 13 rejected two constructs of the new bank controller::

   rtl/bank_controller.sv:226: error: A reference to a net or variable (`bank') is not allowed in a constant expression.
   rtl/bank_controller.sv:354: error: Array/part index expressions must be constant here.

The first is ``head_write[bank][slot]``, two variable indices into a packed two-dimensional array, and the second a variable index into a struct member in the head-word assertion. Commit ``2f993e4`` indexes the write flags in one dimension and copies the tap flags in the assertion, and the four-state simulation then passes. The synthesized netlist changes with it (250 more cells after ABC), so run 019 takes that commit through the flow again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013 (release 1.0)
     - Runs 017 and 018
   * - Setup, ``func`` slow
     - +0.135 ns
     - +0.096 ns
   * - Hold, worst of both modes
     - +0.044 ns (fast)
     - +0.070 ns (fast)
   * - Logic cells, flops, placed cells
     - 49,568, 6,655, 65,172
     - 50,639, 6,880, 67,039
   * - Utilization at the end, wire
     - 49.5%, 3,363 mm
     - 50.1%, 3,531 mm
   * - Power, IR drop
     - 56.3 mW, 0.17%
     - 59.0 mW, 0.11% (1.31 mV)
   * - Port skew, clock slew
     - 0.37 ns, 84.9 ps
     - 0.43 ns, 101.3 ps
   * - Channel and column tiles over 90%
     - 87 and 27 (run 012)
     - 67 and 28
   * - Bank buses, farthest DOUT pin and setup slack
     - 815 to 2,313 um, 1.60 to 2.16 ns
     - 735 to 2,190 um, 2.23 to 2.65 ns
   * - Latency
     - 9 cycles for planned reads, first reads 11
     - 9 cycles for planned reads, head columns at most 9
   * - Throughput, 32K PP2
     - 27,949 cycles
     - 27,949 cycles

What was not run
----------------

Run 017's ``make signoff`` in the usual build folder was stopped in the kit's extra DRC rules, once run 018 had shown the four-state failure, so the extra rules were not run on this GDS. The figures above were not recorded in ``runs/signoff.csv``.
