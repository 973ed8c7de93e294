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

The limit of 3% static IR drop applies to the block under the sustained workload, fed at its TopMetal1 pins. The chip's own drop down to those pins adds to it, so the chip's budget must leave room for the block's own 0.16% (1.9 mV on each rail at 54.7 mW, run 010).

Clocks and resets
-----------------

``clk_dsp`` and ``clk_ring`` are asynchronous, and every crossing between them is a request and acknowledge handshake with held data. Port budgets count from the mean clock arrival at the registers, so the chip's clock tree must deliver both clocks with the insertion delay that the block's Liberty views give.

The table gives the clock arrival at the registers of each port group in the final database (run 010, ``scripts/port_clocks.tcl``), from the clock pin, on extracted parasitics. Balance the chip's tree against the mean of each group.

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
     - 87
     - 3.624
     - 0.193
     - 1.618
     - 0.134
   * - ``fft_ready``
     - ``clk_dsp``
     - 1
     - 3.631
     - 0
     - 1.614
     - 0
   * - ``est_*``
     - ``clk_dsp``
     - 39
     - 3.644
     - 0.090
     - 1.633
     - 0.057
   * - ``smp_*``
     - ``clk_dsp``
     - 21
     - 3.673
     - 0.037
     - 1.652
     - 0.013
   * - ``p1_*``
     - ``clk_dsp``
     - 29
     - 3.610
     - 0.008
     - 1.625
     - 0.010
   * - ``ring_in_*``
     - ``clk_ring``
     - 27
     - 2.533
     - 0.034
     - 1.153
     - 0.041
   * - ``ring_out_*``
     - ``clk_ring``
     - 26
     - 2.509
     - 0.010
     - 1.152
     - 0.019

Each reset is asserted asynchronously and released through a two-stage synchronizer inside the block. You can release them in either order. After ``rst_dsp_n`` is released, the block takes one apply of the ring's configuration before it accepts carriers, so the ring must be out of reset for the datapath to start.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on ``clk_dsp`` and chain 7 on ``clk_ring``, so that no chain crosses a clock domain. Shift with ``scan_mode`` and ``scan_en`` high and both clocks at 40 ns. ``scan_mode`` bypasses the reset synchronizers and opens every clock gate. In the functional mode, tie ``scan_mode`` and ``scan_en`` low.

Hand-off views
--------------

The hand-off is the GDS, an abstract LEF, Liberty at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, the final netlist, SPEF, the SDC of both modes and the two pin-order files. ``make final`` writes them to ``build/t2_estimator/final/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``6_final.gds``
   * - Abstract LEF
     - ``t2_estimator.lef``
   * - Liberty
     - ``t2_estimator_slow_1p08V_125C.lib``, ``t2_estimator_typ_1p20V_25C.lib``, ``t2_estimator_fast_1p32V_m40C.lib``
   * - Netlist
     - ``6_final.v``, without fill cells
   * - SPEF
     - ``6_final_slow.spef``, ``6_final_typ.spef``, ``6_final_fast.spef``
   * - SDC
     - ``t2_estimator_func.sdc``, ``t2_estimator_shift.sdc``
   * - Pin orders
     - ``flow/pins/fft_order.txt``, ``flow/pins/est_order.txt``

Each Liberty view is written in an OpenROAD session with only its own corner loaded, so that the fast view does not carry the slow corner's clock-to-output, and from the functional SDC without its driving cells, which the model would otherwise count into every arc. The views leave out the clock's source latency, which the chip's tree provides. The SPEF files scale the nominal extraction's capacitance by 1.12 (slow) and 0.88 (fast), the spread that sign-off assumes, because the kit's extraction rules are nominal only. Metal density is not checked on the block, and the chip's fill must bring it within the kit's rules.
