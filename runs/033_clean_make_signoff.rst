Run 033: release 1.2 signed off from an empty build folder
==========================================================

.. image:: 033_final_layout.png

A clone of commit ``6e3aa21`` ran ``make signoff THREADS=8`` from an empty build folder, on a build link of its own. The commit carries the RTL frozen at ``f9f06bd``, the flow of run 032 with the ECO stage's buffer for drivers near their electrical limits, and ``runs/signoff.csv`` as recorded on run 032's database.

Before it, the ECO stage ran again on a copy of run 032's routed database with the same commit, and sign-off's ``electrical`` and ``slack`` checks passed on the result (19 of 19 and 39 of 39 items). The stage now buffers six stages, the three slow ones of run 032 and three drivers near their limit with no larger size::

   Electrical stage _156345_/Y: near its limit with no larger size
   Electrical stage _181349_/Y: near its limit with no larger size
   Electrical stage _181364_/Y: near its limit with no larger size
   Buffered 6 slow and electrical stages

Rebuild
-------

Synthesis to the final views and the bus report took about 80 minutes with 8 threads, beside other runs. The antenna and final databases, the final netlist and the abstract equal those of the ECO run on run 032's copied database byte for byte, so run 032's stages up to routing repeat from the committed files. The stricter antenna deck marked 10 gates on the ECO's layout (worst ratio 216.2), the antenna stage placed 20 diodes, and the deck marked no gate on the final GDS.

Sign-off
--------

``signoff run signoff/t2_estimator.toml --release`` passed every check (``033_release.txt``)::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS t2_estimator: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own script passed on the same database: the scan shift simulation (eight chains, seven of 908 flops and one of 544), the four-state reset simulation, the latency check (9 cycles for all 568,395 bank reads with a plan and for all 2,118 head columns), the floorplan check, the port-register clock arrival, the stricter antenna deck (no gate marked), the abstract read-back (20 checks) and the timing-model correlation, in which all six modes and corners agree within 0.001 ns (tolerance 0.025 ns). ``runs/signoff.csv`` was then recorded again on this database with the same eight checks as in run 032, so that it holds the release's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023 (release 1.1)
     - Run 032
     - Run 033 (release 1.2)
   * - Setup WNS, slow
     - +0.104 ns
     - +0.029 ns
     - +0.030 ns
   * - Hold WNS, fast
     - +0.057 ns
     - +0.085 ns
     - +0.083 ns
   * - Electrical
     - pass
     - 2 pins over the capacitance limit
     - pass
   * - Placed cells
     - 67,586
     - 67,893
     - 67,895
   * - Power, workload
     - 58.59 mW
     - 58.66 mW
     - 58.66 mW
   * - IR drop, worst rail
     - 0.14%
     - 0.127%
     - 0.127%
   * - Bank buses from the farthest DOUT pin, setup slack
     - 1,004 to 2,273 um, 1.73 ns
     - 1,081 to 1,894 um, 1.89 ns
     - 1,081 to 1,894 um, 1.89 ns

The bus report's summary is in ``033_buses.txt``. Not run: the kit's extra DRC rules, which a release run of over 10,000 cells leaves out, and metal density.
