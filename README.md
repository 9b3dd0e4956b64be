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

The routed top (run t20): eight partitions in a row, the top's logic in the strip
along the north edge, and the PLL keep-out in the northeast corner. The routed
partition (run p7, the same layout as p4) is in `runs/layout-cdr_channel.png`.

**Release 1.0 is commit 032d70b.** A `make signoff` of a clean checkout of 032d70b,
with an empty build folder and nothing changed while it ran, gave every figure below
(the run record "Release run of 032d70b"). Its verdicts are:

- **Partition `cdr_channel` (run p7): SIGNOFF PASS**, 29 checks passed. Die 103.68 x
  198.72 um, 52.1% utilization.
- **Top `groyne_cdr` (run t20): SIGNOFF OPEN, not signed off.** 29 checks passed,
  among them slack in every mode and corner (setup +4.4 ps at SS, hold +1.1 ps at
  FF), clocks, electrical (worst slew 0.3005 ns against 0.32 ns), DRC (0 markers), LVS
  and the levels check. The one open item is the top's IR share as the sign-off tool
  reads it, 4.11% on VDD and 4.21% on VSS against 2.5%. It stands as a `tool:` row in
  `signoff/pending`, because the tool's solver feeds each partition's whole current in
  at one node at the partition's centre. With the current spread along the
  partitions' pins, the same solver reads 1.40% on VDD and 2.23% on VSS, which pass
  (`scripts/ir_spread.py`).

The project's own checks in the same run all passed. These are the chain check, the
scan shift simulation (also through the final top netlist with the final partition
netlists inside), flat timing across both levels in every mode (setup +4.4 ps at SS,
hold +1.1 ps at FF), the targets, the four-state reset check and the IR spread
check. `make signoff` exited with status 0 after 2 hours 44 minutes. The top is not
signed off, so `signoff run --release` was not run.

## Main since release 1.0

Main has moved on from release 1.0, and release 1.1 is not declared: no clean
`make signoff` of main's flow has run since these changes. The changes:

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
- In shift, hold is no longer timed from `clk_ring` into the D pins of `clk_core`
  registers, which no flop captures while `scan_en` is high
  (`flow/sdc/groyne_cdr.shift.sdc`).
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

Where main stands (run records "Full run of 3e3db0a to the top's route, and the
ECO's timing of its own edits" and "Trials t29 and t30: the threshold stage on the
routed clock"):

- **Full run of 3e3db0a**, stopped at the start of the top's ECO for the flow below:
  the partition (p17) came out identical to trial p15 and signed off (**SIGNOFF
  PASS**, 29 checks passed, setup +12.9 ps at SS, hold +7.7 ps at FF, 70.79 mW).
  A second checkout routed the same top databases beside it at eight threads, and
  both routes wrote the same global and detailed route databases (t26).
- **Top trial t30** (5eb41ec's ECO and threshold stages on t26's route, with p17):
  slack passed in every mode and corner, setup +5.8 ps at SS and hold +6.9 ps at
  FF, with clocks, electrical, DRC (0 markers) and LVS; IR stays open on its
  `tool:` row (4.09% on VDD, 4.21% on VSS; `scripts/ir_spread.py` 1.39% and
  2.35%). With this commit's budgets and shift constraints, `make budgets` passed
  in all eight copies at both ends (least margins +2.4 ps on the samples' maximum,
  +6.9 ps on `ring_out`'s minimum) and flat timing passed in every mode (setup
  +7.0 ps at SS, hold +7.7 ps at FF). Signed off again with this commit's
  constraints and pending list: **SIGNOFF OPEN**, 28 checks passed, open on the IR
  `tool:` row alone. 29,376 cells, 578.36 mW, cell area 3741.5 um2; the record
  (`runs/signoff.csv`) was renewed from that sign-off. t30 is a trial, not a
  release run: its route came from 3e3db0a's run and its stages before the
  threshold stage from a77f0a2.

Next: a clean `make signoff` of main, which is the release run if it repeats t30,
then `make handoff` and `signoff run --release`.

## Targets and results

Partition figures are from run p7 and the top's from run t20, both from the clean
`make signoff` of release commit 032d70b.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, clk_core 888.89 ps at SS, 5% OCV, 27 ps | no negative slack | partition +64.1 ps (func and bist), +520.9 ps (shift); top +4.4 ps (func and bist), +821.2 ps (shift) | signoff, p7; signoff, t20 |
| Hold at FF, 8 ps | no negative slack | partition +3.1 ps (every mode); top +1.1 ps (every mode) | signoff, p7; signoff, t20 |
| Flat timing across both levels | no negative slack | setup +4.4 ps at SS, hold +1.1 ps at FF (func and bist); shift setup +821.2 ps, hold +1.1 ps | scripts/flat_timing.py on p7 and t20 |
| Throughput | 1 block and 4 edges a channel a cycle | 1.0 and 4.0 | bench run workload |
| Phase broadcast | at most 12 cycles, equal in all channels | 11 register stages from every partition to every partition | scripts/targets.py on t20; bench run lanes |
| BIST run | under 40,000 cycles | 10,273 cycles; a fault in each macro type is reported with its partition and macro, also on the final netlists | bench runs bist, bist_stuck, bist_addr; signoff gatesim |
| Partition cells | about 26,000 (TAPS 4 to 12) | 35,501 synthesized, 37,210 placed with TAPS 4 | p7 |
| Top cells | about 14,500 | 17,792 synthesized, 31,341 placed | t20 |
| Partition outline | rectangle, at most 2:1, 53% | 103.68 x 198.72 um die (1.92:1), 52.1% | p7; scripts/targets.py |
| Channels between partitions | at most 12 um | 8.64 um | scripts/targets.py |
| Keep-out | 55 x 55 um at the northeast corner, every layer | free of cells, rows, pins, supply and wires | scripts/targets.py |
| Routing and power layers | partition M1 to M6; top signals M1 to M7, power on M8 and M9 | partition M1 to M6; top signals M1 to M7 (routed from M2, M1 for pin access), straps on M8 and M9, rails on M1 and M2 | scripts/targets.py |
| Clock slew and port skew | 60 ps at TT; 5% of the period or 30 ps | partition 18.5 ps; top 45.3 ps; port skew met at both levels | signoff, p7; signoff, t20 |
| Slew and capacitance | Liberty's limits | partition met; top met, worst 0.3005 ns at SS | signoff, p7; signoff, t20 |
| Scan chains | 4 a partition, 2 at the top, within 10% | 34 chains of 1,301 to 1,353 flops (ratio 1.040), each shifted in simulation, also through the final top netlist with the partitions' final netlists inside | scripts/chains.py, scripts/scan_shift.py |
| Static IR drop | 0.5% in the partition, 2.5% at the top, 3% together | partition 0.454% on VDD, 0.451% on VSS; top 4.11% and 4.21% as the tool reads it (open, `tool:`), 1.40% and 2.23% with the partitions' current spread along their pins, 2.68% together on VSS | signoff, p7; signoff, t20; scripts/ir_spread.py on t20 |
| Coverage | 90% of lines and branches | partition 100% lines, 99.5% branches; top 99.9% lines, 99.2% branches | signoff coverage |
| Mutants | 26 of 30, and 14 of 20 in control | partition 30 of 30, 20 of 20 in control; top 29 of 30, 20 of 20 in control | signoff mutants |
| DRC and LVS | clean | partition clean; top clean | signoff, p7; signoff, t20 |
| Power | | partition 70.76 mW on the workload at TT; top 578.3 mW, of which 566.1 mW in the eight partitions | signoff, p7; signoff, t20 |

The partition holds more cells than planned: the FIR correction alone is about
2,000 cells a tap, and four taps are the fewest the specification allows.

## Known weaknesses of release 1.0

- The top's clock tree is balanced on placement estimates, which the extraction moves
  by up to 130 ps branch by branch (the run record "Top: broadcast register copies,
  record-register leaves and the clock estimate"). The partitions' `clk_ring` pins
  arrive 261 to 283 ps after their `clk_core` pins at SS in t20. Shift no longer checks the
  crossings into D pins, so this costs no timing check, but a capture must pulse one
  clock at a time.
- The partition's timing views carry no transition limit and time their input pins
  from an ideal edge, without the partition's derates. The top covers both in its
  ECO stage, with an 80 ps limit at the partitions' data pins in run-time copies of the
  views and 60 ps more setup margin on paths into them, and flat timing then passes;
  the views themselves still leave both out (the run record "Top: the ECO stage's
  estimates, a slew limit on the partitions' pins, threshold swaps, and flat timing's
  port reference").
- The ECO stage's repairs time rebuilt nets on placement estimates, and its detailed
  route stops on a pin without an access point (DRT-1231 on
  `u_bist_ctrl.signature[4][10]_reg/SE` in t17 to t20), after which its retry
  reroutes some 20,000 nets, nearly the whole strip, after the repairs have been timed.
  The threshold stage then repairs slew and hold on the extracted wires and swaps
  thresholds for setup. What the estimates of its own few rebuilt nets miss is left,
  so its 5 ps hold margin came out as 1.1 ps in t20 (and in the trial t18c). The
  release's top margins are thin for that reason: setup +4.4 ps and hold +1.1 ps.
- The top's detailed route at eight threads does not repeat exactly. From the same
  inputs, t17 and t19 routed one way (setup -20.4 ps at SS once routed, retry over
  20,299 nets) and t18 and t20 the other (-18.5 ps, retry over 20,177 nets, a hold
  miss of -11.0 ps at FF before the threshold stage's repair). The two outcomes end
  at setup +5.6 and +4.4 ps and hold +10.1 and +1.1 ps at sign-off, so another `make
  signoff` can move the top's figures by a few ps.
- The top delivers three of the partition's input budgets late, counted from the
  top's mean clock (`make pin-arrival` of release 1.0). The samples
  arrive 95.4 ps, the broadcast 100.8 ps and the BIST command 22.3 ps after the
  partition's maximum at SS, and the broadcast, BIST command and resets earlier than
  the partition's minimum at FF. Every interface still meets end to end, in the top's
  timing through the views and in flat timing, because the partition's own slack takes
  up the difference. Neither level can sign off its budgets alone.
- The partitions' test inputs (`test_mode`, `scan_en`, `scan_in`) are constants under
  case analysis in every mode of the top's constraints, and the views give their pins
  no transition limit, so sign-off does not judge their slew. Until the threshold
  stage's slew repair lifted the case analysis, no repair had buffered their nets: t18
  read up to 3.66 ns at `u_chan7/test_mode`.
- The placer keeps the broadcast stage's two copies near the middle of the row
  (t10 to t20: x = 265 to 469 um and 378 to 518 um) rather than over the halves they feed,
  so the end partitions get the least slack on the broadcast.
- The lanes test compares the partitions' records in test mode only from the 17th
  cycle after `test_mode` rises, because the collars' bypass registers have no reset
  (the run record "Partition gate-level simulation: three bench faults"). The first 16 cycles are not compared.
- The partition's DRC takes the SRAMs as their LEF pins, which merge with vias on the
  macros' supply bars, while the top's DRC reads the partition's GDS, where the SRAM
  cells are empty. A via that needs the pin to pass shows only at the top
  (the run record "Partition: closer M6 straps for the IR share, and why the partition's DRC missed M4.W.3"). The partition keeps the via kind that both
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
