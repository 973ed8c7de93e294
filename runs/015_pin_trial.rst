Run 015: estimate pins and center regions, tried to global route
================================================================

In run 013 the interpolator, the tap network and the filter settle east of the center column, and the ``est_re`` and ``est_im`` registers sit up to 2,220 um from their pins. This run tried two ways to bring them together, at placement and global route only. Four variants of commit ``d0be874`` ran ``make cts`` with 4 threads from the synthesized netlist of run 014. The first 146 lines of ``flow/route.tcl`` followed, up to ``5_1_grt.odb``, with no detailed route. Each variant was built in its own clone and build folder.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
   * - A
     - none, the committed floorplan
   * - B
     - the south pin span, same order and pitch, 1,558.08 um east (x 3,799.7 to 4,320.2 um), over run 013's ``est_re`` and ``est_im`` registers
   * - C
     - the interpolator, the tap network and the filter (21,179 cells, 266,668 um2) in a region over the whole column during global placement
   * - D
     - the tap network and the filter (11,900 cells, 158,392 um2) in a region over the column's south end (y up to 744.66 um) during global placement

A unit's cells are its flops and every logic cell whose fan-out reaches only those flops. The region was removed after global placement, because the tree and repair buffers join no group and legalization would push them out of it. Variant A repeats run 012 to the last digit, so it serves as the control.

.. image:: 015_placement_a.png

.. image:: 015_placement_b.png

Pins moved
----------

The estimate registers follow the pins in B, but so do the filter and the tap network. The interpolator then moves into the column, and its products now run east to the tap network's window. These paths set the worst slack after the tree::

   Startpoint: u_estimate.u_time_interpolator.product_im[3][3]$_DFF_P_
   Endpoint: u_estimate.u_tap_network.window_data[116]$_DFFE_PP_
   cts        slow  setup WNS  -0.348 ns  TNS   -11.478 ns  hold WNS   0.118 ns

The channel holds 310 tiles over 90% against 87, and the ``est_cp_*`` registers in the extractor end up to 779 um from their pins. The ``est_*`` outputs gain 1.3 ns, but they already had 2.46 ns at global route.

Regions
-------

The global placer keeps every other cell out of a region, whatever the region's type, and counts the core's blockages against it. In C the group's utilization was 85%. The extractor, the symbol control, the continual queue and the statistics were pushed to the east end, and the tap network's plan registers lost 2.78 ns after the tree. The route stage was stopped after 41 minutes, with global routing not finished. A global route capped at 10 congestion iterations left 66,118 overflow and 6,877 mm of wire, with -3.793 ns of setup.

.. image:: 015_placement_c.png

D closed the tree stage, but it left the interpolator and the weight store outside the column. The 1,152 weight bits from the weight store's flops to the tap network's phase select (``weights``, 24 phases of 4 taps by 12 bits) then cross from the channel into the column, and global routing failed::

   Total          2594826        674059           25.98%            21 / 23 / 48744
   [INFO GRT-0018] Total wirelength: 6454216 um
   [ERROR GRT-0116] Global routing finished with congestion.

Half of the 15,302 congestion markers name ``u_tap_network.weights`` nets, at x 2,808 to 3,204 um.

.. image:: 015_placement_d.png

Figures
-------

Setup is at the slow corner, in ns. A and B give the bus and estimate figures at global route after repair. C and D give them after the tree, on placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
     - D
   * - Setup WNS, TNS after the tree
     - -0.008, -0.008
     - -0.348, -11.478
     - -2.791, -587.691
     - +0.029, 0
   * - Hold after the tree, slow and fast
     - 0.095, 0.080
     - 0.118, 0.069
     - 0.137, 0.091
     - 0.128, 0.090
   * - Setup WNS, TNS at global route, before and after repair
     - -0.672, -23.703 and -0.264, -1.266
     - -0.910, -66.624 and -0.197, -2.536
     - not reached
     - not reached
   * - Hold after global-route repair, slow and fast
     - 0.159, 0.047
     - 0.233, -0.013
     - not reached
     - not reached
   * - Global-route overflow
     - 0
     - 0
     - 66,118 after 10 iterations
     - 48,744
   * - Wire at global route
     - 4,389 mm
     - 4,455 mm
     - not finished
     - 6,454 mm
   * - Channel tiles over 90%
     - 87
     - 310
     - not measured
     - not measured
   * - Utilization, placed and after repair
     - 47%, 49%
     - 47%, 50%
     - 48%, 50%
     - 48%, 50%
   * - ``est_*`` register to pin, max and median
     - 2,220 and 274 um
     - 73 and 37 um
     - 167 and 86 um
     - 96 and 34 um
   * - ``est_*`` output slack
     - +2.463
     - +3.793
     - +4.642
     - +4.150
   * - Longest bank bus from its DOUT pin, worst bank setup
     - 2,313 um, 1.650
     - 1,540 um, 1.768
     - 1,637 um, 0.621
     - 3,253 um, 0.672
   * - Table bus, setup
     - 1,139 um, 3.977
     - 1,092 um, 4.148
     - 4,049 um, 2.785
     - 1,779 um, 4.569

Outcome
-------

The floorplan stays as committed. Moving the ``est_*`` pins buys slack that was never short and costs congestion in the channel and setup after the tree, and a region over the column either breaks timing or breaks global routing. The pull east comes from the weights bus, which ties the tap network and the filter to the weight store's 2,634 flops beside the table. With the weight store, the three center units need about 378,000 um2, and the column holds 335,000 um2 at the placement density.

What was not run
----------------

No variant was routed in detail, extracted or signed off. C and D have no congestion map of the center, because their route stage did not finish. Macro moves, partial blockages and a region that includes the weight store were not tried. The variants ran with 4 threads, and only A was compared with a run at 8 threads. The RTL of commit ``9f8be76``, which reads each symbol's head columns from copies at the banks, was not placed in these variants.
