# t2_estimator

t2_estimator is the DVB-T2 P1 detector and scattered-pilot channel estimator of a single-tuner demodulator, hardened flat as one macro on IHP SG13G2 at 109.714 MHz. It sits in a 5:1 strip between the FFT to the north and the equalizer to the south. FFT carriers enter on the north edge at one carrier per cycle and leave as channel estimates on the south edge, beside the least-squares estimates of the continual pilots. Time-domain samples enter and P1 results leave on the west edge, and a register ring on its own 25 MHz clock runs from west to east. Seven SRAM macros hold the P1 history, four symbols of pilot history and the Wiener filter's weight table.

![Routed design, run 033](runs/033_final_layout.png)

The picture is the final database of run 033, 5,121.60 x 1,024.38 um: flops coloured by unit (P1 blue, ring cyan, extractor orange, bank-side registers red, interpolator purple, tap network, filter and P2 delay line green, weights yellow, statistics brown, control pink), other cells grey and the SRAMs dark. The four pilot banks stand around the center column, the P1 detector at the west end and the weight table at the east.

Release 1.2 is the RTL frozen at commit `f9f06bd`, laid out by the flow of commit `6e3aa21`. It carries release 1.1's RTL with the continual overflow change and five repairs: the standard's reference sequence, the carrier modes of 8K, 16K and 32K, a bound on the output slip, a table write sent during `rst_dsp_n`, and the request edge of the ring crossings under `rst_ring_n`. It is **signed off**: `make signoff` from an empty build folder (run 033) gave `SIGNOFF PASS` with every check of the `signoff` command in both modes, as a `--release` run, and every one of the project's own scripts passed on the same database. The first layout of this RTL (run 032) failed only sign-off's capacitance limit, on two drivers that the ECO stage now buffers.

Release 1.1 (commit `94c08a8`, RTL `2f993e4`, run 023) stays signed off and buildable from its commit. The continual overflow change was first made as an ECO on its final database, with spare cells (runs 027 to 029). The five repairs reach too much of the RTL for such a patch, so release 1.2 is a new run of the flow, and it has no spare cells. The scripts of that ECO stay in the tree and run at commit `135a8f5` (Release 1.2 below).

## Targets

Figures come from the RTL frozen at `f9f06bd` and the flow of commit `6e3aa21`, through the runs named beside them. Run 033 is the sign-off run of that database, and release 1.1's figures (run 023) stand beside some of them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_dsp` setup at slow_1p08V_125C | 9.114 ns, 0.27 ns uncertainty, 5% OCV, maximum RC | +0.030 ns WNS, TNS 0 (`fft_carrier[0]` to the weight store's `read_count[3]`); release 1.1 +0.104 ns | runs/033 |
| Hold at slow and fast, both modes | 50 ps uncertainty, minimum RC at fast | +0.083 ns (fast, both modes, `u_p1.sample_newer[4]` to `multiplier_a_re[4]`), +0.258 ns at slow; release 1.1 +0.057 ns | runs/033 |
| `clk_ring` | 40 ns | met, inside the figures above | runs/033 |
| Scan shift | 40 ns on both clocks | setup and hold met in `shift`; all eight chains flush in simulation (seven of 908 flops and one of 544) | runs/033 |
| Throughput, 32K data symbol | 28,353 cycles | 27,949 cycles | bench `+test=workload`, runs/033 |
| Latency, bank read address to estimate | 9 cycles, without write contention | 9 cycles for all 568,395 bank reads with a plan, at most 9 for all 2,118 head columns, read from their copies; 11 for the 14 head columns read from the banks after a change of W without a P2, which a DVB-T2 stream never makes, and up to 12 for the 14 reads that a bank write delayed, both counted apart | `scripts/latency_check.sh`, runs/033 |
| Cells | about 32,000 in the requirements; 64,000 in the limits, 1.5 times allowed without buffers and ties | 50,924 logic cells and 6,900 registers after synthesis (sign-off's count), the specification's plan; 67,895 placed cells with the tree, repair, ties and diodes | runs/033 |
| Outline | 5:1, fixed at RTL freeze from 46% | 5,121.60 x 1,024.38 um (4.9997:1), 50.3% at the end | runs/033 |
| Port budgets | 3.6 / 4.6 / 20 ns by interface | met at every corner; port-register skew 0.41 ns | runs/033 |
| Signal layers | Metal2 to Metal5, grid on Metal5 and TopMetal1 | as specified; no TopMetal2 | runs/033 |
| Static IR drop | 3% per rail | 0.094% (1.13 mV) on VDD and 0.127% (1.53 mV) on VSS at 58.7 mW | runs/033 |
| Congestion map of the center | a report in `runs/` | no overflow, peak 100% in the channel, 399 channel tiles over 90% (523 in run 019, whose placement release 1.1 kept) | runs/032, runs/033 |
| Bus lengths and slacks | a report in `runs/` | bank buses 1,081 to 1,894 um from the farthest DOUT pin (up to 2,107 um routed), setup slack 1.89 to 2.17 ns; table bus 1,155 um, 4.20 ns | runs/033 |
| DRC and LVS by the kit's decks | clean | 0 DRC markers in the release run, LVS clean (SRAMs as black boxes); 0 router and antenna violations. The kit's extra rules, which a release run leaves out, were not run on this GDS | runs/033 |
| Antennas, stricter deck | ratio 200, up to 220 may stand | no gate marked on the final GDS; the antenna stage placed 20 diodes for the 10 gates that the deck marked on the ECO's layout (worst ratio 216.2) | runs/033 |

## What is closed and what is open

Closed in release 1.2 (RTL `f9f06bd`):

- The reference sequence is the standard's PRBS x^11 + x^2 + 1 in the specification, the model and the RTL. Release 1.1 tapped the wrong bit and agreed with the standard only on carriers 0 to 12, in every estimate of a real signal.
- The carrier modes: the block takes the mode from `CARRIERS`, starts the sequence at K_ext in the normal mode of 8K, 16K and 32K, and moves the scattered grid by K_ext in the extended mode, which changes the pilots of 8K and 16K PP7 and PP8. The interface document gives how each 8 MHz mode is presented and how edge pilots and a frame-closing symbol's pilots appear on `est_kind`.
- The output slip is bounded: a carrier 0 waits while the estimates of earlier symbols are behind their lag, so at most 108 of them remain when a carrier 0 is accepted, and the P2 delay line and the oldest cubic tap keep their margins. A PP1 stream takes Nc + 2 cycles a symbol, and the 32K workload is never held.
- A `TABLE_WRITE` sent during `rst_dsp_n` waits with `TABLE_BUSY` at 1 and lands after the release. Both ring crossings capture their word at one edge and raise the request at a later one only while the ring reset has stayed released, so a `rst_ring_n` at the request edge can no longer send a partly reset word.
- Each repair has its own test, which fails on the RTL before the repair and passes after it (runs/030): `sequence`, `normal_mode` and `extended_mode` judge the outputs by the standard's figures rather than the model, `slip_p2` and `slip_cubic` run the failing streams, and `table_in_reset` and `reset_at_request` the resets. Coverage 99.0% of lines and 97.6% of branches, mutants 28 of 30 and 20 of 20 in control logic, with the same two equivalent survivors.
- The continual overflow change: no flag pattern on `fft_cp` stops the FFT stream. The hold of release 1.1 stays and is released only in the one state that it could never leave, a continual pilot that then finds the queue full is lost from `est_kind` (never from `est_cp_*`), and `CP_LOST` in `STATUS` records the loss until software writes 1 to it. The change was reviewed before its RTL (nine faults, Q1 to Q9 in `doc/design_review.rst`, and the change as review row S6), and `+test=continual_overflow` fails on release 1.1's RTL (runs/025).
- Fourteen places of the specification and the interface that left the behaviour open or stated it wrongly, among them the P1 angle (482 carriers' spacing, not 964), the busy bits' timing, the `STATUS` bits around a P2, a reset and a reload, and `fft_ready` between symbols.
- The ECO stage buffers a driver near its slew or capacitance limit that has no larger size (run 032 failed `electrical` on two NOR2 drivers of 1 mm wires).
- Timing views written with the clock ports driven as in flat timing, and a correlation tolerance of 0.025 ns at every corner.
- Releases are named by commit hash.

Closed in release 1.1:

- The specification, the interface, the integration notes and the design review tables (`doc/`), with the size of the design derived by unit in the specification.
- The full RTL, frozen at commit `2f993e4`: columns are read when the filter plans their first use, a symbol's first two columns come from copies of the head words at each bank, continual pilots come flagged on `fft_cp` and leave on `est_cp_*`, and the column word carries no constant register. Release 1.0 was built from the RTL of commit `5c6dbc7`, before the head copies. The bit-exact reference model and the self-checking testbench follow the RTL. Coverage is 99.0% of lines and 97.5% of branches, and the mutant check catches 28 of 30 mutants and 20 of 20 in control logic. The two survivors are equivalent mutants, as `doc/design_review.rst` explains.
- Sign-off of the frozen RTL: `SIGNOFF PASS` with `--release` on run 023's final database, `runs/signoff.csv` recorded from it, and every own script passing on it (runs/023). `make signoff` from an empty build folder repeated it byte for byte (the GDS apart from its time stamps), with `SIGNOFF PASS` in both modes, the kit's extra DRC rules included, and every own script passing (runs/024).
- The flow from synthesis to GDS with hashed stage inputs, the ECO stage on the routed database (sizing on the extracted parasitics, then a buffer at each slow stage that the kit cannot size), the antenna stage with the stricter deck (diodes at the gates that it marks, on every nearby pin for a gate inside an SRAM), and the hand-off views: GDS, abstract LEF, Liberty of both modes at the slow, typical and fast corners (one session a view), netlist, SPEF at three corners and the SDC of both modes. `make views` reads the abstract back and correlates the Liberty views with flat timing.
- The bus report and the congestion map of the center.
- `make signoff`, which rebuilds the block and runs `signoff run` in both modes and the project's own scripts: the scan shift simulation, the four-state reset simulation, the latency check, the floorplan check on the final database, the clock arrival at the port registers, the stricter antenna deck on the final GDS, the abstract read-back and the timing-model correlation.
- CI: lock, design, bench, coverage and mutants, the flow through placement, `signoff --early` on the placed database and the placed-design check.
- The release rebuild: a fresh clone of the release files rebuilt the block from an empty build folder and repeated run 013 exactly, with `SIGNOFF PASS` in a `--release` run and every own script passing (runs/014).

Open, or not judged by sign-off:

- Setup at the slow corner is met by +0.030 ns, a third of release 1.1's margin, on a port path from `fft_carrier[0]` into the weight store. The placement is sensitive to netlist changes: on the same floorplan the continual overflow RTL alone placed the pilot extractor's gain select 530 um from its multiplier and missed by 0.190 ns after the ECO (runs/031), and the repaired RTL closed (runs/032). Earlier, `9f8be76` and `2f993e4` gave 67 and 523 channel tiles over 90%.
- Release 1.2 has no spare cells, so a later fix needs the base layers again. The spare groups and their check belong to the ECO of commit `135a8f5`.
- A head column's descriptor enters the read pipeline 11 and 10 cycles before its first estimate, and its taps are read from the copy at edge 2, 9 and 8 cycles before it. The specification's Head copy section gives the argument. At F = 6 (not built) column 0 would take 10 cycles, and after an apply that changes `SYMBOL_WORDS` without a P2 the head columns are read from the banks at 11 and 10 cycles until the next P2.
- The center logic does not stay in the plan's center column. The interpolator, the tap network and the filter settle east of it, toward the weight flops beside the table, and the P2 delay line between the P1 SRAMs and `u_bank0`. Bank buses therefore run up to 1.9 mm from the farthest DOUT pin (2.1 mm routed), against about 1.2 mm in the plan. Timing is met with this placement (bank buses keep 1.89 ns of setup slack). Run 015 tried the alternatives to global route: pins moved east over the estimate registers (-0.348 ns after the tree) and a placement region over the column (-2.79 ns, or 48,744 overflow). The pull east comes from the weight store's 1,152-bit weight bus to the tap network, and the column is too small for the four units at the placement density. Macro moves were not tried.
- The head copies assume symbols of at least 853 carriers, and after an apply that raises `SYMBOL_WORDS` without a P2 some taps fall on bank words that no symbol has written, whose estimates the specification leaves undefined (specification, Limits). The model reports such reads as errors.
- The slip bound was simulated at F = 4 only. The P2 delay line's margin (33 of 40 entries seen in the bench) is argued in the specification, not tested over every pattern.
- The crossings' repair needs the asserted `rst_ring_n` to reach the armed and pending flags less than one `clk_ring` period after it reaches the ring's registers. No constraint checks it, and a zero-delay simulation cannot show the race itself, so an assertion in each crossing stands for the test.
- The `est_kind` of edge pilots and of a frame-closing symbol's pilots, which the interface document states from the RTL's classification, is not tested on its own, and the standard's continual-pilot tables are the frame controller's part.
- A push that finds the continual queue full while an entry leaves in the same cycle never occurs in the bench, and a hand-made mutant that loses such a push passed it. A `CP_LOST` snapshot landing in the cycle of a write of 1, and `rst_dsp_n` clearing a loss that no snapshot has taken, are not placed by the bench (runs/025).
- Which SRAM input carries each gate that the stricter antenna deck marks inside an SRAM was not traced in the SRAM's layout. The antenna stage therefore puts diodes on every input pin within 3.5 um of such a gate.
- Release 1.1's shipped Liberty views have their clock about 70 ps early at the slow corner against flat timing. Release 1.2's views are written the new way.
- Metal density is not checked on the block, and is left to the chip's fill. The IR drop is static, with ideal supplies at the TopMetal1 pins.
- From a random start, the RTL bench fails in Verilator, because the synchronized reset starts at 0 with no falling edge and the registers on idle gated clocks keep their random values. Gate simulation from three random starts passes in sign-off.

## Using it

You need the machine's `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` signs the design off. You also need OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    bash .ci/run

Other targets:

    make synth                      # the netlist
    make eco antenna final          # timing repair, the antenna diodes and the hand-off views
    make floorplan place cts route  # the stages up to the routed database (CI runs up to place)
    make views                      # abstract read-back and timing-model correlation
    make buses                      # length and slack of the bank and table buses
    make signoff                    # everything above, then signoff run and the own scripts
    make picture                    # the layout picture of the placed design
    scripts/four_state_sim.sh       # four-state reset simulation in Icarus
    scripts/scan_shift_sim.sh NETLIST   # scan shift through every chain
    scripts/latency_check.sh        # read-address-to-estimate latency over every bench run
    scripts/antenna_strict.sh GDS DIR   # the stricter antenna deck on a GDS

The build folder is `build/`. The flow's databases are under `build/t2_estimator/<stage>/`, and the hand-off views under `build/t2_estimator/final/`. The flow runs with 8 threads (`THREADS`), and its results repeat at that count. The block is flat, so sign-off's timing is the flat timing of the whole macro.

## Release 1.2

Release 1.2 is commit `6e3aa21`, whose files build it. Its database is that of run 033, in which `make signoff` built the block from an empty build folder: the RTL frozen at commit `f9f06bd` through the flow of commit `6e3aa21`, signed off by `signoff run signoff/t2_estimator.toml --release` (`runs/033_release.txt`) with every own script passing. The hand-off views are listed under Release 1.1 and are written the same way. `doc/integration.rst` says what changed for the chip and which of its checks must be repeated.

The continual overflow change was first built as an ECO on release 1.1's final database (runs 026 to 029). That route is not part of release 1.2 and runs at commit `135a8f5`, whose Makefile holds its targets: `make base` builds release 1.1 from its commit in `build/release_1.1`, and `make patch` takes the changed cones into its final database with `flow/patch_diff.py`, `flow/patch.tcl` and the spare groups of `flow/spares.tcl`. `scripts/check_spares.tcl`, `scripts/frozen_except.py` and `signoff/t2_estimator.frozen.toml` belong to it too. They stay in the tree, outside the build and CI.

## Release 1.1

Release 1.1 is commit `94c08a8`. Its database is that of run 023: the RTL frozen at commit `2f993e4` through the flow of commit `3cc19bf`, which `signoff run signoff/t2_estimator.toml --release` signed off (`runs/023_release.txt`), with every own script passing. `make signoff` rebuilt it from an empty build folder in run 024, with identical stage databases, `SIGNOFF PASS` in both modes with the kit's extra DRC rules, and every own script passing.

The hand-off views are built, not committed. `make final` writes them to `build/t2_estimator/final/`:

| View | File |
|---|---|
| GDS | `6_final.gds` |
| Abstract LEF | `t2_estimator.lef` |
| Liberty, both modes at three corners | `t2_estimator_{func,shift}_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib` |
| Netlist | `6_final.v` |
| SPEF | `6_final_{slow,typ,fast}.spef` |
| SDC | `t2_estimator_func.sdc`, `t2_estimator_shift.sdc` |
| Pin orders | `flow/pins/fft_order.txt`, `flow/pins/est_order.txt` (and the west and east files) |

`make views` then reads the abstract back and correlates each mode's Liberty view with flat timing at the slow, typical and fast corners. `doc/integration.rst` gives the figures and how to use the views.

The release does not cover: metal density, which is left to the chip's fill; the SRAMs' insides, which LVS treats as black boxes; and any check of the block inside the chip.

## Release 1.0

Release 1.0 is commit `a5c6c62`. Its database is that of run 013, which `signoff run signoff/t2_estimator.toml --release` signed off (`runs/013_release.txt`), and a fresh clone rebuilt it exactly (runs/014). The RTL is that of commit `5c6dbc7`, before the head copies, so the first two bank reads of each symbol took 11 and 10 cycles to their first estimate against the limit of 9. Release 1.1 replaces it.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| `model/` | the bit-exact reference model |
| `tb/` | the testbench, its tests, the latency monitor and the four-state and scan benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the OpenROAD stages, with the pin-order files in `flow/pins/`, and the patch stage, register diff and spare groups of the ECO at commit `135a8f5` |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `scripts/` | the project's own checks and report scripts, and the generator of the frozen settings |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs, their records, pictures and `signoff.csv` |
