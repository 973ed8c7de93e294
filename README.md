# t2_estimator

t2_estimator is the DVB-T2 P1 detector and scattered-pilot channel estimator of a single-tuner demodulator, hardened flat as one macro on IHP SG13G2 at 109.714 MHz. It sits in a 5:1 strip between the FFT to the north and the equalizer to the south. FFT carriers enter on the north edge at one carrier per cycle and leave as channel estimates on the south edge, beside the least-squares estimates of the continual pilots. Time-domain samples enter and P1 results leave on the west edge, and a register ring on its own 25 MHz clock runs from west to east. Seven SRAM macros hold the P1 history, four symbols of pilot history and the Wiener filter's weight table.

![Routed design, run 023](runs/023_final_layout.png)

The picture is the final database of run 023, 5,121.60 x 1,024.38 um: flops coloured by unit (P1 blue, ring cyan, extractor orange, bank-side registers red, interpolator purple, tap network, filter and P2 delay line green, weights yellow, statistics brown, control pink), other cells grey and the SRAMs dark. The four pilot banks stand around the center column, the P1 detector at the west end and the weight table at the east.

The RTL frozen at commit `2f993e4` is **signed off**: run 023 gave `SIGNOFF PASS` with every check of the `signoff` command in both modes, as a `--release` run, on the final database that the flow of commit `3cc19bf` builds from it, and every one of the project's own scripts passed on the same database. `make signoff` from an empty build folder (run 024) rebuilt the same databases byte for byte (the GDS apart from its time stamps) and gave `SIGNOFF PASS` in both modes, the kit's extra DRC rules included, with every own script passing. This RTL reads the first two columns of each symbol from copies of the head words at each bank, so that every read meets the limit of 9 cycles to its first estimate.

Release 1.0 (run 013, RTL `5c6dbc7`) was signed off before the head copies, and missed that limit for the first two reads of each symbol, where sign-off does not look.

Release 1.2 is in progress and **not signed off**: the continual overflow change (RTL frozen at commit `3a3712e`), by which no flag pattern on `fft_cp` stops the FFT stream, made as an ECO on release 1.1's final database, with spare cell groups. Its first patch (run 027) kept every released cell in place and passed sign-off's `frozen` check, but missed setup by 3.715 ns on the patched `fft_valid` to `fft_ready` path, because the patch stage placed and routed the synthesized cones without repair. The patch stage now repairs the new cells alone before routing (commit `98ee1d6`), and pulls each gate toward the register that its cone feeds (commit `1d50ef1`). In run 029 the routed and extracted patch meets setup with +0.107 ns and hold with +0.057 ns before the ECO stage's repair, release 1.1's margins, and passes sign-off's `frozen` check (1,443 cells added, 17 removed, none resized or moved, 1,120 nets rerouted). The ECO, antenna and final stages followed, and sign-off's `equiv` check proved the final netlist equal to the new synthesized one register by register, with `frozen` passing on the final database. The views of release 1.2, `make signoff` with `--release` and every own script, the recording of `runs/signoff.csv` and the clean rebuild from an empty build folder are still to run. The figures below are release 1.1's.

## Targets

Figures come from the RTL frozen at `2f993e4` and the flow of commit `3cc19bf`, through the runs named beside them. Run 023 is the sign-off run of that database. Release 1.0's figures (run 013) stand beside some of them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_dsp` setup at slow_1p08V_125C | 9.114 ns, 0.27 ns uncertainty, 5% OCV, maximum RC | +0.104 ns WNS, TNS 0 (`returned_column[20]` to `tap_value[3][6]`); release 1.0 +0.135 ns | runs/023 |
| Hold at slow and fast, both modes | 50 ps uncertainty, minimum RC at fast | +0.057 ns (fast, both modes, to the weight table's `A_DIN[12]`), +0.136 ns at slow | runs/023 |
| `clk_ring` | 40 ns | met, inside the figures above | runs/023 |
| Scan shift | 40 ns on both clocks | setup and hold met in `shift`; all eight chains flush in simulation | runs/023 |
| Throughput, 32K data symbol | 28,353 cycles | 27,949 cycles | bench `+test=workload`, runs/023 |
| Latency, bank read address to estimate | 9 cycles, without write contention | 9 cycles for all 219,555 bank reads with a plan, at most 9 for all 644 head columns, read from their copies; 11 for the 15 head columns read from the banks after a change of W without a P2, which a DVB-T2 stream never makes, and up to 12 for the 16 reads that a bank write delayed, both counted apart. Release 1.0 took 11 and 10 cycles for the first two reads of each symbol | `scripts/latency_check.sh`, runs/023 and runs/024 |
| Cells | about 32,000 in the requirements; 64,000 in the limits, 1.5 times allowed without buffers and ties | 50,764 logic cells and 6,880 registers after synthesis (sign-off's count), the specification's plan; 67,586 placed cells with the tree, repair, ties and diodes | runs/023 |
| Outline | 5:1, fixed at RTL freeze from 46% | 5,121.60 x 1,024.38 um (4.9997:1), 50.2% at the end | runs/023 |
| Port budgets | 3.6 / 4.6 / 20 ns by interface | met at every corner; port-register skew 0.39 ns | runs/023 |
| Signal layers | Metal2 to Metal5, grid on Metal5 and TopMetal1 | as specified; no TopMetal2 | runs/023 |
| Static IR drop | 3% per rail | 0.14% (1.63 mV) on VDD and 0.10% on VSS at 58.6 mW | runs/023 |
| Congestion map of the center | a report in `runs/` | no overflow, peak 100% in the channel, 523 channel tiles over 90% (run 019's placement, which runs 021 and 023 keep; 67 in run 017 and 311 at the first freeze) | runs/019 |
| Bus lengths and slacks | a report in `runs/` | bank buses 1,004 to 2,273 um from the farthest DOUT pin, setup slack 1.73 to 2.77 ns; table bus 1,104 um, 4.08 ns | runs/023 |
| DRC and LVS by the kit's decks | clean | 0 DRC markers in the release run, LVS clean (SRAMs as black boxes); 0 router and antenna violations; the kit's extra rules, which a release run leaves out, found no marker on the same GDS in run 024 | runs/023, runs/024 |
| Antennas, stricter deck | ratio 200, up to 220 may stand | no gate marked on the final GDS; the antenna stage placed 24 diodes for the 7 gates that the deck marked on the ECO's layout (worst ratio 249.0), on every SRAM input pin within 3.5 um of a gate inside an SRAM. Run 021, with a diode on the nearest pin alone, left three gates inside SRAMs marked (worst 239.5) | runs/023, runs/021 |

## What is closed and what is open

Closed in release 1.2 (RTL `3a3712e`):

- The continual overflow change: no flag pattern on `fft_cp` stops the FFT stream. The hold of release 1.1 stays and is released only in the one state that it could never leave, a continual pilot that then finds the queue full is lost from `est_kind` (never from `est_cp_*`), and `CP_LOST` in `STATUS` records the loss until software writes 1 to it. Every pattern that release 1.1 carries gives the same outputs and the same `fft_ready` in every cycle. The change was reviewed before its RTL (nine faults, Q1 to Q9 in `doc/design_review.rst`, and the change as review row S6).
- The bench: `+test=continual_overflow` (densities of one in 9 to 6, runs of 16, 17 and 20, every carrier flagged, pauses at several positions, symbols without estimates, a flagged P2, `CP_LOST` over the ring) and `+test=continual_pressure` with release 1.1's holds. The new test fails on release 1.1's RTL and passes on the change (runs/025). Coverage 98.98% of lines and 97.54% of branches, mutants 28 of 30 and 20 of 20 in control logic, the same two equivalent survivors.
- The ECO flow: release 1.1 rebuilt from its commit by `make base` with figures equal to its `runs/signoff.csv` (runs/026), the register diff, the patch with its sweep, spare groups, locked legalization and incremental routing, and `signoff/t2_estimator.frozen.toml` generated from the patch. `scripts/check_spares.tcl` lists the groups and the largest distance from a logic cell to a complete group, and fails on a database with groups removed.
- Timing views written with the clock ports driven as in flat timing, and the correlation tolerance tightened to 0.025 ns at every corner. On release 1.1's database all six correlations pass within 0.001 ns, and release 1.1's shipped views fail the slow corner at that tolerance by up to 0.075 ns.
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

- The placement is sensitive to small netlist changes: the same floorplan gave 67 channel tiles over 90% for `9f8be76` and 523 for `2f993e4`, whose netlist has 250 more cells after ABC, and symbol control landed far from the `fft_*` pins in the second draw.
- A head column's descriptor enters the read pipeline 11 and 10 cycles before its first estimate, as before, and its taps are read from the copy at edge 2, 9 and 8 cycles before it. The specification's Head copy section gives the argument. At F = 6 (not built) column 0 would take 10 cycles, and after an apply that changes `SYMBOL_WORDS` without a P2 the head columns are read from the banks at 11 and 10 cycles until the next P2.
- The center logic does not stay in the plan's center column. The interpolator, the tap network and the filter settle east of it, toward the weight flops beside the table, and the P2 delay line between the P1 SRAMs and `u_bank0`. Bank buses therefore run up to 2.3 mm from the farthest DOUT pin, against about 1.2 mm in the plan, and estimate registers up to 2 mm from the `est_*` pins. Timing is met with this placement: the `est_*` outputs keep 3.31 ns of setup slack at the slow corner and the bank buses at least 1.73 ns (runs/023). Run 015 tried the alternatives to global route. With the `est_*` pins moved east over the estimate registers, the filter and tap network follow them, the interpolator's paths to the tap network set the worst slack after the tree (-0.348 ns against -0.008), and the channel holds 310 tiles over 90% against 87. A placement region over the column broke timing (-2.79 ns) or global routing (48,744 overflow). The pull east comes from the weight store's 1,152-bit weight bus to the tap network, which ties the tap network and filter to the weight flops beside the table, and the column is too small for the four units at the placement density. The floorplan therefore stays as it is. Macro moves were not tried.
- The head copies assume symbols of at least 853 carriers, and after an apply that raises `SYMBOL_WORDS` without a P2 some taps fall on bank words that no symbol has written, whose estimates the specification leaves undefined (specification, Limits). The model reports such reads as errors.
- Which SRAM input carried each of the three gates that run 021's antenna stage left marked was not traced in the SRAM's layout. The antenna stage therefore puts diodes on every input pin within 3.5 um of a marked gate inside an SRAM (24 diodes in run 023, where 7 gates were marked).
- Release 1.1's shipped Liberty views have their clock about 70 ps early at the slow corner against flat timing. Release 1.2's views are written the new way.
- The register diff proves restructured cones of up to 200 gates; 915 larger ones (arithmetic) rest on 1,024 random vectors, and sign-off's `equiv` check of the patched layout against the new netlist is what covers them.
- A push that finds the continual queue full while an entry leaves in the same cycle never occurs in the bench, and a hand-made mutant that loses such a push passed it. A `CP_LOST` snapshot landing in the cycle of a write of 1, and `rst_dsp_n` clearing a loss that no snapshot has taken, are not placed by the bench (runs/025).
- Metal density is not checked on the block, and is left to the chip's fill. The IR drop is static, with ideal supplies at the TopMetal1 pins.
- From a random start, the RTL bench fails in Verilator, because the synchronized reset starts at 0 with no falling edge and the registers on idle gated clocks keep their random values. Gate simulation from three random starts passes in sign-off.
- In release 1.1, a flag pattern on `fft_cp` that fills the continual queue while the filter waits for input (16 flagged carriers in a row) holds the FFT stream until `rst_dsp_n`. The continual overflow change of release 1.2 removes this, and its test fails on release 1.1 (runs/025).

## Using it

You need the machine's `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` signs the design off. You also need OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    bash .ci/run

Other targets:

    make base                       # release 1.1 from its commit, built in build/release_1.1 by its own Makefile
    make synth patch                # the new netlist, and the patch on release 1.1's final database
    make eco antenna final          # timing repair, the antenna diodes and the hand-off views
    make floorplan place cts        # the current RTL from scratch (CI's flow check), not part of a release
    make views                      # abstract read-back and timing-model correlation
    make buses                      # length and slack of the bank and table buses
    make signoff                    # everything above, then signoff run and the own scripts
    make picture                    # the layout picture of the placed design
    scripts/four_state_sim.sh       # four-state reset simulation in Icarus
    scripts/scan_shift_sim.sh NETLIST   # scan shift through every chain
    scripts/latency_check.sh        # read-address-to-estimate latency over every bench run
    scripts/antenna_strict.sh GDS DIR   # the stricter antenna deck on a GDS
    CHECK_DB=ODB openroad -exit scripts/check_spares.tcl   # spare groups and their reach

The build folder is `build/`. The flow's databases are under `build/t2_estimator/<stage>/`, and the hand-off views under `build/t2_estimator/final/`. The flow runs with 8 threads (`THREADS`), and its results repeat at that count. The block is flat, so sign-off's timing is the flat timing of the whole macro.

## Release 1.2

Release 1.2 carries the continual overflow change (RTL frozen at commit `3a3712e`), made as an ECO on release 1.1's final database, and adds spare cells. `make signoff` builds it from committed files alone:

1. `make base` extracts release 1.1 (commit `94c08a8`) with `git archive` into `build/release_1.1` and builds it there with its own Makefile. Its figures equal release 1.1's `runs/signoff.csv`, and its databases repeat (runs/026).
2. `make synth` synthesizes the new RTL with release 1.1's settings.
3. `make patch` compares the two netlists endpoint by endpoint (`flow/patch_diff.py`: equal cone structure, random vectors, then a Yosys proof of each restructured cone of up to 200 gates). It finds three changed endpoints (`fft_ready`, the queue's `level[0]` and ring node 0's `out_data[5]`) and three new registers. `flow/patch.tcl` brings their cones into release 1.1's final database, sweeps the gates that then drive nothing (17), adds the new registers on the nearest leaf of their clock tree and on the nearest scan chain, places each new gate between the mean of its pins and the register that its cone feeds, adds 105 spare groups (`flow/spares.tcl`), repairs the new cells on placement parasitics with every released cell and net held, legalizes only the new cells with every released cell locked, and routes incrementally.
4. `make eco antenna final` repairs timing on the extracted parasitics, places the antenna diodes and writes the final database and the hand-off views, as for release 1.1.
5. `make signoff` (not yet run on release 1.2) runs `signoff run --release`, whose configuration now freezes the ports, pins, pin order, outline, placement and clock trees against release 1.1's final database (`signoff/t2_estimator.frozen.toml`, written by `scripts/frozen_except.py`), and every own script, the spare check among them.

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
| `flow/` | synthesis settings, the OpenROAD stages, the patch stage and its register diff, and the spare groups, with the pin-order files in `flow/pins/` |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `scripts/` | the project's own checks and report scripts, and the generator of the frozen settings |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs, their records, pictures and `signoff.csv` |
