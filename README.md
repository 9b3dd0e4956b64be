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

<img src="runs/layout-groyne_cdr-t42.png" alt="routed top" width="720">

The routed top of main (run t42): eight partitions in a row, the top's logic in the
strip along the north edge, and the PLL keep-out in the northeast corner. Release
1.2's top (run t35) is in `runs/layout-groyne_cdr.png` and the routed partition (run
p22) in `runs/layout-cdr_channel.png`.

**Release 1.2 is commit b57d168.** It repairs two faults of release 1.1 in the
RTL and lays both levels out again. Both levels were built by `make` at eight threads
in one build folder, which started empty on this machine, while the repair went in;
each stage ran again only where the content of its inputs changed, so the databases
are the ones that `make` builds from b57d168. A `make signoff` of a clean checkout
of b57d168 was not run. Sign-off ran on those databases with the committed
configuration (`signoff run CONFIG --record`), and so did every project check (the
run record "Release run of release 1.2"). Its verdicts are:

- **Partition `cdr_channel` (run p22): SIGNOFF PASS**, 28 checks passed (the record
  check, which `--record` writes, is not compared). Die 103.68 x 198.72 um, 52.7%
  utilization, 40,656 cells placed, 70.93 mW on the workload at TT, IR 0.461% on
  VDD and 0.433% on VSS, DRC 0 markers, LVS clean.
- **Top `groyne_cdr` (run t35): not signed off.** Setup misses by 25.1 ps at SS in
  func and bist on the phase detector's sum (23 of 7,356 endpoints, -138.5 ps in
  all), and the top's IR share stays the `tool:` row that release 1.1 had. Hold,
  the shift mode and 27 checks pass, among them clocks, electrical, DRC (0
  markers), LVS, equivalence, crossings, gate-level simulation, coverage, mutants and
  the levels check, which finds the partition signed off. The verdict is `SIGNOFF
  FAIL groyne_cdr (not signed off): 27 passed; failed: slack; open: ir`. Die 964.66 x 233.28 um, 29,858 cells
  placed, 579.7 mW on the workload at TT. The open items stand in `signoff/pending` with their
  figures.

| Slack (ps) | Setup SS | Setup TT | Setup FF | Hold SS | Hold TT | Hold FF |
|---|---|---|---|---|---|---|
| Partition p22, func and bist | +11.2 | +63.2 | +84.3 | +26.9 | +15.0 | +6.5 |
| Partition p22, shift | +524.1 | +632.3 | +690.7 | +26.9 | +15.0 | +6.5 |
| Top t35, func and bist | -25.1 | +141.8 | +227.8 | +33.0 | +23.1 | +9.1 |
| Top t35, shift | +811.5 | +838.0 | +850.5 | +33.0 | +23.1 | +9.1 |
| Flat, func and bist | -25.1 | not run | +238.4 | +26.9 | not run | +6.5 |
| Flat, shift | +811.5 | not run | +850.5 | +26.9 | not run | +6.5 |

Flat timing (`scripts/flat_timing.py`) reads both levels' netlists and parasitics
together, at SS and FF only. It misses setup on the top's own sum paths alone, and
every path across the partition pins passes. Of the project's own checks on these
databases, the chain check, the scan shift simulation (also through the final top
netlist with the final partition netlists inside), the targets, the four-state reset
check, the BIST status check and the IR spread check (1.45% on VDD and 2.50% on
VSS against 2.5%) passed. Flat timing failed on the top's
setup, and the budget check failed on five partition pin groups, which t35 delivers
outside the budgets derived from release 1.0's top (the samples' and `bc_freq`'s
maximum by 21.3 and 14.7 ps, both resets' maximum by 70.4 and 99.9 ps, and
`bist_err`'s minimum by 17.2 ps). Both stand in `signoff/pending`. Since the top is
not signed off, `signoff run --release` was not run. `make handoff` packed both
levels from the same databases.

Release 1.1 (commit 044b517) and release 1.0 (commit 032d70b) are described in the
run records "Release run of 044b517" and "Release run of 032d70b".

## State of main

Main lays the top out differently from release 1.2, and `make` no longer rebuilds
t35's top from it; the partition's database is unchanged and its GDS gains the grown
M3 pads below. The first changes answer the causes that the run record "Top against
the port budgets: budget views, the loop's synthesis, runs t36 to t41" traces, the
rest faults that sign-off's DRC did not show:

- The top's stages from placement to the ECO time the partition pins against the
  partition's port budgets through budget views (Port budgets, section Budget
  views); the final report and sign-off read the partition's own views.
- The shift constraints, the stages' and sign-off's, put no hold check on the
  partitions' reset pins, which the partitions hold at 1 in shift.
- Synthesis maps the fan-in of the loop's registers after two rounds of SOP
  balancing against 500 ps (the phase detector's sum +173.1 ps at SS with ideal
  clocks, against +84.4 ps), and the placement's repair aims 40 ps above zero.
- The threshold stage gives a register that still misses one clock delay cell for
  each 15.5 ps of the miss, up to three.
- The top's `clk_core` pin is 24 nm wide. At 48 nm it broke M5.W.3 (an even
  multiple of M5's width), in a place that sign-off's DRC windows did not cover.
- The layout stream grows each M3 supply pad to 37 nm tall, in the GDS alone, so that
  the wires beside it meet the kit's spacing (M3.S.2).
- A last hold stage after the ECO pads the pins that its own extraction still reads
  under 2 ps of hold at FF.
- Sign-off runs a line-end deck of the project's own (`signoff/decks/short_edges.drc`)
  over the whole layout, since the platform's deck skips most spacing rules at short
  edges, and `make signoff` runs `make drc-full`, the platform's metal and via rules in
  windows over the whole layout (the run record "Whole-layout DRC: the clock pin, M3
  supply pads and the line-end rules").

Run t42 is main's top and p23 its partition, both built by `make` at eight threads in
one build folder that started empty on this machine. p23 is p22's database built
again (the same setup and hold figures) with its GDS streamed with the grown pads.
Their sign-offs:

- **Partition p23**: `SIGNOFF OPEN cdr_channel (not signed off): 27 passed; open: drc;
  not applicable: frozen, antenna, rebuilt, levels, faults, record`, with the figures
  of p22 (setup +11.2 ps at SS, hold +6.5 ps at FF, IR 0.461% and 0.433%, 70.93 mW). The open items are the three M1 line-end rules of the project's
  deck.
- **Top t42**: `SIGNOFF OPEN groyne_cdr (not signed off): 26 passed; open: ir, drc, levels; not applicable: frozen, antenna, rebuilt, faults, record`. Setup +5.2 ps at SS,
  +151.4 ps at TT and +231.4 ps at FF in func and bist (+822.8 ps at SS in shift), hold
  +13.0 ps at SS, +10.1 ps at TT and +1.7 ps at FF in every mode (`smp_data[162]` into
  `u_chan1`), clock slew 51.5 ps at TT, port skew 26.1 ps, LVS clean. Open are the IR
  share's `tool:` row (4.103% on VDD and 4.219% on VSS as the tool reads it), the
  three M1 line-end rules, and the levels check, which finds the partition open.
  16,737 cells synthesized, 30,052 placed (SLVT 12.3%), 579.7 mW on the workload at
  TT.

On t42 with p23, flat timing passes (setup +5.2 ps at SS on the phase detector's sum,
hold +3.0 ps at FF on `bist_cmd[9]_reg`, shift +822.8 ps), and the budget check
passes on all 32 groups in all eight copies, the samples' maximum with the least
margin (506.8 ps on `u_chan1` against 520). The targets and the chain check pass, and
the IR spread check reads 1.37% on VDD and 2.38% on VSS against 2.5%. The scan shift
simulation (also through the final top netlist with the final partition netlists
inside), the four-state reset check and the BIST status check pass.

Over the whole layout, the line-end deck finds only the three M1 rules at either level
(the partition's 6,418, 3,822 and 1,634 markers, smallest gaps 18, 19 and 18 nm), and
M3.S.2 no more. `make drc-full` finds, beyond the classes that the stock gcd block
breaks, M1.S.4-5, M1.S.6, M4.S.3, M4.S.4, M4.S.5 and M5.S.5 in the partition and M1.S.6,
M4.S.3, M4.S.4, M4.S.5, M5.S.5, M9.S.8 and V7.M8.AUX.2 in the top, which sign-off's own
windows also hold and pass as classes that stock blocks break. M5.W.3 appears at
neither level. `make handoff` and `signoff run --release` were not run on t42, nor a
clean `make signoff`.

Weaknesses of main's top:

- The budget views' credits on input groups were measured on t35's clock tree
  (least over the eight copies, 3 ps less), and the tree of a new run can differ.
- The partition's GDS rule in `make` follows dates: a new checkout streams the GDS
  again from the same database, and the new file's time stamps make the levels
  check find no sign-off of it. t41's sign-off read the copy that p22's sign-off
  had judged, put back by hand.
- The ECO buffers a clock pin only above 70 ps of slew at SS, which let one pin
  of t40 reach 60.3 ps at TT against sign-off's 60 (67.1 ps at SS).
- Runs t39 and t40 were judged in build folders of their own, where the levels check
  found no sign-off of the partition, so their power and IR figures hold no partition
  current.
- The M1 line-end markers stay at both levels (`signoff/pending`): gaps down to 18 nm
  between the router's VIA12 pads at pin access and the cells' own M1, against the
  kit's 25 nm from a tip to a side and 31 nm between tips. The platform's technology
  LEF gives the router 18 nm at a line end. The stock gcd block, built with the
  installed flow, breaks the same three rules.
- `make drc-full` finds classes of the platform's rules that the stock gcd block does
  not break at both levels (M1.S.6, M4.S.3, M4.S.4, M4.S.5 and M5.S.5, with M1.S.4-5 in
  the partition), and in the top M9.S.8, where the VDD and VSS straps stand 0.9 um
  apart against 1 um, and V7.M8.AUX.2 on the grid's vias. Sign-off's windows show the
  same rules and pass them as classes that stock blocks break. gcd is the one stock
  block installed, and it has no macros.
- `flow/top/last_hold.tcl` repeats the mode and slack procedures of
  `flow/top/swap.tcl`.
- Hold at FF is +1.7 ps at the top's sign-off, on the samples into `u_chan1`, whose
  window is narrow between the budget view's setup and hold.
- The grown M3 supply pads are in the GDS alone. The DEF and the database keep the
  pads as routed, so a GDS written from them elsewhere needs `flow/stream.py`'s step.
- The last hold stage's costs for BUFx2 RVT were measured on t42 and its SLVT twin's
  scaled from Liberty; it left 12 sample pins of `u_chan1` without a buffer, for
  want of setup room through the budget view.

## Since release 1.1

- After a core reset, a partition whose configuration transfer the reset had cut
  landed that transfer about two cycles after leaving reset and validated its
  records on it, ten cycles before the top's first transfer loaded the NCO. The top
  now broadcasts its own first landing with D (`bc_restart`, a new partition
  input), every delay line restarts on it in the same cycle, and no word is fresh
  after a core reset until it has come. The line also restarts on the partition's
  own first landing, so a partition's records stay invalid until its own and the
  top's first transfers have landed, in either order (Design review, cases C1 and
  C3).
- `bist_done` and `bist_fail` crossed into `clk_ring` through separate
  synchronizers, so a failing run could read done with fail still low for a ring
  cycle. The pins now show done after three synchronized cycles of it, take fail
  from the middle one and hold it until done falls (case C2). `bist_done` comes two
  `clk_ring` cycles later than in release 1.1.
- The bench has a twelfth run, `reset_cut` (core resets cut into a partition's and
  into the top's configuration transfer), its BIST runs bound the `tie_valid` window
  from the start write and check every `tie_data` slot zero during a run, and
  `scripts/bist_status.py` simulates the BIST status crossing alone with one path
  delayed against the other (`make bist-status`, also in CI and `make signoff`).
- The partition's stages take the budget's own 20 ps minimum on `rst_core_sync_n`,
  since the former 40 ps is the looser figure for hold, and the partition's final
  stage gives the cells of paths short of 5 ps of setup their faster Vt twin.
- The top synthesizes with Yosys's default ABC script in its delay mode against
  650 ps, because the stock speed script left the loop paths 95 ps apart between
  two netlists that differ only elsewhere (the run record "Layouts after the RTL
  repair: the reset's minimum, a late landing, the top's netlist").
- The specification and the interface say what the design does where they were
  wrong or silent: refused command writes, index-0 crossings after a threshold
  change, the lane gate, fields of one bundle, histogram pipeline, BIST and the
  buffers, status fetches, fetch completion, the DELAY restart, the capture status,
  both buffers released at once, the bound on every node's first transfer after a
  reset, and BIST around each reset.

## Targets and results

Partition figures are from run p22 and the top's from run t35, on the databases of
release commit b57d168.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, clk_core 888.89 ps at SS, 5% OCV, 27 ps | no negative slack | partition +11.2 ps (func and bist), +524.1 ps (shift); top -25.1 ps (func and bist, open), +811.5 ps (shift) | signoff, p22; signoff, t35 |
| Hold at FF, 8 ps | no negative slack | partition +6.5 ps (every mode); top +9.1 ps (every mode) | signoff, p22; signoff, t35 |
| Flat timing across both levels | no negative slack | setup -25.1 ps at SS (the top's own sum paths), hold +6.5 ps at FF (func and bist); shift setup +811.5 ps, hold +6.5 ps | scripts/flat_timing.py on p22 and t35 |
| Throughput | 1 block and 4 edges a channel a cycle | 1.0 and 4.0 | bench run workload |
| Phase broadcast | at most 12 cycles, equal in all channels | 11 register stages from every partition to every partition | scripts/targets.py on t35; bench run lanes |
| BIST run | under 40,000 cycles | 10,273 cycles; a fault in each macro type is reported with its partition and macro, also on the final netlists | bench runs bist, bist_stuck, bist_addr; signoff gatesim |
| Partition cells | about 26,000 (TAPS 4 to 12) | 36,054 synthesized, 40,656 placed with TAPS 4 | p22 |
| Top cells | about 14,500 | 17,059 synthesized, 29,858 placed | t35 |
| Partition outline | rectangle, at most 2:1, 53% | 103.68 x 198.72 um die (1.92:1), 52.7% | p22; scripts/targets.py |
| Channels between partitions | at most 12 um | 8.64 um | scripts/targets.py |
| Keep-out | 55 x 55 um at the northeast corner, every layer | free of cells, rows, pins, supply and wires | scripts/targets.py |
| Routing and power layers | partition M1 to M6; top signals M1 to M7, power on M8 and M9 | partition M1 to M6; top signals M1 to M7, straps on M8 and M9, rails on M1 and M2 | scripts/targets.py |
| Vt mix | SLVT at most 25% of cells | partition 11.4% (4,392 of 38,367); top 15.3% (4,577 of 29,858) | scripts/targets.py on p22 and t35 |
| Clock slew and port skew | 60 ps at TT; 5% of the period or 30 ps | partition 17.8 ps, port skew met; top 40.0 ps, port skew met | signoff, p22; signoff, t35 |
| Slew and capacitance | Liberty's limits | partition met, worst 0.281 ns at SS; top met, worst 69.3 ps against the views' 80 ps at a partition's broadcast pin at SS | signoff, p22; signoff, t35 |
| Scan chains | 4 a partition, 2 at the top, within 10% | 34 chains of 1,301 to 1,355 flops, each shifted in simulation, also through the final top netlist with the partitions' final netlists inside | scripts/chains.py, scripts/scan_shift.py |
| Static IR drop | 0.5% in the partition, 2.5% at the top, 3% together | partition 0.461% on VDD, 0.433% on VSS; top 4.10% and 4.22% as the tool reads it (open, `tool:`), 1.45% and 2.50% with the partitions' current spread along their pins | signoff, p22; signoff, t35; scripts/ir_spread.py on t35 |
| Coverage | 90% of lines and branches | partition 100% lines, 99.5% branches; top 99.9% lines, 99.2% branches | signoff coverage, p22 and t35 |
| Mutants | 26 of 30, and 14 of 20 in control | partition 30 of 30, 20 of 20 in control; top 29 of 30, 20 of 20 in control | signoff mutants |
| DRC and LVS | the kit's rules, no class of error beyond a stock block's | sign-off's windows pass at both levels and LVS is clean; over the whole layout the line-end deck finds M1.S.2, M1.S.4 and M1.S.5 at both levels (partition 6,418, 3,822 and 1,634 markers, gaps down to 18 nm, open), and `make drc-full` finds classes that the stock gcd block does not break (`signoff/pending`, row drc-full). Release 1.2's layouts were judged in windows alone | signoff, p23 and t42; scripts/drc_full.py on p23 and t42 |
| Power | | partition 70.93 mW on the workload at TT; top 579.7 mW | signoff, p22; signoff, t35 |

The partition holds more cells than planned: the FIR correction alone is about
2,000 cells a tap, and four taps are the fewest the specification allows.

## Known weaknesses of release 1.2

- The top misses setup by 25.1 ps at SS on the phase detector's sum
  (`u_phase_detect.error_sum_q` to `sum_q[25]`, `sum_q[23]` and `sum_q[24]`), and
  its sign-off reads 8.4 ps short on the samples into `u_chan1` and `u_chan6`
  through the views. The threshold stage delays a register's clock only where it
  misses by under 20 ps with room after its output, which these do not have. The
  top's netlist now comes from a delay-targeted ABC script, and the flow's later
  stages were tuned on netlists of the stock speed script. This is one attempt.
- What t35 delivers at the partition pins lies outside five budgets that were
  derived from release 1.0's top (`signoff/pending`, row budgets). Flat timing
  passes every path across those pins, so the budgets, not the paths, are what
  fail.
- The records' own-landing restart (case C3) is covered by the bench's
  `reset_cut` rounds with the top's transfer cut, where every channel shows
  exactly the nine blocks that the specification allows. A partition landing later
  than the top by more than a few cycles does not occur in the bench, since all
  nodes leave reset together there.
- A BIST start that lands within 3 `clk_ring` cycles of the end of a run can keep
  that run's result from the pins (Specification, Built-in self-test).
- The bench's twelve runs take about 33 to 36 s of the tool's 40 s on a loaded
  machine.
- The partition's final stage swaps Vt on paths short of setup only within its own
  session's timing; its hold margin at FF is +6.5 ps, which flat timing reads the
  same.
- The top's clock tree is balanced on placement estimates, and the ECO then edits
  it on the extraction. Its estimate of the long cut wire ahead of the broadcast
  clone is optimistic (t35: 914.5 ps once routed against 743.0 ps before the cut),
  and the threshold stage only takes stages out.
- The flow's stages read tighter constraints than sign-off does on three partition
  outputs and the ring reset's maximum (`flow/sdc/cdr_channel.impl.sdc`), and the
  top's stages still repair hold in shift from `clk_ring` into the D pins of
  `clk_core` registers (`flow/sdc/groyne_cdr.shift.impl.sdc`), which sign-off no
  longer times.
- The route repeats at a pinned eight threads on this machine, which is all that
  was tried. Both levels' placement stages still call `optimize_mirroring`.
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
- The partition's DRC takes the SRAMs as their LEF pins, while the top's DRC reads
  the partition's GDS, where the SRAM cells are empty. A via that needs the pin to
  pass shows only at the top (the run record "Partition: closer M6 straps for the
  IR share, and why the partition's DRC missed M4.W.3").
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

Release 1.2 changes the RTL for two faults (Design review, cases C1 to C3):
commit 3d54ea7 (the restart broadcast), commit 443b058 (the BIST status pair) and
commit eb459dc (the restart on the partition's own first landing).

Changes to the phase detector's stages were tried and rejected
(the run records "Top: the phase detector's pair add moved into its first stage (rejected)" and "Top: the phase detector's error sum handed on in carry-save form (rejected)").

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the four SRAM macros, with fault injection for BIST tests |
| `tb/` | self-checking top-level testbench |
| `model/` | bit- and cycle-accurate Python reference model and the vector case generator |
| `tests/` | model tests, vector cases (`tests/cases/`, generated by `model/make_cases.py`), the four-state reset check, the BIST status crossing bench (`tests/bist_status/`) and the line-end deck's drawn case (`tests/line_end_case.py`, shapes in `tests/cases/line_end/`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the SDC files by level and mode |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the project's line-end deck (`signoff/decks/`) and locked limits |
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
| `bash .ci/run` | the test command (about 25 minutes): model tests, sign-off of lock, design, bench, mutants and coverage at both levels, the four-state check, the line-end deck's drawn case, the budget check's cases, partition synthesis, global placement and scan, top synthesis, early sign-off of both levels, the BIST status check, and the floorplan and chain checks |
| `make place-cdr_channel` | the partition through detailed placement |
| `make place-groyne_cdr` | the top through detailed placement |
| `make final-cdr_channel`, `make final-groyne_cdr` | each level to GDS, with the partition's LEF and Liberty views for the top |
| `make signoff` | both levels to GDS, `signoff run` at both levels (the partition's beside the top's flow), then the project's own checks side by side; each step's exit status goes to build/signoff/status/, and the target fails if any step failed or did not run |
| `make handoff` | the hand-off views of both levels from their final databases into build/handoff/LEVEL/ (set HANDOFF_DIR to move it): GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF (ASAP7 has one extraction model), the SDC of each mode and the pin order; reruns no stage of the flow and is not part of CI |
| `make chains scan-shift flat-timing targets ir-spread budgets` | the project's own checks: chain balance and structure over both levels, a scan shift simulation through every chain of each level and of the top with the partitions' netlists inside, flat timing across both levels, the targets that `signoff` does not measure, the top's IR drop with the partitions' current spread along their supply pins, and what the top delivers at each partition's pins against that partition's budgets (after `make signoff`, which runs them all) |
| `make drc-full` | the platform's metal and via rules in 20 um windows over the whole layout of each level, and the line-end deck over it; rules that the stock gcd block breaks are reported as stock, and any other marker fails (about 20 minutes for the partition on six threads and 45 for the top on 13, part of `make signoff`) |
| `make line-end-case` | the line-end deck on its drawn case, which must give each expected marker and no other |
| `make budgets-case` | the budget check on its four committed cases, two with a bit's own budget, of which the two late ones must fail |
| `python3 -m pytest tests` | the reference model's tests |
| `python3 scripts/xcheck.py` | the four-state reset check in Icarus |
| `make bist-status` | the BIST status crossing of `top_regs` alone in Verilator, with one path delayed against the other over the ring phase |
| `python3 model/make_cases.py` | regenerates the vector cases |

Every stage writes its database under `build/LEVEL/STAGE/` and reruns only when
the content of its inputs changes. `signoff/groyne_cdr.power.toml` is the bump
feed model that `flow/top/pdn.tcl` writes to `build/groyne_cdr/pdn/`, committed
so that the sign-off configuration reads without a build.
