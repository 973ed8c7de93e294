Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone, and a second time later from the same two documents. Each finding below is a failing case that the review showed on the plan. The specification carries every fix. The last column names the testbench run (``+test=NAME``) or the flow run that covers it. A run is named here only if it exists in ``tb/t2_estimator_tests.svh`` or ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Code
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - In PP2 one address holds different carriers in even and odd symbols, so a read of all four banks at one address mixes carriers and cubic interpolation cannot exist.
     - high
     - The history is laid out by group and slot, so all taps of a column lie at one address in different banks. Each bank has its own address register. Cubic runs only where four groups fit.
     - ``patterns_a``, ``patterns_b`` (every pattern family, time-varying channel, against the model)
   * - O2
     - The first data symbols of a frame interpolate across P1 and P2 with the previous frame's pilots.
     - high
     - The P2 symbol marks the history empty and is stored as group 0, the newest occurrence of every column for the first data symbols.
     - ``frames`` (two frames with different channels)
   * - O3
     - A frequency-only fallback after reset needs more weights than a set holds.
     - medium
     - No frequency-only mode. After ``rst_dsp_n`` data estimates resume only after a P2.
     - ``reset_dsp``
   * - O4
     - The two P1 branches peak 964 samples apart and the product SRAM has no room for the delay.
     - medium
     - The leaving A-B product is computed again from the sample SRAM, and the freed words hold the C-A magnitude, two to a word.
     - ``frames``, ``p1`` (P1 at known positions and offsets, against the model)
   * - O5
     - P2 and data estimates collide at a symbol boundary when their lags differ.
     - medium
     - One lag of 96 carriers for every symbol, and one output sequence in symbol order.
     - ``frames``, ``workload`` (back-to-back symbols, one estimate per carrier in order)
   * - L1
     - The P1 moving sums keep stale SRAM history after a reset.
     - high
     - History older than the first sample after release reads as 0, and ``p1_valid`` waits for 2,048 samples.
     - ``reset_dsp``, and gate simulation from random SRAM contents
   * - L2
     - ``rst_ring_n`` clears a crossing in flight, which then lands reset values or a mix of bits.
     - high
     - The held data has no reset and the handshakes belong to ``rst_dsp_n``.
     - ``reset_ring``
   * - L3
     - The weight flops reload only on a change of class, so a reset or a table rewrite of the loaded set is never picked up.
     - high
     - A loaded-set register with valid, cleared by ``rst_dsp_n`` and by a table write into the set, and a reload on any difference.
     - ``weights``
   * - L4
     - The ``clk_dsp`` configuration is unknown after power-up.
     - medium
     - ``rst_dsp_n`` resets it and requests an apply, and ``fft_ready`` waits for it.
     - ``reset_dsp``, four-state simulation
   * - L5
     - A partial symbol after reset passes as a stored symbol.
     - medium
     - Carriers are discarded until the next carrier 0, and a data symbol needs a P2 since reset.
     - ``reset_dsp``
   * - B1
     - The center logic does not fit in the channel between the bank rows.
     - high
     - A center column 560 um wide from the north edge to the south edge between the bank pairs.
     - placement and congestion map of the center at the derived outline (runs 007 and 008)
   * - B2
     - The bus lengths were understated.
     - medium
     - Lengths are measured from the farthest pin, and the table bus counts in the channel's track budget.
     - routed bus report (runs 009 and 010)
   * - R1
     - In 32K PP8 the circular history overwrites P2 pilots that are still needed, from data symbol 27 on.
     - high
     - P2 is stored as group 0 by slot, and a slot is overwritten only when a data symbol carries its columns again.
     - ``wrap``
   * - R2
     - Cubic interpolation in 16K PP1 does not fit the history.
     - high
     - Cubic only when Dy W <= 1024, whatever the metric or the force register asks.
     - ``pp1_16k``
   * - R3
     - A ring write into the set being reloaded leaves an old weight marked valid.
     - high
     - The reload starts again from its first word when a write into its set lands.
     - ``weights``
   * - R4
     - P1 results resume after reset while the delayed C-A sums are still incomplete or from SRAM never written.
     - high
     - History older than the first sample after release reads as 0, and ``p1_valid`` waits for 2,048 samples.
     - ``reset_dsp``

Surviving mutants
-----------------

The sign-off command's mutant check leaves two survivors in the draw over all modules. Neither can change a port, so both are listed here as equivalent, with no new test.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no port can see it
   * - ``rtl/p1_complex_multiplier.sv`` line 41: bit 1 of the 13-bit ``shifted`` stuck at 1 in the comparison ``shifted > 511``
     - The comparison depends only on bits 12 to 9 and the sign, because 511 is 2^9 - 1. Setting bit 1 keeps a value at or below 511 at or below it and a value of 512 or more above it. A Yosys ``sat -prove`` over all 2^24 values of ``biased`` passes for this mutant and fails for the same stuck bit at bit 9.
   * - ``rtl/clock_gate.sv`` line 10: clock inverted at ``u_estimate.u_weight_store.g_word[9].u_gate``
     - Word 9 of the weight flops then loads at the falling edge inside the cycle of its ``word_enable`` instead of the next rising edge, from the same held ``read_word``. Only the tap network's weight register sees the earlier value, and only if a carrier issues in that cycle. A reload runs only while the tap network and the filter are empty, with ``fft_ready`` low, so no carrier issues. A bound probe over all twelve bench runs saw 1,362 weight loads, 45 of them into word 9, and no issue or busy filter during any of them.
