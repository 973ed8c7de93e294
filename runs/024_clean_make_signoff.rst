Run 024: make signoff from an empty build folder
================================================

A clone of commit ``3cc19bf`` ran ``make signoff THREADS=8`` from an empty build folder, on a build link of its own. Before ``make`` reached ``signoff run``, the clone was brought forward to commit ``9139de9``, which changes only the records, the documents and ``runs/signoff.csv`` (the figures of run 023's recording run), so that the ``record`` check compares against the recorded figures. No stage's inputs changed, and no stage ran again.

Rebuild
-------

Synthesis to the final views and the bus report took 1 h 24 min with 8 threads. Every stage database equals run 023's byte for byte (``5_eco.odb``, ``5_antenna.odb``, ``6_final.odb``, and the netlist and abstract of the final stage), and the final GDS equals run 023's apart from its time stamps. Runs 021 and 023 took their stages up to routing and the ECO from run 019's clean rebuild, so this run also confirms that those copies stand for a rebuild from the committed files.

Sign-off
--------

``signoff run signoff/t2_estimator.toml`` in both modes, without ``--release``, so with the kit's extra DRC rules (``024_signoff.txt`` holds every line)::

   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed, 807 s
   PASS  lvs          12 of 12 items passed, 1060 s
   PASS  mutants      2 of 2 items passed, 1165 s
   PASS  drc          3 of 3 items passed, 4266 s
         note: density was not checked
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS t2_estimator: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The figures equal run 023's recorded ones, and the kit's extra DRC rules, which run 023's ``--release`` run left out, found no marker on this GDS.

Own scripts
-----------

``make signoff`` then ran every own script on the same build, and exited with status 0 after 10,785 s in all::

   PASS scan_shift: 8 chains, longest 906 flops
   PASS four_state: control outputs known on 509 clk_dsp and 115 clk_ring edges after reset
   PASS latency: 9 cycles for every bank read with a plan and 9 for every head column, the limit is 9
   7 passed, 0 failed                                  (floorplan check)
   Report written to .../final/port_clocks_slow.rpt      (and fast)
   PASS antenna: no gate above 220
   ABSTRACT PASS: 20 checks, 0 failed
   CORRELATION PASS: 14 figures, 0 beyond 0.100 ns       (func slow; 0.040 at typ, 0.025 at fast, and the same in shift)

The latency check counted the same reads as in run 023: 219,555 bank reads with a plan at 9 cycles, 644 head columns at most 9, 15 head columns read from the banks after a change of W without a P2 at 11, and 16 reads delayed by a bank write at up to 12, counted apart.
