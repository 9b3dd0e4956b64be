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

<img src="runs/layout-groyne_cdr.png" alt="routed top" width="720">

The routed top of release 1.1 (run t33): eight partitions in a row, the top's logic
in the strip along the north edge, and the PLL keep-out in the northeast corner. The
routed partition (run p19, the same layout as p15 and p17) is in
`runs/layout-cdr_channel.png`.

**Release 1.1 is commit 044b517.** A `make signoff` of a clean checkout of 044b517,
with an empty build folder and nothing changed while it ran, gave every figure below
(the run record "Release run of 044b517"). Its verdicts are:

- **Partition `cdr_channel` (run p19): SIGNOFF PASS**, 29 checks passed. Die 103.68 x
  198.72 um, 52.3% utilization, 37,838 cells placed, 70.79 mW on the workload at TT,
  IR 0.445% on VDD and 0.433% on VSS, DRC 0 markers, LVS clean.
- **Top `groyne_cdr` (run t33): SIGNOFF OPEN, not signed off.** 29 checks passed,
  among them slack in every mode and corner, clocks, electrical, DRC (0 markers),
  LVS and the levels check. Die 964.66 x 233.28 um, 75.8% utilization, 29,376 cells
  placed, 578.36 mW on the workload at TT, of which 566.32 mW in the partitions. The
  one open item is the top's IR share as the sign-off tool reads it, 4.09% on VDD
  and 4.21% on VSS against 2.5%. It stands as a `tool:` row in `signoff/pending`,
  because the tool's solver feeds each partition's whole current in at one node at
  the partition's centre. With the current spread along the partitions' pins, the
  same solver reads 1.39% on VDD and 2.35% on VSS, which pass
  (`scripts/ir_spread.py`).

| Slack (ps) | Setup SS | Setup TT | Setup FF | Hold SS | Hold TT | Hold FF |
|---|---|---|---|---|---|---|
| Partition, func and bist | +12.9 | +59.2 | +84.6 | +16.5 | +13.6 | +7.7 |
| Partition, shift | +518.3 | +634.7 | +697.3 | +24.8 | +13.6 | +7.7 |
| Top, func and bist | +5.8 | +147.1 | +226.7 | +38.0 | +21.3 | +6.9 |
| Top, shift | +818.2 | +841.8 | +853.3 | +38.0 | +21.3 | +6.9 |
| Flat, func and bist | +7.0 | not run | +237.9 | +24.9 | not run | +7.7 |
| Flat, shift | +818.2 | not run | +853.3 | +24.9 | not run | +7.7 |

Flat timing (`scripts/flat_timing.py`) reads both levels' netlists and parasitics
together, at SS and FF only. The project's own checks in the same run
all passed: the chain check, the scan shift simulation (also through the final top
netlist with the final partition netlists inside), flat timing, the targets, the
four-state reset check, the IR spread check and the budget check. The budget check
found every partition pin group within its budget in all eight copies, with the
least margins +2.4 ps on the samples' maximum and +6.9 ps on `ring_out`'s minimum,
both at `u_chan1` (Port budgets, section Budget table). `make handoff` then packed
both levels from the same build. The top is not signed off, so `signoff run
--release` was not run.

Two routes of the top from the same inputs at eight threads wrote the same
databases: the release run's and the trial t32's, built beside it from the inputs
of an earlier clean run, agree byte for byte from the route to the final database
(the run record "Clean run of 45b72a4: the top's ECO overflowed under u_chan7").

Release 1.0 (commit 032d70b) is described in the run record "Release run of
032d70b".

## Since release 1.0

- The partition's port budgets are derived from what the routed top delivers at
  each copy's pins, counted in the partition's own frame, and `make budgets`, one of
  the project's checks in `make signoff`, compares the two in all eight copies
  (Port budgets, section Budget table). Five of them were loosened for the top's
  clock delays (`edge_out` 380 ps, `tie_rec` 180 ps, `bist_err` 480 ps, the core
  reset's minimum 20 ps, the ring reset's maximum 260 ps). The partition's stages
  are built against the former, tighter figures (`flow/sdc/cdr_channel.impl.sdc`),
  and sign-off holds it to the budgets. A configuration entry may give one bit of a
  bus its own budget (`bist_cmd?13?`); none does now, and `make budgets-case` has
  one such case of each outcome.
- The partition's views carry its derates in their setup and hold arcs, transition
  limits on the data inputs and capacitance limits on the outputs, and the top's
  stages and sign-off read them as written (Port budgets, section Partition views).
- The top's ECO edits the clock on the extracted layout: delay stages ahead of the
  partitions' clock pins, judged pin by pin, so that the samples reach them in time;
  stages ahead of early record leaves, for the port skew; and a buffer on the long
  input wire of a clock buffer that the tree builder cloned, with stages that keep
  its arrival (Port budgets, section Clock edits on the routed top). Between its
  edits it reads the extraction without the nets that the edits changed, or with the
  new pin on the old node where a load moved by a few microns
  (`flow/top/extraction.tcl`). The threshold stage checks the kept arrival and the
  partitions' stages again on the routed extraction and takes stages out where
  they came out late, and gives a register up to two clock delay cells.
- In shift, sign-off no longer times hold from `clk_ring` into the D pins of
  `clk_core` registers, which no flop captures while `scan_en` is high
  (`flow/sdc/groyne_cdr.shift.sdc`). The top's stages still repair those paths
  (`flow/sdc/groyne_cdr.shift.impl.sdc`).
- `optimize_mirroring` is gone from both levels' tree stages. It gave two results
  from the same inputs at the top (the run record "Top: two outcomes from the same
  inputs, traced to mirroring after the clock tree") and in the partition (the run
  record "Full run of bb0ef20: two outcomes of the partition's tree stage, and the
  top's route"). Both levels' placement stages still call it.
- The ECO's detailed route no longer stops on a pin bar at a gcell line (DRT-1231)
  and no longer reroutes the strip. A last pass swaps thresholds on the extraction
  of the routed repairs, and the partition's final stage swaps the drivers of pins
  over their slew limit.
- The broadcast copies stand over the halves they feed and the BIST command's stage
  over the middle of the row, placed by query.
- Synthesis, scan, routing and streaming are one script each for both levels. The
  level's chain order and its repair on the global route are in files of their own
  (`flow/scan_order.tcl`, `flow/route_repair.tcl`, and their `flow/top/` twins),
  and its other differences are settings in its make fragment. On the inputs of
  the clean run of 45b72a4, the shared scripts wrote both levels' scan and route
  databases byte for byte as that run's former scripts did.

Main after 044b517 changes only documents, comments and the wording of the IR row in
`signoff/pending`.

## Targets and results

Partition figures are from run p19 and the top's from run t33, both from the clean
`make signoff` of release commit 044b517.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, clk_core 888.89 ps at SS, 5% OCV, 27 ps | no negative slack | partition +12.9 ps (func and bist), +518.3 ps (shift); top +5.8 ps (func and bist), +818.2 ps (shift) | signoff, p19; signoff, t33 |
| Hold at FF, 8 ps | no negative slack | partition +7.7 ps (every mode); top +6.9 ps (every mode) | signoff, p19; signoff, t33 |
| Flat timing across both levels | no negative slack | setup +7.0 ps at SS, hold +7.7 ps at FF (func and bist); shift setup +818.2 ps, hold +7.7 ps | scripts/flat_timing.py on p19 and t33 |
| Throughput | 1 block and 4 edges a channel a cycle | 1.0 and 4.0 | bench run workload |
| Phase broadcast | at most 12 cycles, equal in all channels | 11 register stages from every partition to every partition | scripts/targets.py on t33; bench run lanes |
| BIST run | under 40,000 cycles | 10,273 cycles; a fault in each macro type is reported with its partition and macro, also on the final netlists | bench runs bist, bist_stuck, bist_addr; signoff gatesim |
| Partition cells | about 26,000 (TAPS 4 to 12) | 35,501 synthesized, 37,838 placed with TAPS 4 | p19 |
| Top cells | about 14,500 | 17,792 synthesized, 29,376 placed | t33 |
| Partition outline | rectangle, at most 2:1, 53% | 103.68 x 198.72 um die (1.92:1), 52.3% | p19; scripts/targets.py |
| Channels between partitions | at most 12 um | 8.64 um | scripts/targets.py |
| Keep-out | 55 x 55 um at the northeast corner, every layer | free of cells, rows, pins, supply and wires | scripts/targets.py |
| Routing and power layers | partition M1 to M6; top signals M1 to M7, power on M8 and M9 | partition M1 to M6; top signals M1 to M7 (routed from M2, M1 for pin access), straps on M8 and M9, rails on M1 and M2 | scripts/targets.py |
| Clock slew and port skew | 60 ps at TT; 5% of the period or 30 ps | partition 20.6 ps; top 34.3 ps; port skew met at both levels | signoff, p19; signoff, t33 |
| Slew and capacitance | Liberty's limits | partition met, worst 0.307 ns at SS; top met, worst 44.6 ps against the views' 50 ps at a partition's sample pin at SS | signoff, p19; signoff, t33 |
| Scan chains | 4 a partition, 2 at the top, within 10% | 34 chains of 1,301 to 1,353 flops (ratio 1.040), each shifted in simulation, also through the final top netlist with the partitions' final netlists inside | scripts/chains.py, scripts/scan_shift.py |
| Static IR drop | 0.5% in the partition, 2.5% at the top, 3% together | partition 0.445% on VDD, 0.433% on VSS; top 4.09% and 4.21% as the tool reads it (open, `tool:`), 1.39% and 2.35% with the partitions' current spread along their pins, 2.78% as the sum of both levels on VSS | signoff, p19; signoff, t33; scripts/ir_spread.py on t33 |
| Coverage | 90% of lines and branches | partition 100% lines, 99.5% branches; top 99.9% lines, 99.2% branches | signoff coverage, p19 and t33 |
| Mutants | 26 of 30, and 14 of 20 in control | partition 30 of 30, 20 of 20 in control; top 29 of 30, 20 of 20 in control | signoff mutants |
| DRC and LVS | clean | partition clean; top clean | signoff, p19; signoff, t33 |
| Power | | partition 70.79 mW on the workload at TT; top 578.4 mW, of which 566.3 mW in the eight partitions | signoff, p19; signoff, t33 |

The partition holds more cells than planned: the FIR correction alone is about
2,000 cells a tap, and four taps are the fewest the specification allows.

## Known weaknesses of release 1.1

- The top's margins are thin: setup +5.8 ps at SS and hold +6.9 ps at FF at
  sign-off, and +2.4 ps on the samples' budget at `u_chan1` in the budget check.
  The threshold stage's swaps aim at 5 ps of setup and 5 ps of hold (with the views'
  extra 5 ps on the partitions' pins), and sign-off read what they left.
- The top's clock tree is balanced on placement estimates, and the ECO then edits
  it on the extraction. Its estimate of the long cut wire ahead of the broadcast
  clone is optimistic (t29 and t33: 971.9 ps once routed against 810.0 ps before the
  cut), and the threshold stage only takes stages out, ten of them in t33. `u_chan5`
  gets fewer clock stages than its samples ask for, because its outputs have only
  10.4 ps of setup left after three (ECO report of t33).
- The flow's stages read tighter constraints than sign-off does. The partition is
  built against four budgets at their former figures (`flow/sdc/cdr_channel.impl.sdc`),
  and the top's stages still repair hold in shift from `clk_ring` into the D pins of
  `clk_core` registers (`flow/sdc/groyne_cdr.shift.impl.sdc`), which sign-off no
  longer times. Built against the sign-off shift file, the top's tree and route came
  out otherwise and the ECO overflowed (the run record "Clean run of 45b72a4: the
  top's ECO overflowed under u_chan7"), so the release depends on the stricter file.
- The partitions' `clk_ring` pins arrive 261 to 283 ps after their `clk_core` pins at
  SS (t20). Shift does not check the crossings into D pins, so this costs no timing
  check, but a capture must pulse one clock at a time.
- The route repeats at a pinned eight threads on this machine (t26 twice, t32 and
  t33), which is all that was tried. Both levels' placement stages still call
  `optimize_mirroring`, which gave two results from the same inputs in the tree
  stages before it was taken out there.
- The partitions' test inputs (`test_mode`, `scan_en`, `scan_in`) are constants under
  case analysis in every mode of the top's constraints, so sign-off does not judge
  their slew. The threshold stage's slew repair lifts the case analysis and buffers
  them, and nothing else checks them.
- The budget check's proposal table has no partition slack for a bit with a budget
  of its own, because the partition's session reports slack by bus.
  `flow/top/vt.tcl` keeps its own copy of the worst-slack query of
  `flow/top/clock_eco.tcl`.
- The lanes test compares the partitions' records in test mode only from the 17th
  cycle after `test_mode` rises, because the collars' bypass registers have no reset
  (the run record "Partition gate-level simulation: three bench faults"). The first
  16 cycles are not compared.
- The partition's DRC takes the SRAMs as their LEF pins, which merge with vias on the
  macros' supply bars, while the top's DRC reads the partition's GDS, where the SRAM
  cells are empty. A via that needs the pin to pass shows only at the top
  (the run record "Partition: closer M6 straps for the IR share, and why the
  partition's DRC missed M4.W.3"). The partition keeps the via kind that both
  levels pass.
- The scan shift simulation delays flop outputs by 10 ps to keep the top's tree depth
  from racing in a zero-delay run, so it checks connectivity, not shift timing.

## Surviving mutants

The partition's mutant run leaves none. The top's leaves one, lane 0's gate register
with its reset stuck inactive (rtl/lane_select.sv). It has no test because no input
shows it: the same reset copy clears partition 0's edge output, so the gate only ever
loads zero during reset, and the OR tree behind it is cleared by the top's reset in the
same cycles.

## RTL freeze

The RTL was frozen at commit f437c27 ("Set TAPS to 4"). Two changes followed, each for
a reason from a report:

- commit 2b8cbad: the lane gate registers take their partition's own reset copy,
  which equals the shared one in every cycle, because the shared copy's 600 um fan-out
  was the worst path of the top at global route (the run record "Top routing: global route and the first detailed route");
- commit c93e383: the broadcast's top register stage has two copies, one over each
  half of the row, loaded from the same source in the same cycle, because the single
  copy drove `u_chan7` over 689 um and missed setup by 120 ps at sign-off
  (the run record "Top: broadcast register copies, record-register leaves and the clock estimate"). The latency stays at 11 register stages.

Changes to the phase detector's stages were tried and rejected
(the run records "Top: the phase detector's pair add moved into its first stage (rejected)" and "Top: the phase detector's error sum handed on in carry-save form (rejected)").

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
| `doc/` | specification, interface, port budgets, test description, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The flow needs the installed OpenROAD, OpenROAD-flow-scripts' ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3. Sign-off is the installed `signoff` command, which the project needs
and does not contain.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command (about 25 minutes): model tests, sign-off of lock, design, bench, mutants and coverage at both levels, the four-state check, the budget check's cases, partition synthesis, global placement and scan, top synthesis, early sign-off of both levels, and the floorplan and chain checks |
| `make place-cdr_channel` | the partition through detailed placement |
| `make place-groyne_cdr` | the top through detailed placement |
| `make final-cdr_channel`, `make final-groyne_cdr` | each level to GDS, with the partition's LEF and Liberty views for the top |
| `make signoff` | both levels to GDS, `signoff run` at both levels (the partition's beside the top's flow), then the project's own checks side by side; each step's exit status goes to build/signoff/status/, and the target fails if any step failed or did not run |
| `make handoff` | the hand-off views of both levels from their final databases into build/handoff/LEVEL/ (set HANDOFF_DIR to move it): GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF (ASAP7 has one extraction model), the SDC of each mode and the pin order; reruns no stage of the flow and is not part of CI |
| `make chains scan-shift flat-timing targets ir-spread budgets` | the project's own checks: chain balance and structure over both levels, a scan shift simulation through every chain of each level and of the top with the partitions' netlists inside, flat timing across both levels, the targets that `signoff` does not measure, the top's IR drop with the partitions' current spread along their supply pins, and what the top delivers at each partition's pins against that partition's budgets (after `make signoff`, which runs them all) |
| `make budgets-case` | the budget check on its four committed cases, two with a bit's own budget, of which the two late ones must fail |
| `python3 -m pytest tests` | the reference model's tests |
| `python3 scripts/xcheck.py` | the four-state reset check in Icarus |
| `python3 model/make_cases.py` | regenerates the vector cases |

Every stage writes its database under `build/LEVEL/STAGE/` and reruns only when
the content of its inputs changes. `signoff/groyne_cdr.power.toml` is the bump
feed model that `flow/top/pdn.tcl` writes to `build/groyne_cdr/pdn/`, committed
so that the sign-off configuration reads without a build.
