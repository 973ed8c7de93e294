Run 020: ECO with the constraints read after the parasitics
===========================================================

A clone of commit ``92faaa2`` took copies of run 019's stages up to routing (the same RTL ``2f993e4`` and the same stage inputs) and ran ``make final buses`` with 8 threads. ``make`` found the ECO's inputs changed (``flow/eco.tcl`` of commit ``6242fac``) and ran the ECO, the antenna stage and the final stage again on run 019's routed database.

With the constraints read again after the SPEF, the ECO starts from the slack that sign-off sees on the input paths, about 0.1 ns lower than in run 019::

   before     slow  setup WNS  -0.553 ns  TNS    -1.911 ns  hold WNS   0.070 ns
   final |       0 |      28 |        0 |      0 |     3 |    +0.0% |    0.055 | ... | u_estimate.u_symbol_control.fft_ready$_DFFE_PN0P_/D

The repair sized 28 cells and left the worst path at +0.055 ns against its margin of 0.05 ns.

The antenna stage again marked 14 gates on the ECO's GDS and placed 7 diodes.

Sign-off
--------

``signoff run --only bench,size,placement,routing,slack,constrained,exceptions,power --record`` on the final database::

   PASS  bench        16 of 16 items passed, 43 s
   FAIL  slack        38 of 39 items passed, 75 s
         fail setup/func/slow_1p08V_125C: -0.005775 ns (at least 0), u_estimate.u_channel_statistics.frequency_imaginary[1]$_DFFE_PP_/Q to u_estimate.u_channel_statistics.frequency_sum[28]$_DFFE_PN0P_/D; 1 of 14524 endpoints miss, by 0.005775 ns in all

The input path to ``fft_ready`` now meets setup. One register-to-register path in the channel statistics' frequency correlation sum misses by 6 ps, so ``runs/signoff.csv`` was not renewed. The ECO's repair left that path within its margin, and the rerouting after the repair and the antenna diodes took more than the 0.05 ns margin there. The release run was started after the recording run and had not finished when this record was written. Another ECO round on this database, or a larger margin, is the next step.
