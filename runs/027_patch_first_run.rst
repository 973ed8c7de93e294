Run 027: the first patch on release 1.1's database
==================================================

The working checkout (commits up to ``b58d3d2``) ran ``make final buses`` with 8 threads on top of release 1.1's build from run 026 in ``build/release_1.1``. It was stopped in the timing repair of the ECO stage. The new netlist is the RTL of commit ``3a3712e`` synthesized with release 1.1's settings.

Register diff
-------------

``flow/patch_diff.py`` compared release 1.1's synthesized netlist with the new one, endpoint by endpoint (every register input, SRAM input and output port, as a function of the registers, ports and SRAM outputs)::

   patch_diff: 20097 endpoints of equal structure, 2540 restructured: 1 differ under random vectors, 1624 with cones of at most 200 gates sent to the proof (2 not proved equal), 915 larger cones equal under the vectors
   patch_diff: 22637 endpoints before, 22646 after, 3 changed, 9 added, 0 removed
     changed state:u_estimate.u_continual_queue.level[0]/D
     changed state:u_estimate.u_symbol_control.fft_ready/D
     changed state:u_ring.g_node[0].u_node.out_data[5]/D
   patch_diff: 281 gates (486 buffers left out), 3 new registers, 0 removed

ABC restructured 2,540 endpoints' cones without changing them. Random vectors alone found only ``level[0]``: the change to ``fft_ready`` shows only with the queue full and the plan waiting at the lag with an empty history, which 1,024 random vectors never hit, and the proof found it. The 915 restructured cones above 200 gates (arithmetic, where a SAT proof took hours in a first try) rest on the vectors, and sign-off's ``equiv`` check of the patched layout against the new netlist covers every register.

Patch
-----

``flow/patch.tcl`` read release 1.1's ``6_final.odb``, removed the fill, and started incremental global routing. It added the three registers as scan flops and the 281 gates of the changed cones, moved the changed registers' data pins to them, and swept 17 gates that then drove nothing (16 gates of the old ``level[0]`` and ``fft_ready`` logic and one buffer). A first try swept 343 cells, among them the clock trees' dummy loads and the buffers that drove only them; the sweep now leaves the 326 cells that drove nothing before the patch. It then added 105 spare groups and legalized the 1,229 new cells with every released cell locked (at most 124.7 um from the mean of a patch cell's pins). Each new register went on the nearest leaf of its clock tree with fewer than eight sinks, and into the chain after its nearest scan flop of the same clock::

   Clocked u_estimate.continual_lost$_DFFE_PN0P_ from clknet_leaf_119_clk_dsp_regs, 111.8 um from its buffer
   Clocked u_ring.u_status.ring_status\[13\]$_DFF_PN0_ from clknet_leaf_70_clk_ring, 117.4 um from its buffer
   Clocked u_ring.u_status.u_handshake.held_data\[13\]$_DFFE_PN_ from clknet_leaf_58_clk_dsp_regs, 48.8 um from its buffer
   Routing 564 new or rewired nets

A first full run stopped at the supply check with 1,890 spare pins unconnected, because ``global_connect`` skips dont_touch cells. The spares now join the supplies when they are made.

Sign-off's ``frozen`` check on the routed patch, with release 1.2's settings, passed::

   PASS  frozen       7 of 7 items passed, 159 s
         note: placement: frozen.except allows 17 changes
         note: clock_tree: frozen.except allows 108 changes

   cells_added 1229, cells_removed 17, cells_resized 0, cells_moved 0, nets_rerouted 913

``scripts/check_spares.tcl`` on the routed patch passed, and failed with five groups dropped::

   840 spare cells, 1.38% of 61081 logic cells
   PASS spares: 105 complete groups, largest distance 149.4 um (bound 150.0 um)
   SPARE_DROP="10 11 12 40 41": FAIL spares: 100 complete groups, largest distance 286.2 um (bound 150.0 um), 626 cells beyond the bound

Timing
------

The ECO stage read the extracted patch and found setup missed by 3.715 ns::

   before     slow  setup WNS  -3.715 ns  TNS    -3.715 ns  hold WNS   0.137 ns  TNS     0.000 ns
   before     fast  setup WNS   2.258 ns  TNS     0.000 ns  hold WNS   0.057 ns  TNS     0.000 ns

The path runs from ``fft_valid`` through its input buffer, which now drives 0.157 pF with a 0.99 ns edge, and eleven gates of the patched ``fft_ready`` cone, all at the smallest size, with edges up to 1.2 ns::

   1    0.003    0.033    0.005    7.479 ^ fft_valid (in)
   6    0.157    0.990    0.775    8.254 ^ input21009/X (sg13g2_buf_1)
   6    0.132    0.838    1.165    9.419 v patch_156477/Y (sg13g2_inv_1)
   ...
   1    0.018    0.338    0.268   15.683 ^ patch_186245/Y (sg13g2_o21ai_1)
                                   -3.715   slack (VIOLATED)

The cones come from synthesis before any repair, and the patch stage placed and routed them without buffering or sizing. The flow of release 1.1 repairs such a path at placement and after the clock tree, where rebuffering is still possible. The ECO stage sizes only, and reached -1.451 ns. The run was stopped there. The patch stage must repair the new cells on placement parasitics before it routes, with every released cell and net held.

The clean rebuild that had started beside this run built release 1.1 again from an empty build folder. Its ``5_eco.odb``, ``6_final.odb`` and ``6_final.v`` equal run 026's byte for byte. Its patch stage was stopped together with this run.
