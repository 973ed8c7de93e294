Run 014: release rebuild from an empty build folder
===================================================

A fresh clone of commit ``ab649fc``, whose files equal those of the release commit ``a5c6c62`` but for the README, ran ``make final buses`` with 8 threads from an empty build folder, then ``signoff run signoff/t2_estimator.toml --release`` and the project's own scripts on the result. The rebuild took about 77 minutes from synthesis to the bus report, with two other sign-off runs on the machine.

The build repeats run 013 exactly. The routing summary equals run 012's, the ECO made the same edits as run 013's, the antenna stage marked the same SRAM input, and the bus report and the sign-off figures are identical::

   route      slow  setup WNS   0.186 ns  TNS     0.000 ns  hold WNS   0.070 ns  TNS     0.000 ns
   Diode strict_antenna_0 at u_bank1.u_macro/A_DIN[33]
   figures: bench_symbol_cycles=27949 ... power_mw=56.27 period_ns=9.114 setup_slack_ns=0.13485 hold_slack_ns=0.044431 ...
   SIGNOFF PASS t2_estimator: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own scripts were called one by one, as ``make signoff`` calls them, since ``make signoff`` runs sign-off without ``--release``::

   PASS scan_shift: 8 chains, longest 874 flops
   PASS four_state: control outputs known on 509 clk_dsp and 115 clk_ring edges after reset
   PASS latency: 9 cycles for every read with a plan, the limit is 9
   PASS pins: 255 pins on their edges in file order
   PASS scan: 6655 scan flops, 0 plain flops, chain lengths 874 874 874 874 874 874 870 541
   antenna: 0 gates marked, worst cumulative ratio 0.0, 0 above 220
   ABSTRACT PASS: 20 checks, 0 failed
   CORRELATION PASS: 14 figures, 0 beyond 0.100 ns
   CORRELATION PASS: 14 figures, 0 beyond 0.025 ns
   CORRELATION PASS: 18 figures, 0 beyond 0.100 ns
   CORRELATION PASS: 18 figures, 0 beyond 0.025 ns
   own scripts status 0

The release run leaves out the kit's extra DRC rules. They ran on run 013's identical GDS and found no marker.
