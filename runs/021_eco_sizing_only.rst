Run 021: ECO by sizing alone, with slow stages buffered
========================================================

A clone of commit ``a891254`` took copies of run 019's stages up to routing (the RTL ``2f993e4`` and the same stage inputs) and ran ``make final buses`` with 8 threads. ``make`` found the ECO's inputs changed and ran the ECO, the antenna stage and the final stage again on run 019's routed database, as run 020 did.

Why run 020 missed
------------------

Run 020's path to ``frequency_sum[28]`` read +0.038 ns on the routed database and -0.006 ns at sign-off after the ECO. The ECO had worked on it, since it lay inside the 0.05 ns margin, and the only changes on the path were its three pin swaps::

   stage                 routed database           final database
   _164011_ xnor2_1      B   1.227 ns               A   1.236 ns
   _164055_ o21ai_1      A1  0.490 ns               A2  0.491 ns
   _164505_ nand4_1      A   0.361 ns               B   0.385 ns

The same three swaps, made by hand on run 019's routed database with its extracted parasitics read, raised the path's slack in OpenROAD from +0.038 to +0.069 ns, where sign-off read -0.006 ns. The report shows why: the swapped pins lose their nodes in the parasitics, so the wire to ``_164505_/B`` read 0.000 ns against 0.014 ns before, with a sharper edge. The repair therefore trusted gains that the routed wire did not give.

The path's slowest stage, the ``sg13g2_xnor2_1`` ``_164011_``, drives 0.122 pF with a 1.56 ns edge and takes 1.24 ns. The kit has no larger xnor2, so sizing cannot speed it.

Commit ``a891254`` changes the ECO in two ways. It repairs setup by sizing alone, and after that repair it buffers each gate that has no larger size and drives an edge over 0.5 ns on a path within 0.1 ns of the margin, with an ``sg13g2_buf_4`` at the driver's pin.

ECO
---

Sizing alone left the worst path at +0.018 ns in the ECO's own timing, under its 0.05 ns margin, on ``fft_ready``::

   final |       0 |      24 |        0 |      0 |     0 |    +0.0% |    0.018 | ... | u_estimate.u_symbol_control.fft_ready$_DFFE_PN0P_/D

The buffering step then found four slow stages, among them the xnor2 of run 020's miss and an ``sg13g2_nand2b_2`` on the path to ``fft_ready``::

   Slow stage _155971_/Y (sg13g2_nand2b_2): 1.581 ns edge on a path with 0.018 ns of slack
   Slow stage _139812_/Y (sg13g2_o21ai_1): 1.187 ns edge on a path with 0.079 ns of slack
   Slow stage _164011_/Y (sg13g2_xnor2_1): 1.594 ns edge on a path with 0.094 ns of slack
   Slow stage _138968_/Y (sg13g2_o21ai_1): 1.101 ns edge on a path with 0.105 ns of slack

With 6 cells sized for slew and capacitance, 24 for setup, 4 stage buffers and 4 hold buffers, 122 nets were routed again, with no router violation. Extracted and timed in OpenROAD, the ECO's database read +0.103 ns of setup and +0.056 ns of hold, with ``frequency_sum[28]`` at +0.185 ns.

The antenna stage marked the same 14 gates on the ECO's GDS as in runs 019 and 020 (worst ratio 249.0) and placed 7 diodes, with no router violation.

Sign-off
--------

``signoff run --only bench,size,placement,routing,slack,constrained,exceptions,power --record`` on the final database::

   PASS  size         2 of 2 items passed, 13 s
   PASS  placement    3 of 3 items passed, 24 s
   PASS  bench        16 of 16 items passed, 35 s
   PASS  slack        39 of 39 items passed, 140 s
   PASS  exceptions   3 of 3 items passed, 209 s
   PASS  constrained  19 of 19 items passed, 209 s
   PASS  power        4 of 4 items passed, 289 s
   PASS  routing      6 of 6 items passed, 342 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared

It wrote ``runs/signoff.csv``: setup +0.103 ns (``returned_column[20]`` to ``tap_value[3][6]``), hold +0.056 ns (fast, ``table_sram_write_data[12]`` to the weight table's ``A_DIN[12]``), 58.6 mW, 3,596 mm of wire.

``signoff run signoff/t2_estimator.toml --release`` then passed every check on the same database (``021_release.txt`` holds every line)::

   PASS  slack        39 of 39 items passed, 199 s
   PASS  lvs          12 of 12 items passed, 1235 s
   PASS  gatesim      24 of 24 items passed, 1257 s
   PASS  drc          3 of 3 items passed, 1268 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  ir           2 of 2 items passed, 1315 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS t2_estimator: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone's folder has no locked limits beside it, so ``lock`` was not applicable in this run; CI compares the lock. IR drop is 0.136% (1.63 mV) on VDD and 0.099% on VSS, port-register skew 0.389 ns and the worst register clock slew 87.8 ps.

The project's own scripts that read the layout passed on the final database, all but the stricter antenna deck: the scan shift simulation (8 chains, longest 906 flops), the floorplan check (7 of 7), the clock arrival at the port registers at both corners, the abstract read-back (20 checks) and the timing-model correlation in both modes at all three corners (within 0.100 ns at slow, 0.040 ns at typical and 0.025 ns at fast, the script's bounds). The stricter antenna deck on the final GDS failed::

   antenna: gate at (1811.510, 720.197) um, ratio 207.7, 6 rules
   antenna: gate at (3156.510, 302.370) um, ratio 239.5, 4 rules
   antenna: gate at (4023.460, 865.317) um, ratio 210.3, 5 rules
   antenna: 6 gates marked, worst cumulative ratio 239.5, 2 above 220
   FAIL antenna: gates above 220

(each gate is listed twice, once for each of its two areas, and only the first line of each pair is shown). All three lie inside SRAMs, and their ratios are those that the deck gave on the ECO's layout, so the diodes that the antenna stage put on the nearest pins (``u_bank0`` ``A_ADDR[6]``, ``u_bank3`` ``A_ADDR[6]``, ``u_weight_table`` ``A_BIST_ADDR[5]``) did not reach them. The other four gates that the stage treated were no longer marked. The SRAM's pins stand 0.51 um apart, in pairs such as ``A_ADDR[6]`` and ``A_BIST_ADDR[6]``, and the stage does not trace the SRAM's layout from a gate to a pin. Commit ``3cc19bf`` therefore puts a diode on every input pin within 3.5 um in x of a gate inside an SRAM: 24 diodes for the 7 gates of this ECO layout. Run 023 takes that stage on this run's ECO database.

Because of that failure, run 021 is not the sign-off of the frozen RTL, though ``signoff`` passed on it.

The bus report (``021_buses.txt``) gives bank buses of 1,004 to 2,273 um from the farthest DOUT pin with 1.73 to 2.77 ns of setup slack, and the table bus 1,104 um with 4.08 ns. Placement is run 019's, so its congestion map (``019_congestion_center.txt``) stands.

.. image:: 021_final_layout.png
