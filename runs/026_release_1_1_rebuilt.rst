Run 026: release 1.1's database rebuilt from its commit
=======================================================

The patch of release 1.2 starts from release 1.1's final database, built by ``make`` from the committed files of release 1.1. A work tree of commit ``94c08a8`` ran ``make final`` with 8 threads from an empty build folder, as ``make base`` does in ``build/release_1.1``. Synthesis to the final views took about 2 h 25 min on a machine shared with other runs.

``signoff run signoff/t2_estimator.toml`` of release 1.1 then judged the figures that ``runs/signoff.csv`` of release 1.1 records, with ``--only bench,size,placement,routing,power,slack,exceptions,record`` (``026_signoff.txt`` holds every line)::

   PASS  slack        39 of 39 items passed, 719 s
   PASS  power        4 of 4 items passed, 953 s
   PASS  record       14 of 14 items passed, 0 s
   figures: bench_symbol_cycles=27949 synth_cells=1.0569e+05 die_area_um2=5.2465e+06 core_area_um2=5.1072e+06 cell_area_um2=1.0774e+06 wire_length_um=3.5961e+06 power_mw=58.588 period_ns=9.114 setup_slack_ns=0.10357 hold_slack_ns=0.056516 exceptions=18 excepted_endpoints=4366 max_delays_ns=29.114

Every figure equals the one recorded from run 023 (setup slack 0.103573 ns, hold slack 0.056516 ns, 58.5882 mW, 3.59605 m of wire, 1.07741 mm2 of cells), so this is run 023's database. The other checks were not run here, since they judge the same database that run 023 signed off.

``make base`` in a fresh clone of commit ``b4fec87`` then built release 1.1 a second time from an empty build folder, inside its own ``build/release_1.1``. Its stage databases equal this run's byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, both builds
   * - ``synth/1_synth.v``
     - ``90fa0c8c362e6b59f4ce2ce1eb4eaf4a...``
   * - ``route/5_route.odb``
     - ``09198b54863712c7ca6c146263e19aee...``
   * - ``eco/5_eco.odb``
     - ``358da0421d3e451bdaccc09a03efcf20...``
   * - ``final/6_final.odb``
     - ``9de519e21e36b18432925f5eb8964d23...``
   * - ``final/6_final.v``
     - ``161d73a10f3f81037f5522f637c44783...``
