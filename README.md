# t2_estimator

t2_estimator is the DVB-T2 P1 detector and scattered-pilot channel estimator of a single-tuner demodulator, hardened flat as one macro on IHP SG13G2 at 109.714 MHz. It sits in a 5:1 strip between the FFT to the north and the equalizer to the south. FFT carriers enter on the north edge at one carrier per cycle and leave as channel estimates on the south edge. Time-domain samples enter and P1 results leave on the west edge, and a register ring on its own 25 MHz clock runs from west to east. Seven SRAM macros hold the P1 history, four symbols of pilot history and the Wiener filter's weight table.

![Placed design, run 003](runs/003_placement.png)

The picture is the placement of run 003: flops coloured by unit, other cells grey, the SRAMs dark. The four pilot banks stand around the center column, the P1 detector at the west end and the weight table at the east.

The design is **not signed off**. It has been synthesized, placed, given its clock trees and routed at its trial outline, with no router or antenna violation. The hold ECO, the GDS, the hand-off views and the full `signoff` run are the next work.

## Targets

Figures come from the RTL of commit `746bafe` and the run named beside each. Later commits change the RTL only where the runs say so.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_dsp` setup at slow_1p08V_125C | 9.114 ns, 0.27 ns uncertainty, 5% OCV | WNS +0.276 ns on the routed design, extracted at nominal RC, not yet at sign-off's maximum RC | runs/006 |
| Hold at slow and fast | 50 ps uncertainty | -0.187 ns slow, -0.102 ns fast after routing, for the ECO stage | runs/006 |
| `clk_ring` | 40 ns | met at placement | runs/003 |
| Throughput, 32K data symbol | 28,353 cycles | 27,941 cycles | bench `+test=workload` |
| Latency, bank read address to estimate | 9 cycles | 9 cycles, an assertion in every bench run | bench |
| Cells | about 32,000 planned, 64,000 in the limits | 47,797 logic cells, 6,473 flops | runs/003 |
| Outline | 5:1 from 46% utilization | trial 4,930 x 986 um core at 49% | runs/003 |
| Port budgets | 3.6 / 4.6 / 20 ns by interface | in `constraints/`, passed by `signoff --early` | CI |
| Signal layers | Metal2 to Metal5 | set in the flow and checked on the placed design | CI |
| Static IR drop | 3% per rail | not measured yet | |
| Congestion map of the center | a report in `runs/` | no overflow, peak 100% in the channel, 381 tiles over 90%, at 51% utilization | runs/005 |
| Bus lengths and slacks | a report in `runs/` | needs the routed database | |
| Router DRC and antennas | clean | 0 and 0 | runs/006 |
| DRC and LVS by the kit's decks | clean | not run yet | |

## What is closed and what is open

Closed:

- The specification, the interface and the design review table (`doc/`).
- The full RTL at its full size, the bit-exact reference model and the self-checking testbench. All twelve bench runs pass in `signoff run --only lock,design,bench`.
- Synthesis with the filter size set to 4 taps (runs/001), and placement on the planned floorplan within 5% of the period (runs/003).
- Clock trees with hold closed at both corners (runs/004), a global route without overflow with its congestion map (runs/005), and a detailed route with no router or antenna violation and setup met at the slow corner (runs/006).
- The scan shift simulation through all eight chains and the four-state reset simulation, both passing.
- CI: lock, design, bench and mutants, the flow through placement, `signoff --early` on the placed database and the placed-design check.

Open, each listed in `signoff/pending` with its reason:

- The ECO stage for the hold misses left after routing, then GDS and the hand-off views (GDS, abstract LEF, Liberty at three corners, netlist, SPEF, SDC).
- The full `signoff run` in both modes, with gate simulation, equivalence, crossings, power, IR drop, DRC and LVS.
- The bus-length report, and the congestion map at the starting utilization of 46%.
- The continual-pilot least-squares estimates are computed but feed no output. The specification must give them a use, for example the equalizer's common-phase tracking, or drop them.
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
    scripts/scan_shift_sim.sh       # scan shift through every chain of the placed netlist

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
