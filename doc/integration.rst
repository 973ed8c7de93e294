Integration notes
=================

This note is for you if you place ``t2_estimator`` in the demodulator's strip. The interface document defines the ports and registers. The specification defines the behaviour and derives the sizes used here.

Outline and pins
----------------

The die is 5,121.60 x 1,024.38 um. The core is 5,098.56 x 1,001.70 um (10,622 sites of 0.48 um by 265 rows of 3.78 um), with a margin of 11.52 um in x and 11.34 um in y to the die. The outline was fixed at RTL freeze from the measured cell area at 46% utilization, as the specification derives.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order file
     - Layer
   * - north
     - ``fft_*``, over the center column
     - ``flow/pins/fft_order.txt``, the FFT's order, west to east
     - Metal4
   * - south
     - ``est_*``, under the center column
     - ``flow/pins/est_order.txt``, the equalizer's order, west to east
     - Metal4
   * - west
     - clocks, resets, scan, ``smp_*``, ``p1_*``, ``ring_in_*``
     - ``flow/pins/west_order.txt``, south to north
     - Metal3
   * - east
     - ``ring_out_*``
     - ``flow/pins/east_order.txt``, south to north
     - Metal3

Bus bits run from bit 0 first in each order file. Both neighbours' pin orders are written from the interface document's tables, so a change of a neighbour's order is made in these files and in that document together.

Layers and power
----------------

Signals use Metal2 to Metal5 inside the block. The power grid uses Metal1 followpins, horizontal Metal5 straps, which also cross the SRAMs' Metal4 supply pins, and vertical TopMetal1 straps at a pitch of 75.6 um. The TopMetal1 straps are the block's supply pins, ``VDD`` and ``VSS``. TopMetal2 is free for the chip, which joins the TopMetal1 straps from above.

The limit of 3% static IR drop applies to the block under the sustained workload, fed at its TopMetal1 pins. The chip's own drop down to those pins adds to it, so the chip's budget must leave room for the block's own 0.14% (1.63 mV on VDD and 1.19 mV on VSS at 58.6 mW, run 023).

Clocks and resets
-----------------

``clk_dsp`` and ``clk_ring`` are asynchronous, and every crossing between them is a request and acknowledge handshake with held data. Port budgets count from the mean clock arrival at the registers, so the chip's clock tree must deliver both clocks with the insertion delay that the block's Liberty views give.

The table gives the clock arrival at the registers of each port group in the final database (run 023, ``scripts/port_clocks.tcl``), from the clock pin, on extracted parasitics. Balance the chip's tree against the mean of each group.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Registers
     - Slow mean (ns)
     - Slow spread (ns)
     - Fast mean (ns)
     - Fast spread (ns)
   * - ``fft_*`` inputs
     - ``clk_dsp``
     - 88
     - 3.927
     - 0.082
     - 1.750
     - 0.052
   * - ``fft_ready``
     - ``clk_dsp``
     - 1
     - 3.918
     - 0
     - 1.750
     - 0
   * - ``est_*``
     - ``clk_dsp``
     - 75
     - 3.985
     - 0.434
     - 1.796
     - 0.261
   * - ``smp_*``
     - ``clk_dsp``
     - 21
     - 3.903
     - 0.024
     - 1.747
     - 0.017
   * - ``p1_*``
     - ``clk_dsp``
     - 29
     - 3.909
     - 0.025
     - 1.748
     - 0.014
   * - ``ring_in_*``
     - ``clk_ring``
     - 27
     - 2.292
     - 0.033
     - 1.048
     - 0.027
   * - ``ring_out_*``
     - ``clk_ring``
     - 26
     - 2.294
     - 0.019
     - 1.057
     - 0.012

The Liberty views of release 1.1's final database, written the new way (Liberty views), give the insertion delay at each clock pin as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, behind the budget's driver less its delay into the pin capacitance, and without derates. Release 1.1's views as shipped gave 2.400 and 3.731 ns for ``clk_dsp`` at the slow corner, from an ideal edge. The earliest ``clk_dsp`` arrival is that of the SRAM clock pins, which the tree clocks two stages early. The port groups' registers lie near the latest arrival, as the table above shows.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, min and max (ns)
     - Typical, min and max (ns)
     - Fast, min and max (ns)
   * - ``clk_dsp``
     - 2.465, 3.800
     - 1.623, 2.495
     - 1.160, 1.782
   * - ``clk_ring``
     - 1.897, 2.152
     - 1.249, 1.435
     - 0.889, 1.035

Each reset is asserted asynchronously and released through a two-stage synchronizer inside the block. You can release them in either order. After ``rst_dsp_n`` is released, the block takes one apply of the ring's configuration before it accepts carriers, so the ring must be out of reset for the datapath to start.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on ``clk_dsp`` and chain 7 on ``clk_ring``, so that no chain crosses a clock domain. Release 1.2 adds its three new flops to the chains, each after its nearest scan flop of the same clock, so three chains are one flop longer than in release 1.1. The spare flops are on no chain. Shift with ``scan_mode`` and ``scan_en`` high and both clocks at 40 ns. ``scan_mode`` bypasses the reset synchronizers and opens every clock gate. In the functional mode, tie ``scan_mode`` and ``scan_en`` low.

Known limits
------------

The specification lists its limits in its last section. Those that reach the chip are:

- Cubic interpolation needs the history of four symbols in one bank a group (Dy W at most 1,024 words), so patterns beyond it, 16K PP1 among them, are interpolated linearly whatever the Doppler metric says (testbench run ``pp1_16k``).
- Every bank read takes 9 cycles to its first estimate, and the first two columns of each data symbol, read from the head copies at each bank, take 9 and 8 (``scripts/latency_check.sh``). After an apply that changes ``SYMBOL_WORDS`` without a P2, which a DVB-T2 stream never makes, those two columns are read from the banks and take 11 and 10 cycles until the next P2.
- No flag pattern on ``fft_cp`` stops the FFT stream. A pattern that would fill the continual queue while the filter waits for input, such as 16 flagged carriers in a row after a bit error or a misread L1, loses continual pilots from ``est_kind``: such a carrier leaves with ``est_kind`` 0, its estimate still leaves on ``est_cp_*``, and ``CP_LOST`` sets in ``STATUS`` (interface document, the FFT stream). Take the continual-pilot positions for the equalizer from ``est_cp_carrier``, which stays complete, rather than from ``est_kind``, or treat the symbols before a ``CP_LOST`` as suspect. Software clears ``CP_LOST`` by writing 1 to bit 5 of ``STATUS``.
- A change of weight class between symbols holds ``fft_ready`` low until the previous symbol's last estimate has left and the weights have reloaded.
- A symbol's carrier 0 is held until the estimates of earlier symbols are back on time. After a symbol of grid spacing 3, such as every PP1 symbol, this costs one more cycle of ``fft_ready`` low, so a PP1 stream takes Nc + 2 cycles a symbol (testbench runs ``slip_p2`` and ``slip_cubic``).
- A data symbol uses the channel statistics of the data symbol two before it.

Views
-----

The hand-off to chip integration is the GDS, an abstract LEF, Liberty views of both modes at the slow, typical and fast corners, the final netlist, SPEF, the SDC of both modes and the two pin-order files. ``make final`` writes them to ``build/t2_estimator/final/`` from a clean checkout, and none of them is committed. ``make views`` builds the same stage and then checks the abstract and the Liberty views, as the last two sections describe. ``make signoff`` runs the same checks.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``6_final.gds``
   * - Abstract LEF
     - ``t2_estimator.lef``
   * - Liberty
     - ``t2_estimator_MODE_CORNER.lib``, six views
   * - Netlist
     - ``6_final.v``, without fill cells
   * - SPEF
     - ``6_final_slow.spef``, ``6_final_typ.spef``, ``6_final_fast.spef``
   * - SDC
     - ``t2_estimator_func.sdc``, ``t2_estimator_shift.sdc``
   * - Pin orders
     - ``flow/pins/fft_order.txt``, ``flow/pins/est_order.txt``

The SPEF files scale the nominal extraction's capacitance by 1.12 (slow) and 0.88 (fast), the spread that sign-off assumes, because the kit's extraction rules are nominal only. Metal density is not checked on the block, and the chip's fill must bring it within the kit's rules.

Liberty views
~~~~~~~~~~~~~

Each view holds one cell, ``t2_estimator``, in a library that has the name of its file.

.. list-table::
   :header-rows: 1

   * - Mode
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``func``
     - ``t2_estimator_func_slow_1p08V_125C.lib``
     - ``t2_estimator_func_typ_1p20V_25C.lib``
     - ``t2_estimator_func_fast_1p32V_m40C.lib``
   * - ``shift``
     - ``t2_estimator_shift_slow_1p08V_125C.lib``
     - ``t2_estimator_shift_typ_1p20V_25C.lib``
     - ``t2_estimator_shift_fast_1p32V_m40C.lib``

The final stage writes each view with ``flow/timing_view.tcl`` in an OpenROAD session of its own, with only that corner's cell and SRAM views and SPEF loaded. With several corners loaded, the fast view would get the slow clock-to-output and hide hold misses at the chip. The constraints are the mode's SDC as sign-off reads it, driving cells included, so every pin, the clock pins among them, sees the edge of the budget's ``sg13g2_buf_4``. The driver's own delay into a lumped load of the pin's capacitance is then taken out of each input wire, because your timing adds your driver's delay into that capacitance. What stays is the wire's share and the effect of the edge on the first cell behind the pin. The clock's source latency is left out, since the chip's tree provides it.

Three corrections follow ``write_timing_model``, because the tool alone writes a view that is optimistic at the ports:

* Each input wire keeps the flat design's delay less the driver's delay into the lumped pin capacitance, as above. ``clk_dsp`` runs through about 1.2 mm of wire to its first buffer, and without this the view's clock came about 70 ps early at the slow corner.

* The port loads are taken off and the SPEF is read again before the model is written. The model sets the loads aside, but the reduced parasitics keep them until the next ``read_spef``, so each clock-to-output arc counted its load twice (about 140 ps too late on the 30 fF ``p1_*`` outputs at the slow corner).
* The block's own 5% derates are added to every setup and hold value. The model is timed with the derates set aside, and your cell derates scale the view's clock-to-output arcs but not its setup and hold values. Without the correction, input slack was up to 0.31 ns optimistic at the slow corner and 0.16 ns at the fast corner.

Set your derates on the views with ``-cell_delay`` and ``-net_delay`` only. A ``-cell_check`` derate would count the block's derates twice.

The clock pins carry ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, the insertion delay to the earliest and latest register behind the budget's driver, less its delay into the pin capacitance, and without derates. Balance your tree against the mean arrivals in the table under Clocks and resets, which include the derates and the budget's driver.

In ``func`` the scan ports have no arcs, because the mode declares them false paths, and ``scan_en`` and ``scan_mode`` have none in either mode, because case analysis holds them. In ``shift`` both clocks are 40 ns and every budget is 20 ns. Each ``scan_in[i]`` has setup and hold checks against its chain's clock, and each ``scan_out[i]`` a clock-to-output arc. The cell library gives the flops' data checks no condition on the scan enable, so the shift views also keep the functional inputs' checks at the shift clock.

Abstract LEF
~~~~~~~~~~~~

``flow/final.tcl`` writes the abstract with ``write_abstract_lef -bloat_occupied_layers``. It contains:

* ``SIZE 5121.6 BY 1024.38``, the die, as a ``CLASS BLOCK`` macro.
* One rectangle for each signal pin, 0.30 by 1.00 um, on the edge and layer of the table under Outline and pins, and in the order of the pin-order files.
* ``VDD`` and ``VSS`` as the TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um, across the core's height. The current layout has 67 ``VDD`` and 68 ``VSS`` straps.
* Obstructions over the whole die on Metal1 to Metal5 and on TopMetal1. The TopMetal1 obstruction covers the straps too, so you join them from TopMetal2 through TopVia2, for example with a macro grid of TopMetal2 stripes and ``add_pdn_connect -layers {TopMetal2 TopMetal1}``.
* No shape on TopVia2 or TopMetal2.

The abstract has no antenna values, so the chip's ``check_antennas`` does not see the gates behind the block's inputs or the drivers behind its outputs. Place an ``sg13g2_antennanp`` beside each net that crosses the block's edge before global routing.

``scripts/check_abstract.py`` reads the abstract back and fails on a line that it can't parse, a ``SIZE`` other than the die, a signal pin missing or added against the pin-order files, a pin off its edge or layer or out of its order along the edge, a supply pin missing or not on TopMetal1 alone, a layer from Metal1 to TopMetal1 without an obstruction, and any shape on TopVia2 or TopMetal2. Run it with the LEF, and optionally a folder of pin-order files::

   scripts/check_abstract.py build/t2_estimator/final/t2_estimator.lef

Constraints
~~~~~~~~~~~

``t2_estimator_func.sdc`` and ``t2_estimator_shift.sdc`` are copies of ``constraints/func.sdc`` and ``constraints/shift.sdc``. They are written for the flat netlist and SPEF, as sign-off reads them. They source ``/opt/signoff/sdc.tcl`` and count every budget from the mean clock arrival at the block's registers. When you time the chip with the Liberty views, the block has no registers to count from, so a budget counts from the clock edge at the block's clock pin plus the port group's mean arrival in the table under Clocks and resets.

Release 1.2
-----------

Release 1.2 carries one functional change, the continual overflow change, made as an ECO on release 1.1's final database, and adds spare cells for later metal-only changes. The pins, pin order, outline, power grid and clock trees, and the place of every cell that the patch does not remove, are those of release 1.1. Sign-off's ``frozen`` check compares the database with release 1.1's and lists every difference. It passed on the routed patch of runs 027 to 029 (run 029: 1,443 cells added, 17 removed, none resized or moved). Release 1.2 is not signed off yet. Its routed patch meets setup with +0.107 ns and hold with +0.057 ns on the extracted routing (run 029), but the final database, the views and sign-off are still to run, so the port timing table below waits for them.

What changed at the ports:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Pins, layers, pin order, outline, supply straps
     - as listed above
     - unchanged
   * - ``fft_ready``
     - low until ``rst_dsp_n`` after a flag pattern that fills the continual queue while the filter waits for input
     - never held for good. Inside a symbol it is low for at most 107 consecutive cycles, plus one for each read that a bank write delays
   * - ``est_kind``
     - 2 for every continual pilot
     - 0 for a continual pilot lost to such a pattern, otherwise as before. Every pattern that release 1.1 carries gives the same outputs in every cycle
   * - ``STATUS``
     - bit 5 reads 0, writes ignored
     - bit 5 is ``CP_LOST``, set by a loss and cleared by a write of 1 to it or by ``rst_ring_n``. The other bits ignore writes as before

Spare cells
~~~~~~~~~~~

The block holds 105 spare groups. Each group has one ``sg13g2_sdfrbpq_1`` (scan flop with reset), ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_inv_1``, ``sg13g2_mux2_1`` and ``sg13g2_buf_1``, named ``spare_G_KIND``, and one ``sg13g2_tielo`` (``spare_G_tie``) whose net ``spare_G_low`` ties every input of the group, the flop's clock, reset and scan inputs included. The outputs are open, and every spare cell is marked dont_touch. That is 105 cells of each kind, 840 in all. The groups stand on a hexagonal grid of five rows, the outer rows 60 um inside the core, about 255 um apart in each row and offset by half a pitch between rows. A centre that falls on an SRAM moves to the SRAM's nearest free edge, and a group is added where a logic cell would otherwise lie more than 147 um from every group. ``scripts/check_spares.tcl`` lists every group with its position, and gives the largest distance from a logic cell to the nearest complete group, which must stay within 150 um (149.4 um on the routed patch of run 027, and 286.2 um there with five groups removed, which fails). ``make signoff`` writes the list to ``build/t2_estimator/final/spares.rpt``.

To use a spare in a metal-only change, cut its input from ``spare_G_low`` and connect it, and for the flop connect its clock to a leaf of the clock tree and its reset to the reset net of its neighbours. The flops are on no scan chain.

Checks to repeat at the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The chip's DRC, LVS and antenna checks with the new GDS and netlist, because the patch changes the base layers.
* Chip timing with the new Liberty views. ``scripts/view_difference.py`` tabulates each port group's figures in release 1.2's views and their difference from release 1.1's views written the same way, once release 1.2's views exist. Release 1.1's views as shipped were timed from an ideal clock edge, and at the slow corner their clock came up to 75 ps early against the views of this release (Timing-model correlation).
* Scan: three chains are one flop longer, so the chip's scan patterns must be generated again from the new netlist.
* Software: ``STATUS`` bit 5 and its clearing.

Timing-model correlation
------------------------

``scripts/view_correlation.tcl`` times one Liberty view against the flat design at one corner and mode. The flat side reads ``6_final.odb``, the corner's SPEF, its cell and SRAM views and the mode's SDC. It then starts a second OpenROAD session, which reads the abstract LEF and the view into a small top level where each block port is wired to its pin of one ``t2_estimator`` instance, and applies the same SDC with the same corner's cells. Both sides therefore drive every input, the clock pins among them, from the budget's ``sg13g2_buf_4``, which is also the driver that the views are written behind. An ideal edge at the clock pins on both sides would agree as well, but your tree drives these pins from a real buffer, and the block's first clock buffer switches later on a real edge than on an ideal one. The top level has no registers for the budgets to count from, so each budget counts from the arrival that the flat design gives its reference register, the late one for setup and the early one for hold. Both sides then see the same arrival and required times at the ports. The script compares these figures for each port group:

.. list-table::
   :header-rows: 1

   * - Ports
     - Figures
   * - inputs (``fft_*``, ``smp_*``, ``ring_in_*``, and ``scan_in*`` in ``shift``)
     - worst setup slack and worst hold slack
   * - outputs (``fft_ready``, ``est_*``, ``p1_*``, ``ring_out_*``, and ``scan_out*`` in ``shift``)
     - latest and earliest arrival from the clock edge at the clock port

It fails when any difference exceeds 0.025 ns, half the hold uncertainty, at any corner. Views written as the Liberty views section describes agree with the flat design within 0.001 ns in every mode and corner of release 1.1's database, so a larger difference points to a wrong or stale view.

``make views`` runs both modes at the slow, typical and fast corners. To run one, give the mode and corner::

   VIEW_MODE=func VIEW_CORNER=slow FLOW_BUILD=build/t2_estimator \
     openroad -no_init -exit scripts/view_correlation.tcl

Each run writes ``correlation_MODE_CORNER.rpt`` and the same table as reStructuredText in ``correlation_MODE_CORNER.rst`` to ``build/t2_estimator/final/``. ``VIEW_LIBERTY`` names another view file to compare. The tables below come from release 1.1's final database (runs 023 and 026) with views written the new way, since release 1.2's final database is not built yet. All six mode and corner runs passed within 0.001 ns. Release 1.1's views as shipped, from an ideal clock edge, fail the slow corner at this tolerance, with differences up to 0.075 ns on the ``ring_out_*`` outputs, and a typical view given as the slow one fails with every figure beyond it.


``func``, slow corner:

.. Generated by scripts/view_correlation.tcl from t2_estimator_func_slow_1p08V_125C.lib and 6_final.odb, func mode, slow corner

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Model (ns)
     - Flat (ns)
     - Difference (ns)
   * - ``fft_*`` inputs
     - setup slack
     - 0.554
     - 0.554
     - +0.000
   * - ``fft_*`` inputs
     - hold slack
     - 0.303
     - 0.303
     - +0.000
   * - ``fft_ready``
     - clock to output, late
     - 4.908
     - 4.908
     - +0.000
   * - ``fft_ready``
     - clock to output, early
     - 4.379
     - 4.379
     - +0.000
   * - ``est_*``
     - clock to output, late
     - 5.797
     - 5.797
     - -0.000
   * - ``est_*``
     - clock to output, early
     - 4.019
     - 4.019
     - +0.000
   * - ``smp_*``
     - setup slack
     - 1.539
     - 1.539
     - -0.000
   * - ``smp_*``
     - hold slack
     - 0.555
     - 0.555
     - +0.000
   * - ``p1_*``
     - clock to output, late
     - 4.763
     - 4.763
     - -0.000
   * - ``p1_*``
     - clock to output, early
     - 4.121
     - 4.121
     - -0.000
   * - ``ring_in_*``
     - setup slack
     - 16.272
     - 16.272
     - -0.000
   * - ``ring_in_*``
     - hold slack
     - 0.551
     - 0.551
     - +0.000
   * - ``ring_out_*``
     - clock to output, late
     - 3.836
     - 3.836
     - -0.000
   * - ``ring_out_*``
     - clock to output, early
     - 3.023
     - 3.023
     - -0.000

``func``, typical corner:

.. Generated by scripts/view_correlation.tcl from t2_estimator_func_typ_1p20V_25C.lib and 6_final.odb, func mode, typ corner

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Model (ns)
     - Flat (ns)
     - Difference (ns)
   * - ``fft_*`` inputs
     - setup slack
     - 2.374
     - 2.374
     - +0.000
   * - ``fft_*`` inputs
     - hold slack
     - 0.159
     - 0.159
     - -0.000
   * - ``fft_ready``
     - clock to output, late
     - 3.106
     - 3.107
     - -0.000
   * - ``fft_ready``
     - clock to output, early
     - 2.766
     - 2.767
     - -0.000
   * - ``est_*``
     - clock to output, late
     - 3.609
     - 3.609
     - -0.000
   * - ``est_*``
     - clock to output, early
     - 2.566
     - 2.566
     - -0.000
   * - ``smp_*``
     - setup slack
     - 2.563
     - 2.563
     - -0.000
   * - ``smp_*``
     - hold slack
     - 0.302
     - 0.302
     - -0.000
   * - ``p1_*``
     - clock to output, late
     - 3.024
     - 3.025
     - -0.001
   * - ``p1_*``
     - clock to output, early
     - 2.627
     - 2.628
     - -0.000
   * - ``ring_in_*``
     - setup slack
     - 17.570
     - 17.571
     - -0.000
   * - ``ring_in_*``
     - hold slack
     - 0.352
     - 0.352
     - +0.000
   * - ``ring_out_*``
     - clock to output, late
     - 2.412
     - 2.413
     - -0.000
   * - ``ring_out_*``
     - clock to output, early
     - 1.914
     - 1.914
     - -0.000

``func``, fast corner:

.. Generated by scripts/view_correlation.tcl from t2_estimator_func_fast_1p32V_m40C.lib and 6_final.odb, func mode, fast corner

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Model (ns)
     - Flat (ns)
     - Difference (ns)
   * - ``fft_*`` inputs
     - setup slack
     - 3.381
     - 3.381
     - +0.000
   * - ``fft_*`` inputs
     - hold slack
     - 0.085
     - 0.085
     - +0.000
   * - ``fft_ready``
     - clock to output, late
     - 2.122
     - 2.122
     - -0.000
   * - ``fft_ready``
     - clock to output, early
     - 1.898
     - 1.898
     - -0.000
   * - ``est_*``
     - clock to output, late
     - 2.469
     - 2.469
     - -0.000
   * - ``est_*``
     - clock to output, early
     - 1.777
     - 1.777
     - -0.000
   * - ``smp_*``
     - setup slack
     - 3.157
     - 3.157
     - -0.000
   * - ``smp_*``
     - hold slack
     - 0.173
     - 0.173
     - +0.000
   * - ``p1_*``
     - clock to output, late
     - 2.078
     - 2.078
     - -0.001
   * - ``p1_*``
     - clock to output, early
     - 1.817
     - 1.817
     - -0.000
   * - ``ring_in_*``
     - setup slack
     - 18.396
     - 18.396
     - -0.000
   * - ``ring_in_*``
     - hold slack
     - 0.156
     - 0.155
     - +0.000
   * - ``ring_out_*``
     - clock to output, late
     - 1.610
     - 1.610
     - -0.000
   * - ``ring_out_*``
     - clock to output, early
     - 1.307
     - 1.307
     - -0.000

``shift``, slow corner:

.. Generated by scripts/view_correlation.tcl from t2_estimator_shift_slow_1p08V_125C.lib and 6_final.odb, shift mode, slow corner

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Model (ns)
     - Flat (ns)
     - Difference (ns)
   * - ``fft_*`` inputs
     - setup slack
     - 15.040
     - 15.040
     - +0.000
   * - ``fft_*`` inputs
     - hold slack
     - 0.303
     - 0.303
     - +0.000
   * - ``fft_ready``
     - clock to output, late
     - 4.960
     - 4.960
     - -0.000
   * - ``fft_ready``
     - clock to output, early
     - 4.420
     - 4.420
     - +0.000
   * - ``est_*``
     - clock to output, late
     - 5.855
     - 5.855
     - -0.000
   * - ``est_*``
     - clock to output, early
     - 4.057
     - 4.057
     - +0.000
   * - ``smp_*``
     - setup slack
     - 17.025
     - 17.025
     - -0.000
   * - ``smp_*``
     - hold slack
     - 0.555
     - 0.555
     - +0.000
   * - ``p1_*``
     - clock to output, late
     - 4.763
     - 4.763
     - -0.000
   * - ``p1_*``
     - clock to output, early
     - 4.121
     - 4.122
     - -0.000
   * - ``ring_in_*``
     - setup slack
     - 16.272
     - 16.272
     - -0.000
   * - ``ring_in_*``
     - hold slack
     - 0.551
     - 0.551
     - +0.000
   * - ``ring_out_*``
     - clock to output, late
     - 3.836
     - 3.836
     - -0.000
   * - ``ring_out_*``
     - clock to output, early
     - 3.023
     - 3.023
     - -0.000
   * - ``scan_in*``
     - setup slack
     - 17.532
     - 17.532
     - -0.000
   * - ``scan_in*``
     - hold slack
     - 0.504
     - 0.504
     - -0.000
   * - ``scan_out*``
     - clock to output, late
     - 6.319
     - 6.319
     - -0.000
   * - ``scan_out*``
     - clock to output, early
     - 4.338
     - 4.338
     - -0.000

``shift``, typical corner:

.. Generated by scripts/view_correlation.tcl from t2_estimator_shift_typ_1p20V_25C.lib and 6_final.odb, shift mode, typ corner

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Model (ns)
     - Flat (ns)
     - Difference (ns)
   * - ``fft_*`` inputs
     - setup slack
     - 16.860
     - 16.860
     - +0.000
   * - ``fft_*`` inputs
     - hold slack
     - 0.159
     - 0.159
     - -0.000
   * - ``fft_ready``
     - clock to output, late
     - 3.139
     - 3.139
     - -0.000
   * - ``fft_ready``
     - clock to output, early
     - 2.792
     - 2.792
     - -0.000
   * - ``est_*``
     - clock to output, late
     - 3.646
     - 3.646
     - -0.000
   * - ``est_*``
     - clock to output, early
     - 2.589
     - 2.590
     - -0.000
   * - ``smp_*``
     - setup slack
     - 18.049
     - 18.049
     - -0.000
   * - ``smp_*``
     - hold slack
     - 0.302
     - 0.302
     - -0.000
   * - ``p1_*``
     - clock to output, late
     - 3.024
     - 3.025
     - -0.001
   * - ``p1_*``
     - clock to output, early
     - 2.627
     - 2.628
     - -0.000
   * - ``ring_in_*``
     - setup slack
     - 17.570
     - 17.571
     - -0.000
   * - ``ring_in_*``
     - hold slack
     - 0.352
     - 0.352
     - +0.000
   * - ``ring_out_*``
     - clock to output, late
     - 2.412
     - 2.413
     - -0.000
   * - ``ring_out_*``
     - clock to output, early
     - 1.914
     - 1.914
     - -0.000
   * - ``scan_in*``
     - setup slack
     - 18.242
     - 18.242
     - +0.000
   * - ``scan_in*``
     - hold slack
     - 0.239
     - 0.239
     - -0.000
   * - ``scan_out*``
     - clock to output, late
     - 4.026
     - 4.026
     - -0.000
   * - ``scan_out*``
     - clock to output, early
     - 2.783
     - 2.783
     - -0.000

``shift``, fast corner:

.. Generated by scripts/view_correlation.tcl from t2_estimator_shift_fast_1p32V_m40C.lib and 6_final.odb, shift mode, fast corner

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Model (ns)
     - Flat (ns)
     - Difference (ns)
   * - ``fft_*`` inputs
     - setup slack
     - 17.867
     - 17.867
     - +0.000
   * - ``fft_*`` inputs
     - hold slack
     - 0.085
     - 0.085
     - +0.000
   * - ``fft_ready``
     - clock to output, late
     - 2.143
     - 2.143
     - -0.000
   * - ``fft_ready``
     - clock to output, early
     - 1.915
     - 1.915
     - -0.000
   * - ``est_*``
     - clock to output, late
     - 2.492
     - 2.492
     - -0.000
   * - ``est_*``
     - clock to output, early
     - 1.793
     - 1.793
     - -0.000
   * - ``smp_*``
     - setup slack
     - 18.643
     - 18.643
     - -0.000
   * - ``smp_*``
     - hold slack
     - 0.173
     - 0.173
     - +0.000
   * - ``p1_*``
     - clock to output, late
     - 2.078
     - 2.078
     - -0.001
   * - ``p1_*``
     - clock to output, early
     - 1.817
     - 1.817
     - -0.000
   * - ``ring_in_*``
     - setup slack
     - 18.396
     - 18.396
     - -0.000
   * - ``ring_in_*``
     - hold slack
     - 0.156
     - 0.155
     - +0.000
   * - ``ring_out_*``
     - clock to output, late
     - 1.610
     - 1.610
     - -0.000
   * - ``ring_out_*``
     - clock to output, early
     - 1.307
     - 1.307
     - -0.000
   * - ``scan_in*``
     - setup slack
     - 18.659
     - 18.659
     - -0.000
   * - ``scan_in*``
     - hold slack
     - 0.115
     - 0.114
     - +0.000
   * - ``scan_out*``
     - clock to output, late
     - 2.767
     - 2.767
     - -0.000
   * - ``scan_out*``
     - clock to output, early
     - 1.932
     - 1.932
     - -0.000
