Run 013: ECO with buffered SRAM outputs, sign-off and release
==============================================================

The routed database of run 012 went through the ECO stage of commit ``e78e9c6``, the antenna stage and the final stage, with 8 threads, in a clone of that commit whose build folder held copies of run 012's stages up to routing. ``make`` found the inputs of synthesis, floorplan, placement, clock tree and routing unchanged and started at the ECO. The sign-off figures were recorded with ``signoff run --only ... --record``, and ``signoff run signoff/t2_estimator.toml --release`` then ran every check on the same database. The project's own scripts ran on it as well.

.. image:: 013_final_layout.png

ECO and antenna stage
---------------------

From ``eco.log``::

   Buffered u_weight_table.u_macro/A_DOUT[13] at (3782.99 821.83) um
   Buffered u_weight_table.u_macro/A_DOUT[16] at (3816.71 821.83) um
   Sized place16299 from sg13g2_buf_1 to sg13g2_buf_2            (5 cells in all)
   [INFO RSZ-0032] Inserted 40 hold buffers.
   Rerouting 97 nets

The electrical drivers were looked up with ``get_pins`` in run 012, which read the bus brackets as a pattern, so neither SRAM output was seen. The lookup now goes through the database. The antenna stage marked the same SRAM input as in run 012 and placed one diode::

   antenna: gate at (3226.400, 682.150) um, ratio 203.5, 5 rules
   Diode strict_antenna_0 at u_bank1.u_macro/A_DIN[33]

Sign-off and release
--------------------

``signoff run --only bench,size,placement,routing,slack,constrained,exceptions,power --record`` renewed ``runs/signoff.csv`` from this database. ``signoff run signoff/t2_estimator.toml --release`` then gave::

   PASS  electrical   19 of 19 items passed, 238 s
   PASS  slack        39 of 39 items passed, 238 s
   PASS  drc          3 of 3 items passed, 1126 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS t2_estimator: 30 passed; not applicable: frozen, rebuilt, levels, faults

``013_release.txt`` holds every check line. A release run leaves out the kit's extra DRC rules, so ``signoff run --only drc`` ran them on the same GDS afterwards: ``PASS  drc          3 of 3 items passed, 4290 s``, no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010 (first freeze)
     - Run 012
     - Run 013
   * - Setup, ``func`` slow
     - +0.207 ns
     - +0.097 ns
     - +0.135 ns (``fft_carrier[0]`` to the weight store's read counter)
   * - Hold, worst of both modes
     - +0.076 ns (fast)
     - +0.044 ns (fast)
     - +0.044 ns (fast, ``fft_carrier[13]`` to its input register)
   * - Capacitance misses
     - none
     - 1 SRAM output in each mode
     - none
   * - Logic cells, flops, placed cells
     - 48,200, 6,450, 63,679
     - 49,568, 6,655, 65,171
     - 49,568, 6,655, 65,172
   * - Utilization at the end, wire
     - 49.0%, 3,294 mm
     - 49.5%, 3,363 mm
     - 49.5%, 3,363 mm
   * - Power, IR drop
     - 54.7 mW, 0.16%
     - 56.3 mW, 0.17%
     - 56.3 mW, 0.17% (1.99 mV on VSS)
   * - Port skew, clock slew
     - 0.28 ns, within 150 ps
     - 0.37 ns, 84.9 ps
     - 0.37 ns, 84.9 ps
   * - Throughput, 32K PP2
     - 27,941 cycles
     - 27,949 cycles
     - 27,949 cycles
   * - Latency, bank reads
     - 9 cycles, measured in parts
     - 9 cycles end to end, first reads 11
     - 9 cycles end to end, first reads 11
   * - Stricter antenna deck, final GDS
     - 2 gates, 200.1 and 206.5
     - none
     - none

Own scripts
-----------

The project's own scripts ran on this database, called one by one as ``make signoff`` calls them::

   PASS scan_shift: 8 chains, longest 874 flops
   PASS four_state: control outputs known on 509 clk_dsp and 115 clk_ring edges after reset
   PASS latency: 9 cycles for every read with a plan, the limit is 9
   PASS pins: 255 pins on their edges in file order
   PASS scan: 6655 scan flops, 0 plain flops, chain lengths 874 874 874 874 874 874 870 541
   antenna: 0 gates marked, worst cumulative ratio 0.0, 0 above 220
   ABSTRACT PASS: 20 checks, 0 failed
   CORRELATION PASS: 14 figures, 0 beyond 0.100 ns       (func, slow; shift slow and both fast runs passed too)

The bus report (``013_buses.txt``) gives bank buses of 815 to 2,313 um from the farthest DOUT pin to the center register, with 1.60 to 2.16 ns of setup slack, and the table bus 1,133 um with 4.30 ns. The interpolator now sits east of the center column, so the longest bank bus grew from 1,590 um at the first freeze to 2,313 um (``u_bank0``). The clock arrivals at the port registers are in ``013_port_clocks.txt``.

What was not run
----------------

The stages up to routing came from run 012, built from commit ``5c6dbc7`` and the flow of ``54a6361``, so this run is not a ``make signoff`` from an empty build folder at one commit. The inputs of those stages are unchanged at the release commit, and the flow repeats exactly at 8 threads (run 011). The antenna stage ran with ``scripts/antenna_strict.sh`` before commit ``9ef06d6`` made its paths absolute, which changes no figure but makes ``make`` run that stage again. The typical-corner correlation was not run.
