# t2_estimator

t2_estimator is the DVB-T2 P1 detector and scattered-pilot channel estimator of a single-tuner demodulator, hardened flat as one macro on IHP SG13G2 at 109.714 MHz. It sits in a 5:1 strip between the FFT to the north and the equalizer to the south. FFT carriers enter on the north edge at one carrier per cycle and leave as channel estimates on the south edge. Time-domain samples enter and P1 results leave on the west edge, and a register ring on its own 25 MHz clock runs from west to east. Seven SRAM macros hold the P1 history, four symbols of pilot history and the Wiener filter's weight table.

![Placed design, run 003](runs/003_placement.png)

The picture is the placement of run 003: flops coloured by unit, other cells grey, the SRAMs dark. The four pilot banks stand around the center column, the P1 detector at the west end and the weight table at the east.

The design is **not signed off**. It has been synthesized and placed at its trial outline. The clock tree, routing, GDS and the full `signoff` run are the next work.

## Targets

Figures come from commit `746bafe` and the run named beside each.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_dsp` setup at slow_1p08V_125C | 9.114 ns, 0.27 ns uncertainty, 5% OCV | WNS -0.316 ns after placement, before the tree and repair | runs/003 |
| Hold at slow and fast | 50 ps uncertainty | -0.641 ns at the SRAM inputs before hold repair (slow) | runs/003 |
| `clk_ring` | 40 ns | met at placement | runs/003 |
| Throughput, 32K data symbol | 28,353 cycles | 27,941 cycles | bench `+test=workload` |
| Latency, bank read address to estimate | 9 cycles | 9 cycles, an assertion in every bench run | bench |
| Cells | about 32,000 planned, 64,000 in the limits | 47,797 logic cells, 6,473 flops | runs/003 |
| Outline | 5:1 from 46% utilization | trial 4,930 x 986 um core at 49% | runs/003 |
| Port budgets | 3.6 / 4.6 / 20 ns by interface | in `constraints/`, passed by `signoff --early` | CI |
| Signal layers | Metal2 to Metal5 | set in the flow and checked on the placed design | CI |
| Static IR drop | 3% per rail | not measured yet | |
| Bus lengths and congestion map | reports in `runs/` | not measured yet | |
| DRC, LVS, antennas | clean | not run yet | |

## What is closed and what is open

Closed:

- The specification, the interface and the design review table (`doc/`).
- The full RTL at its full size, the bit-exact reference model and the self-checking testbench. All twelve bench runs pass in `signoff run --only lock,design,bench`.
- Synthesis with the filter size set to 4 taps (runs/001), and placement on the planned floorplan within 5% of the period (runs/003).
- CI: lock, design, bench and mutants, the flow through placement, `signoff --early` on the placed database and the placed-design check.

Open, each listed in `signoff/pending` with its reason:

- Clock trees, routing, antenna repair, fill, GDS and the hand-off views (GDS, abstract LEF, Liberty at three corners, netlist, SPEF, SDC).
- Timing repair at both corners and the ECO stage.
- The full `signoff run` in both modes, with gate simulation, equivalence, crossings, power, IR drop, DRC and LVS.
- The scan shift simulation through every chain.
- The bus-length report and the congestion map of the center.
- RTL freeze, with coverage and the outline derived from the measured area.
- The cell count is about 50% above the plan's estimate, mostly multipliers (runs/001). The center column of the plan does not hold the center logic at this size (runs/002).

## Using it

You need the machine's `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` signs the design off. You also need OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    bash .ci/run

Other targets:

    make synth floorplan place      # each stage reruns when its inputs' content changes
    make picture                    # the layout picture of the placed design
    signoff run signoff/t2_estimator.toml --only lock,design,bench --out build/bench
    scripts/four_state_sim.sh       # four-state reset simulation in Icarus

The build folder is `build/`. The flow's databases are under `build/t2_estimator/<stage>/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| `model/` | the bit-exact reference model |
| `tb/` | the testbench, its tests and the four-state bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the OpenROAD stages, with the pin-order files in `flow/pins/` |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `scripts/` | the project's own checks and report scripts |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs, their records and pictures |
