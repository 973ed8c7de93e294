Run 011: make signoff from a clean checkout
===========================================

A fresh clone of commit ``43eeb82``, with an empty build folder, ran ``make signoff`` with the default 8 threads. It rebuilt the block from synthesis to GDS in 43 minutes, ran ``signoff run signoff/t2_estimator.toml`` in both modes in 72 minutes, and then the project's own scripts in 7 minutes.

The build repeats run 010 exactly. The clock-tree and routing summaries and the bus report are identical to those of runs 007 to 010, and the sign-off figures equal the ones that run 010 recorded in ``signoff.csv``::

   PASS  drc          3 of 3 items passed, 4261 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=54.652 period_ns=9.114 setup_slack_ns=0.20688 hold_slack_ns=0.075653 ...
   SIGNOFF PASS t2_estimator: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS scan_shift: 8 chains, longest 840 flops
   PASS four_state: control outputs known on 509 clk_dsp and 115 clk_ring edges after reset
   PASS latency: 9 cycles, the limit is 9
   PASS scan: 6450 scan flops, 0 plain flops, chain lengths 840 840 840 840 840 840 837 573
   PASS layers: signals on Metal2 to Metal5, supply pins on TopMetal1, no TopMetal2

The clone stood outside the project's usual folder, where the locked limits it is compared with are not found, so the ``lock`` check printed N/A here. CI, run from a clone beside them at commit ``d5e3b50``, passes it.
