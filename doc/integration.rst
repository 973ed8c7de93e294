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

The limit of 3% static IR drop applies to the block under the sustained workload, fed at its TopMetal1 pins. The chip's own drop down to those pins adds to it, so the chip's budget must leave room for the block's own 0.13% (1.13 mV on VDD and 1.53 mV on VSS at 58.7 mW, run 033).

Clocks and resets
-----------------

``clk_dsp`` and ``clk_ring`` are asynchronous, and every crossing between them is a request and acknowledge handshake with held data. Port budgets count from the mean clock arrival at the registers, so the chip's clock tree must deliver both clocks with the insertion delay that the block's Liberty views give.

The table gives the clock arrival at the registers of each port group in the final database (run 033, ``scripts/port_clocks.tcl``), from the clock pin, on extracted parasitics. Balance the chip's tree against the mean of each group.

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
     - 3.939
     - 0.065
     - 1.750
     - 0.029
   * - ``fft_ready``
     - ``clk_dsp``
     - 1
     - 3.928
     - 0
     - 1.745
     - 0
   * - ``est_*``
     - ``clk_dsp``
     - 75
     - 3.946
     - 0.094
     - 1.757
     - 0.042
   * - ``smp_*``
     - ``clk_dsp``
     - 21
     - 3.940
     - 0.013
     - 1.761
     - 0.007
   * - ``p1_*``
     - ``clk_dsp``
     - 29
     - 4.001
     - 0.221
     - 1.796
     - 0.150
   * - ``ring_in_*``
     - ``clk_ring``
     - 28
     - 2.207
     - 0.069
     - 1.006
     - 0.051
   * - ``ring_out_*``
     - ``clk_ring``
     - 26
     - 2.165
     - 0.143
     - 0.991
     - 0.065

The Liberty views of release 1.2 (run 033) give the insertion delay at each clock pin as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, behind the budget's driver less its delay into the pin capacitance, and without derates. The table gives the rising edge's figures. Release 1.1's views as shipped gave 2.400 and 3.731 ns for ``clk_dsp`` at the slow corner, from an ideal edge, and its views written the new way 2.465 and 3.800 ns. The earliest ``clk_dsp`` arrival is that of the SRAM clock pins, which the tree clocks two stages early. The port groups' registers lie near the latest arrival, as the table above shows.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, min and max (ns)
     - Typical, min and max (ns)
     - Fast, min and max (ns)
   * - ``clk_dsp``
     - 2.488, 3.792
     - 1.604, 2.472
     - 1.128, 1.753
   * - ``clk_ring``
     - 1.738, 2.068
     - 1.148, 1.390
     - 0.817, 1.006

Each reset is asserted asynchronously and released through a two-stage synchronizer inside the block. You can release them in either order. After ``rst_dsp_n`` is released, the block takes one apply of the ring's configuration before it accepts carriers, so the ring must be out of reset for the datapath to start.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on ``clk_dsp`` and chain 7 on ``clk_ring``, so that no chain crosses a clock domain. Shift with ``scan_mode`` and ``scan_en`` high and both clocks at 40 ns. ``scan_mode`` bypasses the reset synchronizers and opens every clock gate. In the functional mode, tie ``scan_mode`` and ``scan_en`` low.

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

Release 1.2 is the RTL of commit ``f9f06bd`` laid out by a new run of the flow. It carries the continual overflow change and five repairs: the standard's reference sequence, the carrier modes of 8K, 16K and 32K, the bound on the output slip, the table write sent during ``rst_dsp_n``, and the request edge of the ring crossings under ``rst_ring_n``. The pins, pin order, outline, macro places and power grid come from the same floorplan scripts as release 1.1 and are unchanged. Every standard cell, the clock trees and the routing are new, and the block has no spare cells.

What changed at the ports:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Pins, layers, pin order, outline, supply straps
     - as listed above
     - unchanged
   * - ``est_*`` and ``est_cp_*`` values
     - pilots signed by a sequence that differs from the standard's from carrier 13 on, and by the normal mode's index and the extended mode's grid of carrier 0
     - the standard's reference sequence and scattered grid in every 8 MHz mode, which ``CARRIERS`` selects (interface document, the FFT stream)
   * - ``fft_ready``
     - low until ``rst_dsp_n`` after a flag pattern that fills the continual queue while the filter waits for input
     - never held for good. Inside a symbol it is low for at most 107 consecutive cycles, plus one for each cycle that the estimates slip. A carrier 0 also waits while the estimates of earlier symbols are behind their lag, one cycle a symbol in a PP1 stream
   * - ``est_kind``
     - 2 for every continual pilot
     - 0 for a continual pilot lost to such a pattern, otherwise as before
   * - ``STATUS``
     - bit 5 reads 0, writes ignored
     - bit 5 is ``CP_LOST``, set by a loss and cleared by a write of 1 to it or by ``rst_ring_n``. The other bits ignore writes as before
   * - ``TABLE_WRITE``
     - a write sent during ``rst_dsp_n`` reads done and is lost
     - the write waits with ``TABLE_BUSY`` at 1 and lands after the release

Checks to repeat at the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The chip's DRC, LVS and antenna checks with the new GDS and netlist.
* Chip timing with the new Liberty views, and the balance of the chip's clock tree against the new port-register arrivals (Clocks and resets).
* Scan: the chains are stitched anew, so the chip's scan patterns must be generated again from the new netlist.
* Software: ``STATUS`` bit 5 and its clearing, and ``TABLE_BUSY`` during ``rst_dsp_n``.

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

Each run writes ``correlation_MODE_CORNER.rpt`` and the same table as reStructuredText in ``correlation_MODE_CORNER.rst`` to ``build/t2_estimator/final/``. ``VIEW_LIBERTY`` names another view file to compare. The tables below come from release 1.2's final database (run 033), where all six mode and corner runs passed within 0.001 ns. On release 1.1's database, the views as shipped, from an ideal clock edge, failed the slow corner at this tolerance, with differences up to 0.075 ns on the ``ring_out_*`` outputs, and a typical view given as the slow one failed with every figure beyond it.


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
     - 0.110
     - 0.110
     - -0.000
   * - ``fft_*`` inputs
     - hold slack
     - 0.311
     - 0.311
     - +0.000
   * - ``fft_ready``
     - clock to output, late
     - 5.213
     - 5.213
     - -0.000
   * - ``fft_ready``
     - clock to output, early
     - 4.627
     - 4.627
     - -0.000
   * - ``est_*``
     - clock to output, late
     - 6.677
     - 6.677
     - -0.000
   * - ``est_*``
     - clock to output, early
     - 4.063
     - 4.064
     - -0.000
   * - ``smp_*``
     - setup slack
     - 1.710
     - 1.710
     - -0.000
   * - ``smp_*``
     - hold slack
     - 0.509
     - 0.509
     - +0.000
   * - ``p1_*``
     - clock to output, late
     - 5.058
     - 5.059
     - -0.001
   * - ``p1_*``
     - clock to output, early
     - 4.123
     - 4.123
     - -0.000
   * - ``ring_in_*``
     - setup slack
     - 13.727
     - 13.727
     - -0.000
   * - ``ring_in_*``
     - hold slack
     - 0.479
     - 0.478
     - +0.000
   * - ``ring_out_*``
     - clock to output, late
     - 4.202
     - 4.202
     - -0.000
   * - ``ring_out_*``
     - clock to output, early
     - 3.127
     - 3.127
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
     - 2.089
     - 2.089
     - +0.000
   * - ``fft_*`` inputs
     - hold slack
     - 0.140
     - 0.140
     - +0.000
   * - ``fft_ready``
     - clock to output, late
     - 3.280
     - 3.280
     - -0.000
   * - ``fft_ready``
     - clock to output, early
     - 2.904
     - 2.904
     - -0.000
   * - ``est_*``
     - clock to output, late
     - 4.126
     - 4.126
     - -0.000
   * - ``est_*``
     - clock to output, early
     - 2.595
     - 2.595
     - -0.000
   * - ``smp_*``
     - setup slack
     - 2.666
     - 2.666
     - -0.000
   * - ``smp_*``
     - hold slack
     - 0.277
     - 0.277
     - +0.000
   * - ``p1_*``
     - clock to output, late
     - 3.246
     - 3.246
     - -0.000
   * - ``p1_*``
     - clock to output, early
     - 2.629
     - 2.629
     - -0.000
   * - ``ring_in_*``
     - setup slack
     - 16.163
     - 16.163
     - +0.000
   * - ``ring_in_*``
     - hold slack
     - 0.284
     - 0.284
     - +0.000
   * - ``ring_out_*``
     - clock to output, late
     - 2.605
     - 2.606
     - -0.000
   * - ``ring_out_*``
     - clock to output, early
     - 1.956
     - 1.956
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
     - 3.190
     - 3.190
     - -0.000
   * - ``fft_*`` inputs
     - hold slack
     - 0.053
     - 0.052
     - +0.000
   * - ``fft_ready``
     - clock to output, late
     - 2.222
     - 2.222
     - -0.000
   * - ``fft_ready``
     - clock to output, early
     - 1.978
     - 1.979
     - -0.000
   * - ``est_*``
     - clock to output, late
     - 2.725
     - 2.725
     - -0.000
   * - ``est_*``
     - clock to output, early
     - 1.787
     - 1.787
     - -0.000
   * - ``smp_*``
     - setup slack
     - 3.219
     - 3.219
     - -0.000
   * - ``smp_*``
     - hold slack
     - 0.162
     - 0.162
     - -0.000
   * - ``p1_*``
     - clock to output, late
     - 2.249
     - 2.249
     - -0.001
   * - ``p1_*``
     - clock to output, early
     - 1.818
     - 1.819
     - -0.000
   * - ``ring_in_*``
     - setup slack
     - 17.501
     - 17.501
     - +0.000
   * - ``ring_in_*``
     - hold slack
     - 0.174
     - 0.174
     - +0.000
   * - ``ring_out_*``
     - clock to output, late
     - 1.700
     - 1.700
     - -0.000
   * - ``ring_out_*``
     - clock to output, early
     - 1.314
     - 1.314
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
     - 14.596
     - 14.596
     - -0.000
   * - ``fft_*`` inputs
     - hold slack
     - 0.311
     - 0.311
     - +0.000
   * - ``fft_ready``
     - clock to output, late
     - 5.261
     - 5.261
     - -0.000
   * - ``fft_ready``
     - clock to output, early
     - 4.665
     - 4.666
     - -0.000
   * - ``est_*``
     - clock to output, late
     - 6.735
     - 6.735
     - -0.000
   * - ``est_*``
     - clock to output, early
     - 4.102
     - 4.103
     - -0.000
   * - ``smp_*``
     - setup slack
     - 17.196
     - 17.196
     - -0.000
   * - ``smp_*``
     - hold slack
     - 0.509
     - 0.509
     - +0.000
   * - ``p1_*``
     - clock to output, late
     - 5.058
     - 5.059
     - -0.001
   * - ``p1_*``
     - clock to output, early
     - 4.123
     - 4.123
     - -0.000
   * - ``ring_in_*``
     - setup slack
     - 13.727
     - 13.727
     - -0.000
   * - ``ring_in_*``
     - hold slack
     - 0.479
     - 0.478
     - +0.000
   * - ``ring_out_*``
     - clock to output, late
     - 4.202
     - 4.202
     - -0.000
   * - ``ring_out_*``
     - clock to output, early
     - 3.127
     - 3.127
     - -0.000
   * - ``scan_in*``
     - setup slack
     - 17.620
     - 17.620
     - -0.000
   * - ``scan_in*``
     - hold slack
     - 0.393
     - 0.393
     - +0.000
   * - ``scan_out*``
     - clock to output, late
     - 6.183
     - 6.184
     - -0.000
   * - ``scan_out*``
     - clock to output, early
     - 3.997
     - 3.997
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
     - 16.575
     - 16.575
     - +0.000
   * - ``fft_*`` inputs
     - hold slack
     - 0.140
     - 0.140
     - +0.000
   * - ``fft_ready``
     - clock to output, late
     - 3.310
     - 3.311
     - -0.000
   * - ``fft_ready``
     - clock to output, early
     - 2.927
     - 2.927
     - -0.000
   * - ``est_*``
     - clock to output, late
     - 4.163
     - 4.164
     - -0.000
   * - ``est_*``
     - clock to output, early
     - 2.618
     - 2.619
     - -0.000
   * - ``smp_*``
     - setup slack
     - 18.152
     - 18.152
     - -0.000
   * - ``smp_*``
     - hold slack
     - 0.277
     - 0.277
     - +0.000
   * - ``p1_*``
     - clock to output, late
     - 3.246
     - 3.246
     - -0.000
   * - ``p1_*``
     - clock to output, early
     - 2.629
     - 2.629
     - -0.000
   * - ``ring_in_*``
     - setup slack
     - 16.163
     - 16.163
     - +0.000
   * - ``ring_in_*``
     - hold slack
     - 0.284
     - 0.284
     - +0.000
   * - ``ring_out_*``
     - clock to output, late
     - 2.605
     - 2.606
     - -0.000
   * - ``ring_out_*``
     - clock to output, early
     - 1.956
     - 1.956
     - -0.000
   * - ``scan_in*``
     - setup slack
     - 18.359
     - 18.359
     - +0.000
   * - ``scan_in*``
     - hold slack
     - 0.210
     - 0.210
     - +0.000
   * - ``scan_out*``
     - clock to output, late
     - 3.949
     - 3.949
     - -0.000
   * - ``scan_out*``
     - clock to output, early
     - 2.566
     - 2.566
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
     - 17.676
     - 17.676
     - -0.000
   * - ``fft_*`` inputs
     - hold slack
     - 0.053
     - 0.052
     - +0.000
   * - ``fft_ready``
     - clock to output, late
     - 2.242
     - 2.242
     - -0.000
   * - ``fft_ready``
     - clock to output, early
     - 1.994
     - 1.994
     - -0.000
   * - ``est_*``
     - clock to output, late
     - 2.748
     - 2.749
     - -0.000
   * - ``est_*``
     - clock to output, early
     - 1.803
     - 1.803
     - -0.000
   * - ``smp_*``
     - setup slack
     - 18.705
     - 18.705
     - -0.000
   * - ``smp_*``
     - hold slack
     - 0.162
     - 0.162
     - -0.000
   * - ``p1_*``
     - clock to output, late
     - 2.249
     - 2.249
     - -0.001
   * - ``p1_*``
     - clock to output, early
     - 1.818
     - 1.819
     - -0.000
   * - ``ring_in_*``
     - setup slack
     - 17.501
     - 17.501
     - +0.000
   * - ``ring_in_*``
     - hold slack
     - 0.174
     - 0.174
     - +0.000
   * - ``ring_out_*``
     - clock to output, late
     - 1.700
     - 1.700
     - -0.000
   * - ``ring_out_*``
     - clock to output, early
     - 1.314
     - 1.314
     - -0.000
   * - ``scan_in*``
     - setup slack
     - 18.763
     - 18.763
     - +0.000
   * - ``scan_in*``
     - hold slack
     - 0.117
     - 0.117
     - +0.000
   * - ``scan_out*``
     - clock to output, late
     - 2.747
     - 2.747
     - -0.000
   * - ``scan_out*``
     - clock to output, early
     - 1.768
     - 1.768
     - -0.000
