Run 020: ECO with the constraints read after the parasitics
===========================================================

A clone of commit ``92faaa2`` took copies of run 019's stages up to routing (the same RTL ``2f993e4`` and the same stage inputs) and ran ``make final buses`` with 8 threads. ``make`` found the ECO's inputs changed (``flow/eco.tcl`` of commit ``6242fac``) and ran the ECO, the antenna stage and the final stage again on run 019's routed database.

With the constraints read again after the SPEF, the ECO starts from the slack that sign-off sees on the input paths, about 0.1 ns lower than in run 019::

   before     slow  setup WNS  -0.553 ns  TNS    -1.911 ns  hold WNS   0.070 ns
   final |       0 |      28 |        0 |      0 |     3 |    +0.0% |    0.055 | ... | u_estimate.u_symbol_control.fft_ready$_DFFE_PN0P_/D

The repair sized 28 cells and left the worst path at +0.055 ns against its margin of 0.05 ns.

Sign-off
--------

(not finished when this record was written)
