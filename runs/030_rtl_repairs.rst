Run 030: five RTL repairs on the testbench
==========================================

Five defects of the RTL of commit ``135a8f5`` were mended in the specification, the model, the RTL and the testbench, and each got a test of its own in the project's testbench. Every test was run on the RTL before its repair and failed there, and passes on the repaired RTL of commit ``f9f06bd``. The logs' lines are in ``030_sequence_bench.txt``, ``030_slip_bench.txt`` and ``030_crossings_bench.txt``. The bench was built with Verilator 5.046 and run at ``+period_ns=9.114``.

Causes and repairs
------------------

The pilot extractor's sequence register tapped bit 1 where the standard's PRBS x^11 + x^2 + 1 needs bit 8, so the reference bits agreed with the standard's on carriers 0 to 12 only. The model and the specification carried the same register, so every test that compared RTL with model passed. The new tests judge the outputs by figures that the testbench computes from the standard's recurrence and its first 40 bits.

The block restarted the sequence at carrier 0 of every symbol and placed the scattered grid from carrier 0 in every mode. Symbol control now decodes the carrier mode from ``CARRIERS``: in the normal mode of 8K, 16K and 32K the sequence starts at index K_ext (48, 144 or 288), and in the extended mode every use of the grid takes the symbol index l + K_ext / Dx, which moves the scattered grid of 8K and 16K PP7 and PP8.

The output slipped a cycle behind its lag for every read that a bank write delayed, and for every symbol of grid spacing 3, whose last column leaves the interpolator one cycle after the next symbol could start. Only a pause of the FFT won the cycles back. Symbol control now holds a carrier 0 while the tap network reports the output behind, so at most 108 estimates of earlier symbols remain unregistered when a carrier 0 is accepted. A PP1 stream then takes Nc + 2 cycles a symbol, and the 32K workload is never held.

A ``TABLE_WRITE`` sent while ``rst_dsp_n`` held the handshake's ``clk_ring`` end in reset raised no request and read done. The table crossing now keeps the write pending, with ``TABLE_BUSY`` at 1, until its acknowledge returns. Both ring crossings now capture their word at one edge and raise the request at a later one, only while a flag that ``rst_ring_n`` clears is still set, so a ring reset landing at the capture edge can no longer send a partly reset word. A zero-delay simulation cannot show the mixed word itself, so an assertion in each crossing checks that the request rises only on a word captured with the ring reset released at the capture edge and at the edge after it.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Before the repair
     - After
   * - ``sequence``
     - 57 of 109 continual-pilot estimates differ from (200, 0), the first at carrier 92; the model's sequence differs from the standard's at 15,778 of 32,768 indices
     - 0 of 109, 0 indices, BENCH PASS
   * - ``normal_mode``
     - 16K normal PP2: 437 of 862 continual-pilot estimates differ from (200, 0), the first at carrier 5
     - 0 of 862, BENCH PASS
   * - ``extended_mode``
     - 8K extended PP7: 1,445 ``est_kind`` off the standard's places, 25,505 of 27,652 judged estimates off the channel
     - 0 and 0, BENCH PASS
   * - ``slip_p2``
     - a carrier 0 accepted with 109 estimates of earlier symbols to come (bound 108), then "P2 delay line overflow"
     - at most 108, BENCH PASS
   * - ``slip_cubic``
     - symbol l = 495 carrier 22: expected (164, -61), got (159, -64)
     - 461,473 estimates bit-exact, BENCH PASS
   * - ``table_in_reset``
     - ``TABLE_WRITE`` reads 0000 after a write sent in ``rst_dsp_n``, and the P2's first estimate is (197, 57) where the written weights give (198, 57)
     - ``TABLE_WRITE`` reads 0001, BENCH PASS
   * - ``reset_at_request``
     - the apply crossing's assertion fires on a request raised after a ring reset at the capture edge
     - BENCH PASS

The bound check of the slip fails on a limit one carrier too loose (``030_slip_bench.txt``), and on the RTL before the repair it also fails in ``patterns_a`` (118) and ``pp1_16k,layout`` (111).

After the merge
---------------

``signoff run signoff/t2_estimator.toml --only design,bench`` on commit ``f9f06bd`` passed both checks (14 and 16 items), with every bench run passing and ``bench_symbol_cycles`` at 27,949 against the limit of 28,353. The tests join existing bench runs, since the design check allows at most 12. ``scripts/latency_check.sh`` and ``scripts/four_state_sim.sh`` passed on each repaired branch before the merge.

Not covered: the edge pilots and a frame-closing symbol, whose ``est_kind`` the interface document states from the RTL's classification, are not tested on their own. The slip bound was simulated only at F = 4, and the P2 delay line's margin (33 of 40 entries seen) is argued in the specification rather than tested over every pattern. The crossings' repair needs the asserted ``rst_ring_n`` to reach the armed and pending flags less than one ``clk_ring`` period after it reaches the ring's registers, which no constraint checks.
