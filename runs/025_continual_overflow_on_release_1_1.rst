Run 025: the continual overflow test on release 1.1's RTL
=========================================================

The testbench of the continual overflow change ran every run of ``design.json`` on release 1.1's RTL (commit ``94c08a8``, RTL frozen at ``2f993e4``) and on the changed RTL of commit ``3a3712e``, in Verilator with the same seeds.

On release 1.1's RTL, ``+test=continual_overflow`` fails. After the densities of one flagged carrier in 9, 8 and 7, which release 1.1 carries with short holds, the symbol with one flag in 6 carriers fills the continual queue while the filter waits at the lag, and ``fft_ready`` never rises again::

   a flagged P2 and one flag in 9, 8 and 7 carriers: 0 continual pilots lost, at most 14 entries in the queue, fft_ready low 9 times
   STATUS after one flag in 7 carriers: 0018, CP_LOST 0
   symbol 7: l = 4, data, linear, class 0, weight candidates 1
   ERROR at 86488.3 ns: fft_ready low for more than 116 cycles from carrier 92 of symbol l = 4
     fft_ready has been low for 264930 cycles inside a symbol, from carrier 92 of symbol l = 4
   ERROR at 2500000.0 ns: watchdog expired
   BENCH FAIL

Every other run passes on both RTLs, and its log is the same line for line, ``+test=continual_pressure`` included, whose runs of 15 flags every 96 carriers are held 10,771 times for 24,315 cycles on both, with no pilot lost.

On the changed RTL every run passes:

.. list-table::
   :header-rows: 1

   * - Case of ``continual_overflow``
     - Pilots lost from ``est_kind``
   * - one flag in 9, 8 or 7 carriers
     - 0
   * - one flag in 6 carriers
     - 16
   * - runs of 16 flags (15 pilots, one flag on the scattered grid)
     - 0
   * - runs of 17 and 20 flags
     - 18 and 26
   * - every carrier flagged
     - 1,279
   * - all cases, with symbols after a reset and after a P2
     - 2,986

Every loss matches the testbench's cycle model of the queue, every ``est_*``, ``est_kind`` and ``est_cp_*`` output matches, and ``CP_LOST`` matched in 317 ``STATUS`` reads, 135 of them set. The longest hold inside a symbol was 87 cycles, at carrier 18 of a symbol's start, against the bound of 107. Coverage stayed at 98.98% of lines and 97.54% of branches, and the mutant check caught 28 of 30 mutants, 20 of 20 in control logic, the same two survivors as before.

Not checked: a push that finds 16 entries while an entry leaves in the same cycle never occurred, and a hand-made mutant that loses such a push too passed the test. With the hold kept, a push at 16 seems to follow only the release, when no pop can come for several cycles, but this is not proved. A snapshot carrying ``CP_LOST`` that lands in the cycle of a write of 1, and ``rst_dsp_n`` clearing a loss that no snapshot has taken, depend on timing that the testbench cannot place, so its model takes ``CP_LOST`` as unknown around them.
