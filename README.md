# t2_estimator

t2_estimator is the DVB-T2 P1 detector and scattered-pilot channel estimator of a single-tuner demodulator, hardened flat as one macro on IHP SG13G2 at 109.714 MHz. It sits in a 5:1 strip between the FFT to the north and the equalizer to the south. FFT carriers enter on the north edge at one carrier per cycle and leave as channel estimates on the south edge. Time-domain samples enter and P1 results leave on the west edge, and a register ring on its own 25 MHz clock runs from west to east. Seven SRAM macros hold the P1 history, four symbols of pilot history and the Wiener filter's weight table.

![Routed design, run 010](runs/010_final_layout.png)

The picture is the final database of run 010, 5,121.60 x 1,024.38 um: flops coloured by unit (P1 blue, ring cyan, extractor orange, bank-side registers red, interpolator purple, filter green, weights yellow, statistics brown, control pink), other cells grey and the SRAMs dark. The four pilot banks stand around the center column, the P1 detector at the west end and the weight table at the east.

The design is **signed off**: run 010 gave `SIGNOFF PASS` with every check of the `signoff` command in both modes, and the project's own scripts passed on the same database. The section on open items lists what sign-off does not judge and the weaknesses that remain.

## Targets

Figures come from the RTL frozen at commit `8267479` and the flow and ECO scripts of commit `d94e359`, through the runs named beside them. Run 010 is the sign-off run on the final database after the ECO.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_dsp` setup at slow_1p08V_125C | 9.114 ns, 0.27 ns uncertainty, 5% OCV, maximum RC | +0.207 ns WNS, TNS 0 | runs/010 |
| Hold at slow and fast, both modes | 50 ps uncertainty, minimum RC at fast | +0.076 ns (fast, both modes), +0.212 ns at slow | runs/010 |
| `clk_ring` | 40 ns | met, inside the figures above | runs/010 |
| Scan shift | 40 ns on both clocks | setup and hold met in `shift`; all eight chains flush in simulation | runs/010 |
| Throughput, 32K data symbol | 28,353 cycles | 27,941 cycles | bench `+test=workload` |
| Latency, bank read address to estimate | 9 cycles | 9 cycles over 1,448,916 estimates (`scripts/latency_check.sh`) | runs/010 |
| Cells | 64,000 planned in the limits, 1.5 times allowed | 48,200 logic cells and 6,450 flops after synthesis, 63,679 placed cells with the tree, repair and ties | runs/010 |
| Outline | 5:1, fixed at RTL freeze from 46% | 5,121.60 x 1,024.38 um (4.9997:1), 45.8% at the floorplan, 49.0% at the end | runs/007, runs/010 |
| Port budgets | 3.6 / 4.6 / 20 ns by interface | met at every corner; port-register skew 0.28 ns | runs/010 |
| Signal layers | Metal2 to Metal5, grid on Metal5 and TopMetal1 | as specified; no TopMetal2 | runs/010 |
| Static IR drop | 3% per rail | 0.16% (1.9 mV) on each rail at 54.7 mW | runs/010 |
| Congestion map of the center | a report in `runs/` | no overflow, peak 100% in the channel at the north-west corner of `u_bank1`, 311 tiles over 90% | runs/008 |
| Bus lengths and slacks | a report in `runs/` | bank buses 1,093 to 1,590 um from the farthest DOUT pin, setup slack 1.07 to 2.07 ns; table bus 1,169 um, 4.17 ns | runs/010 |
| DRC and LVS by the kit's decks | clean | 0 DRC markers with the extra rules, LVS clean (SRAMs as black boxes); 0 router and antenna violations | runs/010 |

## What is closed and what is open

Closed:

- The specification, the interface, the integration notes and the design review table (`doc/`).
- The full RTL, frozen at commit `8267479`, the bit-exact reference model and the self-checking testbench. Coverage is 98.9% of lines and 97.5% of branches, and the mutant check catches 28 of 30 mutants and 20 of 20 in control logic. The two survivors are equivalent mutants, as `doc/design_review.rst` explains.
- The flow from synthesis to GDS with hashed stage inputs, the ECO stage on the routed database and the hand-off views: GDS, abstract LEF, Liberty at the slow, typical and fast corners (one session a corner), netlist, SPEF at three corners and the SDC of both modes.
- The bus report and the congestion map of the center.
- `make signoff`, which rebuilds the block and runs `signoff run` in both modes and the project's own scripts: the scan shift simulation, the four-state reset simulation, the latency check, the floorplan check on the final database and the clock arrival at the port registers. From a clean checkout it took about two hours and repeated run 010 exactly, with `SIGNOFF PASS` (runs/011).
- CI: lock, design, bench, coverage and mutants, the flow through placement, `signoff --early` on the placed database and the placed-design check.

Open, or not judged by sign-off:

- The continual-pilot least-squares estimates are formed with `GAIN_CP` but feed no output, so the gain select for them serves no port. Giving them a use, such as common-phase tracking, or dropping them is a change to the specification that the frozen RTL does not make.
- The cell count is 48,200 logic cells against the plan's estimate of about 32,000, within the 64,000 of the limits. The multipliers of the interpolator and the filter make most of the difference (runs/001).
- The placement does not follow the plan's center column for every unit. The tap network's window and the filter sit east of the column, in the channel and under `u_bank3` (x from 2,300 to 4,600 um), next to the weight flops beside the table, so some estimate registers lie up to 1.6 mm east of the `est_*` pins (runs/010). Timing is met with this placement.
- No carrier of the bench waits for its column, so the latency check measures the chain in three parts and leaves out the time a column waits in the window (the specification's Estimate pipeline section).
- The strict antenna deck of `signoff help closing` (section ihp-sg13g2) marks two gates at cumulative ratios of 200.1 and 206.5 against 200. The same notes let ratios up to 220 stand, and the kit's own deck passes (runs/010).
- Metal density is not checked on the block, and is left to the chip's fill. The IR drop is static, with ideal supplies at the TopMetal1 pins.
- From a random start, the RTL bench fails in Verilator, because the synchronized reset starts at 0 with no falling edge and the registers on idle gated clocks keep their random values. Gate simulation from three random starts passes in sign-off (runs/010).
- Sign-off's `rtl` check proves all but 233 of 21,207 compare points, and covers those by 20,000 random cycles. Two sets of registers that synthesis moves or removes are listed under `[[retimed]]` with their reasons.

## Using it

You need the machine's `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` signs the design off. You also need OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    bash .ci/run

Other targets:

    make synth floorplan place      # each stage reruns when its inputs' content changes
    make cts route eco final        # the clock trees, routing, the ECO and the hand-off views
    make buses                      # length and slack of the bank and table buses
    make signoff                    # everything above, then signoff run and the own scripts
    make picture                    # the layout picture of the placed design
    scripts/four_state_sim.sh       # four-state reset simulation in Icarus
    scripts/scan_shift_sim.sh NETLIST   # scan shift through every chain
    scripts/latency_check.sh        # read-address-to-estimate latency over every bench run

The build folder is `build/`. The flow's databases are under `build/t2_estimator/<stage>/`, and the hand-off views under `build/t2_estimator/final/`. The flow runs with 8 threads (`THREADS`), and its results repeat at that count. The block is flat, so sign-off's timing is the flat timing of the whole macro.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| `model/` | the bit-exact reference model |
| `tb/` | the testbench, its tests, the latency monitor and the four-state and scan benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the OpenROAD stages, with the pin-order files in `flow/pins/` |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `scripts/` | the project's own checks and report scripts |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs, their records, pictures and `signoff.csv` |
