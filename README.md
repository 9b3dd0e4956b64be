# groyne-cdr

groyne-cdr is the jitter-measurement block of an oscilloscope acquisition ASIC:
an eight-channel forwarded-clock CDR emulator in ASAP7 at 1.125 GHz. One
channel, chosen by a register, carries a forwarded clock; a proportional-integral
loop at the top recovers a jitter-tracking clock from it and broadcasts its
phase, frequency and phase deviation. Every channel finds up to four threshold
crossings in each block of 16 samples, interpolates them to 1/256 sample,
filters the broadcast phase through its own jitter-transfer FIR and emits one
64-bit time interval error (TIE) record a cycle. The design is eight hardened
`cdr_channel` partitions, each with eight SRAM macros, and the top `groyne_cdr`.

![routed channel partition](runs/layout-cdr_channel.png)

The routed channel partition (run 13): capture buffers at the south, histogram
banks at the north, the delay line and the edge-time buffer between them on the
two side edges.

The design is **not signed off**. The partition is routed to GDS (core
99.36 x 194.40 um, 52.6% utilization) and has had a full sign-off run, which
passed placement, grid, routing, DRC, LVS, clocks, electrical checks, coverage,
structure, crossings, equivalence and functional timing at every corner; it
misses its IR-drop share and shift-mode timing, among others. The top is built
through scan and its clock tree, but its detailed routing stalled on M3 shorts
under the supply via stacks, so it has no GDS and no sign-off run yet. Every
open item is listed with its figure in `signoff/pending`. The RTL is frozen (see
below).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, clk_core 888.89 ps at SS, 5% OCV, 27 ps | no negative slack | partition +16.8 ps (func and bist, extracted); top -69.0 ps at global route (open) | signoff, run 14; run top-route |
| Hold at FF, 8 ps | no negative slack | partition +5.4 ps (func) | signoff, run 14 |
| Placed setup slack of the top at SS | no worse than -44 ps | -4.1 ps | run top-scan |
| Throughput | 1 block and 4 edges a channel a cycle | 1.0 and 4.0 | bench run workload |
| Phase broadcast | at most 12 cycles, equal in all channels | 11 cycles in every channel | specification; bench run lanes |
| BIST run | under 40,000 cycles | 10,273 cycles | bench run bist |
| Partition cells | about 26,000 (TAPS 4 to 12) | 35,615 synthesized, 34,967 placed with TAPS 4 | runs 01, 06 |
| Top cells | about 14,500 | 17,586 synthesized, 21,662 placed | run top-scan |
| Partition outline | rectangle, at most 2:1, 53% | 99.36 x 194.40 um core (1.96:1), 52.6% | run 13 |
| Channels between partitions | at most 12 um | 10.37 um | scripts/targets.py |
| Keep-out | 55 x 55 um at the northeast corner, every layer | free of cells, rows, pins, supply and wires | scripts/targets.py |
| SLVT share | at most 25% | partition 9.1% routed, top 10.0% after the tree | scripts/targets.py |
| Scan chains | 4 a partition, 2 at the top, within 10% | 34 chains of 1,300 to 1,314 flops (ratio 1.011) | runs 11, top-scan; scripts/chains.py |
| Static IR drop | 0.5% in the partition, 2.5% at the top | partition 0.507% (open; 1.23% before the SRAM straps) | signoff ir on the final partition of run 15 |
| Coverage | 90% of lines and branches | partition 100% lines, 99.5% branches; top 99.9% lines, 99.2% branches | signoff coverage on the bench of commit 'Sharper bench tests' |
| Mutants | 26 of 30, and 14 of 20 in control | partition 26 of 30, 20 of 20 in control; top 26 of 30, 18 of 20 in control | signoff mutants on the same bench |
| Partition DRC and LVS | clean | clean | signoff, run 14 |
| Partition power | | 70.9 mW on the workload (55.4 mW of it macros) | signoff, run 14 |

The partition holds more cells than planned: the FIR correction alone is about
2,000 cells a tap, and four taps are the fewest the specification allows.

## Surviving mutants

Each level's mutant run leaves four survivors; each needs a sharper test, and none has
one yet. Partition: a bit of the FIR product register stuck at 0 (rtl/jtf_fir.sv), the
BIST error OR of odd bits stuck at 0 and the BIST pattern's complement bit inverted
(rtl/chan_bist.sv), and a collar input register bit stuck at 1 in the edge buffer
(rtl/mem_collar_1rw.sv). Top: a collar fold bit inverted in test mode
(rtl/mem_collar_1r1w.sv), a BIST write enable bit stuck at 1 (rtl/chan_bist.sv), the
configuration acknowledge stuck at 0 (rtl/cfg_xfer.sv) and the lane gate's reset stuck
inactive (rtl/lane_select.sv); in the control set, the configuration request stuck at 1
and the restart's hold-off stuck at 0 (rtl/cfg_xfer.sv).

## RTL freeze

The RTL is frozen at commit f437c27 ("Set TAPS to 4"), the RTL of the routed
partition and of the top's scan and clock-tree runs. After it, an RTL change
needs a reason from a report, a review or a failing test.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the four SRAM macros, with fault injection for BIST tests |
| `tb/` | self-checking top-level testbench |
| `model/` | bit- and cycle-accurate Python reference model and the vector case generator |
| `tests/` | model tests, vector cases (`tests/cases/`, generated by `model/make_cases.py`) and the four-state reset check |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the SDC files by level and mode |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The flow needs the installed OpenROAD, OpenROAD-flow-scripts' ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3. Sign-off is the installed `signoff` command, which the project needs
and does not contain.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command (about 30 minutes): model tests, sign-off of lock, design, bench, mutants and coverage at both levels, the four-state check, partition synthesis, global placement and scan, top synthesis, early sign-off of both levels, and the floorplan and chain checks |
| `make place-cdr_channel` | the partition through detailed placement |
| `make place-groyne_cdr` | the top through detailed placement |
| `make final-cdr_channel`, `make final-groyne_cdr` | each level to GDS, with the partition's LEF and Liberty views for the top |
| `make signoff` | both levels to GDS, `signoff run` at both levels, then the project's own checks |
| `make chains scan-shift flat-timing targets` | the project's own checks: chain balance and structure over both levels, a scan shift simulation through every chain, flat timing across both levels, and the targets that `signoff` does not measure |
| `python3 -m pytest tests` | the reference model's tests |
| `python3 scripts/xcheck.py` | the four-state reset check in Icarus |
| `python3 model/make_cases.py` | regenerates the vector cases |

Every stage writes its database under `build/LEVEL/STAGE/` and reruns only when
the content of its inputs changes. `signoff/groyne_cdr.power.toml` is the bump
feed model that `flow/top/pdn.tcl` writes to `build/groyne_cdr/pdn/`, committed
so that the sign-off configuration reads without a build.
