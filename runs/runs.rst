Runs
====

Each row is one run of the flow that decided something. Its record, in this folder, gives the tool's lines, the diagnosis and what followed. Timing is at slow_1p08V_125C (setup) and at both corners (hold) unless the record says otherwise. A dash means that the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 001 trial synthesis
     - ``a33b49b``
     - synthesis, F = 6 and 4
     - -
     - -
     - -
     - -
     - -
     - 54,323 and 48,804 logic cells
   * - 002 trial placement
     - ``76ae598``
     - placement, F = 6, no repair
     - -0.752
     - -8.2
     - -0.633 (slow, before repair)
     - -
     - -
     - 51.9% of 4,930 x 986 um
   * - 003 placement
     - ``746bafe``
     - placement, F = 4, no repair
     - -0.316
     - -2.0
     - -0.641 (slow, before repair)
     - -
     - -
     - 49% of 4,930 x 986 um
   * - 004 clock tree
     - ``746bafe``
     - clock tree, repair at both corners
     - -0.081
     - -0.242
     - +0.037 slow, +0.034 fast
     - -
     - -
     - 51%
   * - 005 global route
     - ``746bafe``
     - global route, repair, antennas
     - -0.520 (global-route estimate)
     - -4.958
     - -0.103 slow, +0.007 fast
     - 0
     - -
     - center peak 100%, 381 channel tiles over 90%
   * - 006 detailed route
     - ``746bafe``
     - detailed route, antennas, fill
     - +0.276 (extracted, nominal RC)
     - 0
     - -0.187 slow, -0.102 fast
     - 0
     - 0
     - 51%, 3,318 mm of wire
   * - 007 derived outline
     - ``8267479``, flow ``0bca44f``
     - placement and clock tree, 5,121.60 x 1,024.38 um die
     - -0.522 at placement, +0.065 after the tree
     - -1.8, then 0
     - +0.091 slow, +0.078 fast
     - -
     - -
     - 45.8% at the floorplan, 47% placed, 49% after the tree
   * - 008 global route
     - ``8267479``, flow ``0bca44f``
     - global route, repair, antennas, at the derived outline
     - -0.116 (global-route estimate)
     - -0.516
     - +0.146 slow, +0.023 fast
     - 0
     - -
     - center peak 100%, 311 channel tiles over 90%
   * - 009 detailed route and first sign-off
     - ``8267479``, flow ``0bca44f``
     - detailed route, final views, whole sign-off run
     - +0.190 (sign-off, maximum RC)
     - 0
     - -0.013 (``shift``, fast, ``scan_in[0]``)
     - 0
     - 0 router, 0 kit DRC
     - 49%, 3,294 mm of wire
   * - 010 ECO and sign-off
     - ``8267479``, flow ``d94e359``
     - ECO, final views, whole sign-off run
     - +0.207 (sign-off, maximum RC)
     - 0
     - +0.076 (fast)
     - 0
     - 0 router, 0 kit DRC, SIGNOFF PASS
     - 49.0%, 54.7 mW, IR drop 0.16%
   * - 011 clean ``make signoff``
     - ``43eeb82``
     - synthesis to GDS and sign-off from an empty build folder
     - +0.207 (identical to run 010)
     - 0
     - +0.076 (fast)
     - 0
     - 0, SIGNOFF PASS
     - identical to run 010
   * - 012 second freeze, first sign-off
     - ``5c6dbc7``, flow ``54a6361``
     - synthesis to GDS with the antenna stage, whole sign-off run
     - -0.608 at placement, +0.097 at sign-off (maximum RC)
     - 0
     - +0.044 (fast, both modes)
     - 0
     - 0 router, 0 kit DRC; SIGNOFF FAIL on one SRAM output (68.07 fF against 64)
     - 49,568 logic cells, 47.2% placed, 49.5% at the end; 87 channel tiles over 90%
   * - 013 ECO, sign-off and release
     - RTL ``5c6dbc7``, flow ``e78e9c6``
     - ECO with buffered SRAM outputs, antenna stage, final views, ``--release`` run
     - +0.135 (sign-off, maximum RC)
     - 0
     - +0.044 (fast, both modes)
     - 0
     - 0 router, 0 kit DRC, SIGNOFF PASS with ``--release``
     - 49.5%, 56.3 mW, IR drop 0.17%
   * - 014 release rebuild
     - ``ab649fc`` (release files of ``a5c6c62``)
     - synthesis to GDS from an empty build folder, ``--release`` run
     - +0.135 (identical to run 013)
     - 0
     - +0.044 (fast)
     - 0
     - 0, SIGNOFF PASS with ``--release``
     - identical to run 013
   * - 015 pin and region trial
     - ``d0be874``, four variants
     - clock tree and global route, no detailed route
     - -0.008 (A), -0.348 (pins east), -2.791 (column region), +0.029 (south region), after the tree
     - -0.008, -11.5, -587.7, 0
     - +0.080, +0.069, +0.091, +0.090 (fast, after the tree)
     - 0 (A, B), 66,118 (C), 48,744 (D)
     - -
     - floorplan kept; pins east give 310 channel tiles over 90% against 87
   * - 016 head copies, unpinned
     - RTL ``9f8be76``, flow ``8346ea0``
     - synthesis to ECO, stopped in the antenna stage
     - +0.036 after the tree, -0.490 in the ECO before repair
     - 0 after the tree
     - +0.039 (fast, at route)
     - 0
     - 0 router
     - 50,639 logic cells; copies clustered in the channel; 359 channel tiles over 90%
   * - 017 head copies pinned
     - RTL ``9f8be76``, flow ``4e6f68d``
     - synthesis to GDS and the bus report
     - +0.300 at route, -0.029 in the ECO before repair
     - 0
     - +0.016 (fast, at route)
     - 0
     - 0 router, no strict-deck gate
     - 67 channel tiles over 90%; bank buses 2.23 to 2.65 ns
   * - 018 clean rebuild of 017
     - ``0ee8a96``
     - synthesis to GDS from an empty build folder, ``--release`` run, own scripts
     - +0.096 (sign-off)
     - 0
     - +0.070 (fast)
     - 0
     - 0 DRC, LVS clean; SIGNOFF FAIL on ``record`` only; four-state did not compile
     - 50.1%, 59.0 mW, IR drop 0.11%; identical to run 017
   * - 019 clean rebuild of the frozen RTL
     - ``2f993e4``, then ECO of ``741713d``
     - synthesis to GDS from an empty build folder, ECO again with margin, recording run
     - -0.077, then -0.034 at sign-off (``fft_carrier`` to ``fft_ready``)
     - -0.085, then -0.034
     - +0.056 (fast)
     - 0
     - 0 router; release run stopped
     - 50,764 logic cells, 50.2%, 58.6 mW; 523 channel tiles over 90%
   * - 020 ECO with the constraints read after the parasitics
     - ``92faaa2`` (RTL ``2f993e4``), stages to routing from run 019
     - ECO, antenna stage and final views again
     - -0.006 at sign-off (channel statistics); +0.055 in the ECO's own timing
     - -0.006
     - -
     - 0
     - -
     - -
   * - 021 ECO by sizing alone, slow stages buffered
     - ``a891254`` (RTL ``2f993e4``), stages to routing from run 019
     - ECO, antenna stage and final views again, recording run, ``--release`` run, own scripts on the layout
     - +0.103 (sign-off)
     - 0
     - +0.056 (fast)
     - 0
     - 0 DRC, LVS clean; SIGNOFF PASS with ``--release``; stricter antenna deck failed on three gates inside SRAMs (worst 239.5)
     - 67,569 placed cells, 50.2%, 58.6 mW, IR drop 0.14%
   * - 022 clean rebuild of 021
     - ``a891254``
     - ``make signoff`` from an empty build folder, stopped in ``signoff run`` once run 021's antenna failure was found
     - -
     - -
     - -
     - 0
     - -
     - stage databases up to the antenna stage identical to run 021's
   * - 023 diodes on every nearby SRAM pin
     - ``3cc19bf`` (RTL ``2f993e4``), stages to the ECO from run 021
     - antenna stage and final views again, recording run, ``--release`` run, every own script
     - +0.104 (sign-off)
     - 0
     - +0.057 (fast)
     - 0
     - 0 DRC, LVS clean, no gate in the stricter antenna deck; SIGNOFF PASS with ``--release``
     - 67,586 placed cells, 50.2%, 58.6 mW, IR drop 0.14%
   * - 024 clean ``make signoff``
     - ``3cc19bf``, records of ``9139de9``
     - synthesis to GDS from an empty build folder, ``signoff run`` with the kit's extra DRC rules, every own script
     - +0.104 (sign-off)
     - 0
     - +0.057 (fast)
     - 0
     - 0 DRC with the extra rules, LVS clean, no gate in the stricter antenna deck; SIGNOFF PASS
     - identical to run 023
   * - 025 continual overflow test on release 1.1
     - ``94c08a8`` (RTL ``2f993e4``) and ``3a3712e``, bench of ``3a3712e``
     - testbench only
     - -
     - -
     - -
     - -
     - -
     - ``continual_overflow`` fails on release 1.1 (``fft_ready`` low until the watchdog) and passes on the change; every other run gives the same log on both
   * - 026 release 1.1 rebuilt
     - ``94c08a8``
     - synthesis to the final views from an empty build folder, ``signoff --only`` on the recorded figures
     - +0.104 (sign-off)
     - 0
     - +0.057 (fast)
     - -
     - -
     - every figure equal to release 1.1's ``runs/signoff.csv``; the start of the patch
   * - 027 first patch on release 1.1's database
     - ``b58d3d2`` (RTL ``3a3712e``), release 1.1 from run 026
     - patch routed, ECO stage stopped in its repair
     - -3.715 (extracted patch)
     - -3.715
     - +0.057 (fast)
     - 0
     - 0 router violations; ``frozen`` passed (1,229 cells added, 17 removed, none resized or moved, 913 nets rerouted)
     - 105 spare groups, largest distance 149.4 um; the unrepaired cone of ``fft_ready`` misses setup
   * - 028 patch with repair
     - ``98ee1d6`` (RTL ``3a3712e``), release 1.1 from run 026
     - patch routed and extracted, ECO stage
     - -0.581 (extracted patch, before the ECO)
     - -0.581
     - +0.057 (fast)
     - 0
     - 0 router violations; ``frozen`` passed (1,452 cells added, 17 removed, none resized or moved, 1,148 nets rerouted)
     - the cone of ``fft_ready`` spreads over about 1.5 mm; not signed off
   * - 029 patch placed toward its registers
     - ``1d50ef1`` (RTL ``3a3712e``), release 1.1 from run 026
     - patch, ECO (one released buffer sized, 5 hold endpoints repaired), antenna (no gate marked) and final database; ``equiv`` and ``frozen`` passed on it; views and ``make signoff`` not reached in the session
     - +0.107 (extracted patch, before the ECO)
     - 0
     - +0.057 (fast)
     - 0
     - 0 router violations; ``frozen`` passed after the ECO (1,445 cells added, 17 removed, 1 resized, none moved, 1,127 nets rerouted)
     - spares at 149.4 um; not signed off
   * - 030 five RTL repairs on the testbench
     - ``f9f06bd``
     - testbench, coverage and mutants
     - -
     - -
     - -
     - -
     - -
     - each repair's test fails before it and passes after; merged bench passes, coverage 99.0% of lines and 97.6% of branches, mutants 28 of 30 and 20 of 20
   * - 031 new flow run on the continual overflow RTL
     - ``f583c86`` (RTL ``3a3712e``)
     - synthesis to the final views, no sign-off
     - -0.190 (OpenROAD, final slow SPEF)
     - -
     - -
     - 0
     - -
     - 1,192 channel tiles over 90%; the pilot extractor's gain select spread east of its multiplier
   * - 032 release 1.2 laid out
     - ``c45c3dc`` (RTL ``f9f06bd``)
     - final views, ``make signoff``
     - +0.029 (sign-off)
     - 0
     - +0.085 (fast)
     - 0
     - 0
     - 50.3%, 399 channel tiles over 90%; ``electrical`` fails on two NOR2 drivers at 308 and 304 fF against 300
   * - 033 release 1.2, make signoff from an empty build folder
     - ``6e3aa21`` (RTL ``f9f06bd``)
     - synthesis to the final views, ``make signoff`` with ``--release``
     - +0.030 (sign-off)
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - 50.3%, 67,895 placed cells; ``SIGNOFF PASS`` and every own script passed
