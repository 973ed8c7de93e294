Run 029: the patch placed toward its registers
==============================================

The working checkout at commit ``1d50ef1`` ran ``make final buses`` with 8 threads on release 1.1's build of run 026. The patch stage now pulls each gate of a cone halfway from the mean of its pins toward the register that the cone feeds. On placement parasitics, before routing, the worst patch path went from -0.538 ns (run 028) to +0.192 ns::

   Legalized 1232 new cells, the patch's farthest 48.3 um from its spot
   patch repair slow  setup WNS  -0.262 ns  TNS   -16.297 ns  hold WNS   0.186 ns  TNS     0.000 ns
   fft_valid to fft_ready: 0.192 slack (MET)

The -0.262 ns is a released path from ``scan_en``, which placement parasitics misjudge. It has 1.18 ns on the routed database.

The patch routed with no router violation, after one round of antenna repair. On the extracted routing, before the ECO stage's repair, setup is met with release 1.1's margin and hold is release 1.1's::

   before     slow  setup WNS   0.107 ns  TNS     0.000 ns  hold WNS   0.136 ns  TNS     0.000 ns
   before     fast  setup WNS   3.106 ns  TNS     0.000 ns  hold WNS   0.057 ns  TNS     0.000 ns

Release 1.1 had +0.104 ns of setup and +0.057 ns of hold at sign-off (run 023). Sign-off's ``frozen`` check on the routed patch passed, and the frozen settings that ``make`` generated from this patch equal the committed ones::

   PASS  frozen       7 of 7 items passed, 156 s
   cells_added 1443, cells_removed 17, cells_resized 0, cells_moved 0, nets_rerouted 1120

``scripts/check_spares.tcl`` on the routed patch::

   PASS spares: 105 complete groups, largest distance 149.4 um (bound 150.0 um)

The ECO stage then sized one released buffer near its slew limit (``place20882``, ``sg13g2_buf_1`` to ``sg13g2_buf_2``), found no slow stage to buffer, repaired 5 hold endpoints under its 0.08 ns margin, and rerouted with no router violation. Sign-off's ``frozen`` check on the ECO's database passed::

   PASS  frozen       7 of 7 items passed, 154 s
   cells_added 1445, cells_removed 17, cells_resized 1, cells_moved 0, nets_rerouted 1127

The antenna stage ran the stricter deck on the ECO's GDS and found no gate to mend (``PASS antenna: no gate above 220``, no diode added). The final stage wrote the final database and its parasitics. Sign-off's ``equiv`` and ``frozen`` checks on it, with ``--only``::

   PASS  equiv        6 of 6 items passed, 96 s
   PASS  frozen       7 of 7 items passed, 156 s
   cells_added 1445, cells_removed 17, cells_resized 1, cells_moved 0, nets_rerouted 1127

``equiv`` compares the final netlist with the new synthesized netlist register by register, so the patch is the change and nothing else, the 915 large restructured cones that the register diff left to random vectors included.

Two own scripts ran on the final database. ``scripts/check_spares.tcl`` passed (105 complete groups, largest distance 149.4 um). ``scripts/scan_shift_sim.sh`` first failed, because its trace counted the 105 spare flops, which are on no chain by design, among the flops that the chains must hold (6,883 of 6,988). The trace now counts them apart, and the simulation passed::

   Scan flops: 6883 functional, 105 spare
   PASS scan_shift: 8 chains, longest 908 flops

Not reached in the session: the views of release 1.2, ``make signoff`` with ``--release`` and the own scripts on the final netlist, the recording of ``runs/signoff.csv`` and the clean rebuild from an empty build folder. The timing above is the session's own on the extracted parasitics (the same extraction that sign-off's figures matched within 5 ps in runs 021 to 023), not sign-off's.
