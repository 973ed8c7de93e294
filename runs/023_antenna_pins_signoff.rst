Run 023: diodes on every nearby SRAM pin, and sign-off of the frozen RTL
========================================================================

A clone of commit ``3cc19bf`` took copies of run 021's stages up to the ECO (the RTL ``2f993e4``, the flow of ``a891254`` up to that stage) and ran ``make final buses`` with 8 threads. ``make`` found the antenna stage's inputs changed and ran the antenna and final stages again on run 021's ECO database.

Antenna stage
-------------

The stricter deck marked the same 14 gate areas on the ECO's GDS as in run 021 (7 gates, worst ratio 249.0). For each of the 5 gates inside SRAMs the stage now took every input pin within 3.5 um in x, and for the 2 gates in standard cells the nearest pin, and placed 24 diodes::

   Diode strict_antenna_20 at u_weight_table.u_macro/A_ADDR[5]
   Diode strict_antenna_21 at u_weight_table.u_macro/A_BIST_ADDR[5]
   Diode strict_antenna_22 at _171516_/A1
   Diode strict_antenna_23 at _171516_/A0
   Antenna stage written to .../antenna/5_antenna.odb with 24 diodes, 0 router violations

The stricter deck on the final GDS then marked no gate::

   antenna: 0 gates marked, worst cumulative ratio 0.0, 0 above 220
   PASS antenna: no gate above 220

Which of the neighbouring pins carried the three gates that run 021 left marked was not found out, since the SRAM's layout was not traced.

Sign-off
--------

``signoff run --only bench,size,placement,routing,slack,constrained,exceptions,power --record`` passed its eight checks and wrote ``runs/signoff.csv``. ``signoff run signoff/t2_estimator.toml --release`` then passed every check on the same database (``023_release.txt`` holds every line)::

   PASS  slack        39 of 39 items passed
   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS t2_estimator: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone's folder has no locked limits beside it, so ``lock`` was not applicable there. ``signoff run --only lock`` in the working checkout, whose ``signoff/`` folder is the clone's, passed: ``PASS  lock  2 of 2 items passed``.

The 17 diodes more than in run 021 moved its slacks by less than 0.2 ps, and its power, wire length and cell area by at most 0.01%:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010 (first freeze)
     - Run 013 (release 1.0)
     - Run 023
   * - Setup, ``func`` slow
     - +0.207 ns
     - +0.135 ns
     - +0.104 ns (``returned_column[20]`` to ``tap_value[3][6]``)
   * - Hold, worst of both modes
     - +0.076 ns (fast)
     - +0.044 ns (fast)
     - +0.057 ns (fast, ``table_sram_write_data[12]`` to the weight table's ``A_DIN[12]``)
   * - Logic cells, registers, placed cells
     - 48,200, 6,450, 63,679
     - 49,568, 6,655, 65,172
     - 50,764, 6,880, 67,586
   * - Utilization at the end, wire
     - 49.0%, 3,294 mm
     - 49.5%, 3,363 mm
     - 50.2%, 3,596 mm
   * - Power, IR drop
     - 54.7 mW, 0.16%
     - 56.3 mW, 0.17%
     - 58.6 mW, 0.14% (1.63 mV on VDD)
   * - Port skew, clock slew
     - 0.28 ns, within 150 ps
     - 0.37 ns, 84.9 ps
     - 0.39 ns, 87.8 ps
   * - Throughput, 32K PP2
     - 27,941 cycles
     - 27,949 cycles
     - 27,949 cycles
   * - Latency, bank reads
     - 9 cycles, measured in parts
     - 9 cycles end to end, first reads 11
     - 9 cycles end to end, head columns at most 9
   * - Stricter antenna deck, final GDS
     - two gates at 200.1 and 206.5
     - no gate
     - no gate
   * - Channel tiles over 90% at global route
     - 311
     - 87
     - 523 (run 019's placement)

The bus report (``023_buses.txt``) equals run 021's within 1 ps. Placement is run 019's, so its congestion map (``019_congestion_center.txt``) stands.

Own scripts
-----------

Every script that ``make signoff`` calls after ``signoff run`` was run on this database, one by one, in the clone::

   PASS antenna: no gate above 220
   PASS scan_shift: 8 chains, longest 906 flops
   7 passed, 0 failed                              (floorplan check)
   Report written to .../final/port_clocks_slow.rpt  (and fast; the arrivals are in doc/integration.rst)
   ABSTRACT PASS: 20 checks, 0 failed
   CORRELATION PASS: 14 figures, 0 beyond 0.100 ns   (func, slow; all six mode and corner runs passed)
   PASS four_state: control outputs known on 509 clk_dsp and 115 clk_ring edges after reset
   latency: 219555 bank reads with a plan (cubic 15936, linear 203619), worst 9 cycles
   latency: 644 head columns read from their copies, worst 9 cycles, 0 over 9
   latency: 15 head columns read from the banks after a change of W without a P2, worst 11 cycles
   latency: 16 reads delayed by a bank write, worst 12 cycles
   PASS latency: 9 cycles for every bank read with a plan and 9 for every head column, the limit is 9

The four-state simulation and the latency check read the RTL and the bench, not the layout. The kit's extra DRC rules, which a release run leaves out, were not run on this GDS in this run.

.. image:: 023_final_layout.png
