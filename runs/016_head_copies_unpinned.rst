Run 016: head copies left to global placement
=============================================

The RTL of commit ``9f8be76`` reads each symbol's first two columns from copies of the head words at each bank (S1d in the design review). It went through ``make final buses`` with 8 threads and the flow of commit ``8346ea0``, from synthesis on. The run was stopped in the antenna stage, after the ECO, because the placement picture and the congestion map showed the copies in the wrong place. No sign-off run was made on it.

Synthesis and placement
-----------------------

Synthesis gives 50,639 logic cells and 6,880 registers as sign-off counts them (``signoff run --only size``), against 49,568 and 6,655 for release 1.0. The worst path at placement, before repair, ends in the weight store's read count::

   u_estimate.u_weight_store.read_count[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.49    8.79   -0.30 (VIOLATED)

The bank-bus paths from the bank output registers to the interpolator's center input keep 1.70 ns at placement.

.. image:: 016_placement.png

The bank controller (red) forms a cluster in the channel between ``u_bank0`` and the column. The 192 copy flops are written from one held word and read through each bank's lane select, and global placement put all of them together in that cluster, not at the pin edges where the specification places them. The 64-bit words of every bank then run to the cluster and back.

Clock tree, routing and ECO
---------------------------

From ``cts_summary.rpt``, ``route_summary.rpt`` and ``eco_summary.rpt``::

   cts        slow  setup WNS   0.036 ns  TNS     0.000 ns  hold WNS   0.115 ns
   grt        slow  setup WNS  -0.683 ns  TNS    -8.851 ns  hold WNS  -0.330 ns
   grt repair slow  setup WNS  -0.281 ns  TNS    -1.317 ns  hold WNS   0.174 ns
   route      slow  setup WNS   0.080 ns  TNS     0.000 ns  hold WNS   0.139 ns
   route      fast  setup WNS   3.246 ns  TNS     0.000 ns  hold WNS   0.039 ns
   before     slow  setup WNS  -0.490 ns  TNS    -2.980 ns  hold WNS  -0.277 ns

The ECO reads the extracted parasitics, and its worst path runs from the column descriptor's group bit at the bank side, through the choice of the tap bank, the copy-or-bank multiplexer and the tag compare, to the interpolator's tap register (``tap_value[2][0]``). Two cells resized brought it to +0.088 ns in the ECO's own timing. Detailed routing left no violation.

The congestion map of the center (``016_congestion_center.txt``) shows a hot band along the south side of the channel, across the column::

   column   peak  100.0% at 2254 396 2261 403.2, mean  64.8%, 120 of 10703 tiles over 90%
   channel  peak  100.0% at 2254 396 2261 403.2, mean  70.6%, 359 of 13134 tiles over 90%

.. image:: 016_congestion_center.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 012 and 013 (release 1.0)
     - Run 016
   * - Logic cells, registers
     - 49,568, 6,655
     - 50,639, 6,880
   * - Setup WNS after the tree, slow
     - -0.008 ns
     - +0.036 ns
   * - Setup WNS at detailed route, slow
     - +0.186 ns
     - +0.080 ns
   * - ECO's setup WNS before repair, slow
     - not recorded
     - -0.490 ns
   * - Channel tiles over 90%, column tiles over 90%
     - 87, 27
     - 359, 120

Fix
---

``flow/place.tcl`` now pins each bank's copy flops before global placement, in the two rows just outside the bank's register band, each at the x of the DOUT pin of its bit, and releases them for legalization with the bank output registers. Run 017 takes the same RTL through the changed placement.

Not run
-------

The antenna stage, the final views, sign-off and the project's own scripts were not run on this database.
