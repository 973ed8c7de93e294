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

Findings after the first sign-off
---------------------------------

The signed-off block was reviewed again as a whole, from the README, the specification, the interface, the run records, the layout picture, the constraints and the scripts. Each finding below changed the RTL or the flow after the first freeze.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Code
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - In 32K PP2, measured end to end, the first estimate that uses a column was registered up to 27 cycles after the column's read address, and up to 177 cycles in the pattern runs. The read sequencer read up to three columns ahead of the filter, and the old latency check left out the time in the window.
     - high
     - Each column is read when the filter plans the first carrier that uses it, 6 cycles before that carrier's taps are registered, so every read with a plan takes exactly 9 cycles. A bank write goes first, and the read and its plan slip together. The first R columns of each symbol enter the pipeline earlier, so they take their taps from a copy of the head words at each bank, read 9 and 8 cycles before their first estimate at F = 4 (S1d).
     - ``scripts/latency_check.sh`` over every run (end to end, every bank read and head column), the RTL assertions in the estimate path, ``workload`` (27,949 cycles)
   * - S2
     - The continual pilots were taken from a regular grid, so for a real signal ``est_kind`` marked data carriers as continual pilots and missed the real ones, and their least-squares estimates reached no port.
     - medium
     - The frame controller flags each continual pilot on ``fft_cp``. Their estimates leave on ``est_cp_*``, and a queue of flagged carriers marks ``est_kind``.
     - ``+test=continual`` (flags at irregular positions, every ``est_cp_*`` estimate bit-exact), ``+test=continual_pressure`` (a dense pattern holds ``fft_ready``), and ``est_kind`` against the model in every run
   * - S3
     - The specification planned about 32,000 cells, and synthesis gives 48,200 logic cells at F = 4.
     - low
     - The planned size is derived again by unit from the measured counts.
     - Size section of the specification, from synthesis with module boundaries kept (run 012)
   * - S4
     - Bit 7 of the column words is a register loaded with the constant 1, which synthesis removes and sign-off had to list as retimed.
     - low
     - Tap 0 is read for every column, so the column word carries flags for taps 1 to 3 only.
     - sign-off's ``rtl`` check with no ``[[retimed]]`` entry for the column words
   * - S5
     - The stricter antenna deck marked two gates at cumulative ratios of 200.1 and 206.5, against 200.
     - low
     - A stage after the ECO runs that deck on the routed layout and places a diode beside each marked input. A gate inside an SRAM is not traced to its pin, so it gets a diode on every input pin of the SRAM within 3.5 um of it: with the nearest pin alone, run 021 left three such gates marked on the final GDS (worst 239.5).
     - ``flow/antenna.tcl`` and ``scripts/antenna_strict.sh`` on the final GDS, no gate marked (runs 012, 013 and 023); failed on run 021
   * - S6
     - A data symbol whose ``fft_cp`` flags fill the continual queue while the filter waits at the lag, such as 16 flagged carriers in a row, holds ``fft_ready`` low until ``rst_dsp_n``. A bit error on ``fft_cp`` or a frame controller that has misread L1 makes such a pattern, and nothing outside the block knows that it waits for a reset.
     - high
     - The continual overflow change (release 1.2): the hold is released in the one state where it could never end, a push that then finds the queue full is lost from ``est_kind`` and sets ``CP_LOST`` in ``STATUS``, and every pattern that the hold alone lets through is carried exactly as before (specification, Overflow). Reviewed as Q1 to Q9 below.
     - ``continual_overflow`` (dense patterns, every carrier flagged, pauses at several positions, ``fft_ready`` bound, ``CP_LOST``), ``continual_pressure``; the new test fails on release 1.1's RTL (runs/025)

Review of the continual overflow change
---------------------------------------

The change that answers S6 was reviewed before its RTL was written, from the requirements, the specification, the interface and a description of the change against the RTL of release 1.1. The review worked pauses at every position in the window, symbol ends and starts, P2 symbols and symbols that give no estimates, ``rst_dsp_n`` in mid-symbol, densities just under and over the old bound, every carrier flagged, and the flag set while a ring read of ``STATUS`` crosses, with simulations of release 1.1 and of the proposal. The proposal removed the hold altogether and cleared the flag with an apply. The review found nine faults, which were fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - Code
     - Fault
     - Severity
     - Fix
   * - Q1
     - A lost push still added one to the queue's level, which then counted past 16, and the next pop kept a stale copy of the last entry, so every continual pilot of the following symbol left with ``est_kind`` 0.
     - high
     - The level saturates at 16: a push counts only when it is stored. An RTL assertion checks that the level never exceeds 16.
   * - Q2
     - Without the hold, patterns that release 1.1 carries exactly lost pilots. Runs of 15 flagged carriers every 96, which the bench uses, lost 280 of 1,062.
     - high
     - The hold stays, and is released only when the queue is full and the filter waits at the lag of the symbol being input with nothing in flight, a state that release 1.1 never leaves. Every pattern that release 1.1 completes gives the same outputs and the same ``fft_ready`` in every cycle.
   * - Q3
     - Whether a pilot is lost depends on cycle timing, and the interface did not define it, so the model could not predict it.
     - medium
     - The interface gives the rule at the ports (the continual pilot accepted at edge n is lost when 16 earlier pilots, not lost themselves, have their estimates registered at edge n + 7 or later), and the testbench predicts losses from the port timing.
   * - Q4
     - A continual pilot that leaves as kind 0 looks like a data cell to a consumer that selects cells by kind.
     - medium
     - The integration notes tell the equalizer to take continual-pilot positions from ``est_cp_carrier``, which stays complete, and to treat the symbols around a ``CP_LOST`` as suspect.
   * - Q5
     - Clearing the flag with an apply could hide a loss that came 1 to 23 ``clk_dsp`` cycles before the apply landed, and applied any configuration staged in the ring.
     - medium
     - The ``clk_dsp`` flag clears when a status snapshot takes it, and ``CP_LOST`` on the ring side gathers every snapshot until software writes 1 to it.
   * - Q6
     - The clearing and the resets were given without cycle counts.
     - low
     - The interface gives the age of ``STATUS`` (3 to 10 ``clk_ring`` cycles) and a row for each reset under Requests that meet.
   * - Q7
     - The description of release 1.1 was wrong on two points. It hangs without any pause of the FFT (16 flagged carriers in a row are enough), and it holds patterns of 11 in 107 for a few cycles at symbol starts, because the window spans the boundary.
     - low
     - The specification counts the window across symbol boundaries and names the run of 16 as the case that hangs.
   * - Q8
     - The proposal did not list the three new flops, their scan stitching, the removal of dead logic, the equivalence of the patched netlist or the test and document changes.
     - medium
     - The patch stage adds the flops as scan flops on the nearest chain of their clock and sweeps the gates left driving nothing. Sign-off's ``frozen`` check passed on the routed patch of run 027, and its ``equiv`` check judges the final database of release 1.2, which is not built yet. The tests and documents are changed with the RTL.
   * - Q9
     - The bound on ``fft_ready`` inside a symbol needed ``rst_dsp_n`` as an exception.
     - low
     - The specification and the interface state it.

The review weighed a per-carrier kind bit, a FIFO of 128 flags, against this change. It keeps every flag, but as a change on the released layout it needs new synthesis and placement of about 300 flops in the channel that is already the most crowded, and a hold of its own inside a symbol. The review would take it for a later full release if ``est_kind`` must be exact for every pattern, and took the small patch for this one.

Review of the read scheduling
-----------------------------

The scheduling of S1 was reviewed before it was written in RTL, from the requirements, the specification and a description of the change against the RTL before it. The review worked the symbol start and end, short symbols, P2 symbols, write contention, FFT pauses, window occupancy, the lag rule, reset and the throughput of 32K PP2. It found four faults, which the RTL fixes as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - Code
     - Fault
     - Severity
     - Fix
   * - S1a
     - The first R reads of a symbol were not held by the lag. After an FFT pause they waited about 100 cycles in the window.
     - high
     - They wait until the lag lets carrier 0 go, so they take exactly 9 + R - c cycles unless a bank write delays one of them.
   * - S1b
     - The read side took the next symbol only after the filter had planned the previous one's last carrier, which lost R - 1 cycles at every boundary. Back-to-back symbols added them up, toward the throughput limit after a few hundred symbols.
     - high
     - The read side takes the next symbol as before, and its first R reads overlap the previous symbol's last plans. Consecutive symbols are planned without a gap.
   * - S1c
     - Under S1b the P2 delay line of 40 estimates overflowed after about 28 cycles of added delay.
     - high
     - Removed with S1b. The review's cycle model then gives a peak of 31 estimates at F = 4, and the line's overflow assertion holds in every testbench run.
   * - S1d
     - The requirements allow only write contention as an exception to the 9 cycles, and the first R reads of each symbol exceed it.
     - medium
     - A symbol's first carrier uses R + 1 columns and the interpolator forms one a cycle, so the first R columns cannot be read from the banks within 9 cycles. Each bank keeps a copy of the words that hold them, written with the SRAM, and these head columns read the copy at edge 2 (Head copy in the specification). At F = 4 they take 9 and 8 cycles. At F = 6 column 0 still takes 10, which the specification lists as a limit.

Review of the head copy
-----------------------

The head copy that answers S1d was reviewed before its RTL was complete, from the requirements, the specification with the new Head copy section, and the RTL before the change. The review worked every bank layout (one and two banks a group, Dy = 2, 4 and 16, R = 2 and 3), P2 seeding and several P2 symbols in a frame, pattern and size changes, reset, short symbols, write contention, the statistics and F = 6. It found six faults, H1 to H6, which were fixed as follows. H7 was found afterwards by the test written for H2, and H8 by the four-state simulation of the first clean rebuild.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - Code
     - Fault
     - Severity
     - Fix
   * - H1
     - The specification still listed the first R reads as a miss of the bound and did not list the new limit at F = 6.
     - medium
     - The limits list gives F = 6, the change of W without a P2 and short symbols, and S1d gives the fix.
   * - H2
     - An apply that changes W between data symbols without a P2 leaves the copy holding the words of other addresses, so its head columns would differ from the banks and the model.
     - low
     - The copy is valid from a P2's first write and only for that W. A data symbol with another W reads its first R columns from the banks, at 9 + R − c cycles, and the latency check reports these apart. The ``layout`` test makes such a change, in the run ``pp1_16k,layout``.
   * - H3
     - With symbols much shorter than L, the next symbol can write a head word between a head column's edge 0 and edge 2.
     - low
     - The specification states the assumption of at least 853 carriers, and an RTL assertion reports any write that changes a head word's tag or lane while a head column uses it.
   * - H4
     - The Head copy section did not say at which edge the copy is written, which writes set its tag, that P2 symbols have no head columns, or which fields the descriptor carries.
     - low
     - The section now says all four.
   * - H5
     - The bank address registers loaded the read address in every cycle, so at a head column's edge 0 they held its address although no bank was enabled.
     - low
     - An address register now loads only with a read or a write of its bank.
   * - H6
     - The copy took a write only for the lanes that it keeps, which would leave a mutant that no test can tell apart.
     - low
     - Every write to a head word sets the copy's tag, as it sets the SRAM's.
   * - H7
     - Found by the ``layout`` test on the released RTL as well. After a change to a larger W without a P2, taps fall on bank words that no symbol has written since power-up. The model took such a word as a missing tap, while the RTL applies the tag check to whatever the SRAM holds, so the two disagreed.
     - low
     - The specification leaves these words undefined and lists the case as a limit. The model now reports a read of a word that was never written as an error, so that no test can depend on power-up contents, and the ``layout`` test writes the words with a frame of the larger W first.
   * - H8
     - Found by the four-state simulation of run 018. Icarus 13 did not compile two constructs of the head copy RTL, two variable indices into the packed array of write flags and a variable index into a struct member in the head-word assertion.
     - low
     - The write flags are one vector indexed by ``HEAD_WORDS * bank + slot``, and the assertion copies the tap flags first (commit ``2f993e4``). The four-state simulation passes.

The review judged the reading of the bound defensible, since the copy's select at edge 2 is its read address and the data is as recent as that edge, while noting that the head column's descriptor enters the pipeline 11 and 10 cycles before its estimate. The specification and the README say both.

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
     - Word 9 of the weight flops then loads at the falling edge inside the cycle of its ``word_enable`` instead of the next rising edge, from the same held ``read_word``. Only the tap network's weight register sees the earlier value, and only if a carrier issues in that cycle. A reload runs only while the tap network and the filter are empty, with ``fft_ready`` low, so no carrier issues. A bound probe over all twelve bench runs of the first freeze saw 1,362 weight loads, 45 of them into word 9, and no issue or busy filter during any of them.
