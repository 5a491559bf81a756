# Meander-BTB

Meander-BTB is the multi-level branch target buffer of one server core, built
in ASAP7 for 1.175 GHz (851 ps), with a 1.25 GHz (800 ps) grade on the same
layouts. Each cycle it transfers a window of two
32-byte fetch blocks to fetch from a 12-entry zero-bubble table, and four
bank partitions (`btb_bank`, placed as `u_bank0` to `u_bank3`) check every
window at a first level in flip-flops (4 cycles round trip) and a second level
in eight SRAMs (5 cycles). A training port from retire and an AHB-Lite control
port complete the top level (`meander_btb`).

![Assembled layout of the top level with the contents of its four bank copies](doc/images/meander_btb_assembled_small.png)

**Release 1.3.2** is commit 79f5c43. It mends one fault of the top's
bank clock gates on release 1.3.1's base: setting the second-level bit
of `CTRL` opens every bank's gate for its hold count, so that a deferred
read that waited while the second level was disabled is made at once,
also when the window stream has stopped. The bank's RTL and layout are
release 1.3's. The top was laid out again from synthesis against 800 ps,
and one layout of each level is judged by `btb_bank` and `meander_btb`
with the specification's limits at 851 ps and by `btb_bank_1250` and
`meander_btb_1250` with the 1.25 GHz grade's limits at 800 ps. Run 106
(`make signoff SIGNOFF_FLAGS=--record` on commit 1a60c47) gave **SIGNOFF
PASS** at all four configurations, and every own check passed in that
run. Run 107, `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of the release commit with an empty build folder, gave
**SIGNOFF PASS** at all four configurations with the release bars and
nothing pending, each figure equal to run 106's, and every own check
passed in that run, the contract check with release 1.1 among them.
`runs/release_132.rst` gives the runs and the
directed test that shows the fault, `doc/release.rst` what changed and
what stays open, `runs/grade_1250.rst` the work at 800 ps.

Release 1.3.1 (commit 53c0a5d, the top's training fixes) and release 1.3
(commit f35f547, the 1.25 GHz grade's base layers) are rebuilt from their
commits with `make signoff` in a clone of the commit, and their sign-off
stands in their release runs, 103 and 100.

Releases 1.2 (commit aafc586, the base layers with spare cells) and 1.2.1
(commit 1d1d09d, release 1.2's top fixed in metal on its spares) are
rebuilt from their commits with `make signoff` in a clone of the commit,
as are releases 1.0.1 (commit 1c8fc84) and 1.1 (commit ec4ca04). Their
sign-off stands in their release runs, 84, 87, 49 and 81. Releases 1.0.1
and 1.1 compare their bench with the bench locked from release 1.2 on,
which their RTL does not pass, and a sign-off run of any of the four
today fails its lock check, since the locked limits now hold the 1.25 GHz
grade's files, which those commits lack.

The RTL and the outline are frozen, as the specification states under
"RTL freeze and outline", with the later changes that it lists: the
round-robin pointer at a flush, the assertions, the loadable counters,
the qualified early term of the bank gates, in release 1.3 that term
as a register beside each gate, in release 1.3.1 the count of a
training request accepted at the flush edge and the compare of both
region copies, and in release 1.3.2 the gate term of the second-level
bit.

The planned size is the first synthesis's, 22,000 cells a bank and 15,500
at the top (105,000 in all), against the early estimate of 313,000 cells at
`L1_WAYS` = 4. No function was added or removed to approach the estimate,
and the size limit is twice the planned size.

## Targets and results

Figures come from run 106, the record run of release 1.3.2 on commit
1a60c47 (`build/signoff/<configuration>` and the own checks after them);
run 107, the release run of commit 79f5c43, repeats them.
Where a figure differs between the grades, the 851 ps figure comes first
and the 800 ps figure second; release 1.3.1's figures (run 102) follow in
parentheses where the top's new layout moved them.

| Item | Target | Measured, 851 ps / 800 ps | Source |
|---|---|---|---|
| sustained first-level answers a cycle | 2.0 | 2.000 | bench run `+test=workload`, sign-off bench check |
| first-level round trip, banks 0 to 3 | 4 cycles | 4, 4, 4, 4 at both grades | same run, held by the goals check |
| second-level round trip, banks 0 to 3 | 5 cycles | 5, 5, 5, 5 at both grades | same run, held by the goals check |
| bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12 at both levels and grades | sign-off bench and gatesim checks |
| directed cases: a training request at the flush edge, region copies that differ, a deferred read over a stall with the second level enabled again | pass | 9 of 9 on the RTL; the faults put back fail their 4 cases | `make directed`, `make check-bad-directed` (CI) |
| bank setup slack, SS | at least 0 | +8.9 ps / +8.9 ps | bank sign-off slack check |
| bank hold slack | at least 0 | +12.1 ps FF, +20.9 ps SS | same |
| top setup slack, SS | at least 0 | +79.4 ps / +28.4 ps (1.3.1: +59.9 ps / +8.9 ps) | top sign-off slack check, banks timed with their hand-off views |
| top hold slack, FF | at least 0 | +3.6 ps (1.3.1: +4.6 ps) | same |
| flat setup and hold slack, both modes, SS and FF | at least 0 | +65.8 ps / +18.2 ps SS, +5.0 ps FF at both (1.3.1: +64.7 ps / +13.7 ps, +4.8 ps) | own check `make flat-timing` at both periods |
| bank port-register skew | within 42.5 ps | 18.7 ps | bank sign-off clocks check |
| bank port minimum delays kept by the top | every group at or below its derived figure, at both periods | 7 of 7 groups at 851 and 800 ps; the top gives at least 49.2 ps behind the responses (derived 35), 52.7 ps behind `trn_done` and 54.3 ps behind `sts_sweep` (derived 40) | own check `make partition-budgets` |
| worst slack of each path class, both grades | at least 0 | every class positive at both periods; at 800 ps flat, first-level selection +18.2 ps, top ports to registers +36.8 ps, loop +39.6 ps, gate enables +157.2 ps (`doc/release.rst`) | own check `make timing-classes` (`runs/timing_classes.rst`) |
| insertion delay and skew of `clk` | as built | bank 229.0 ps mean, 45.6 ps skew (23.4 ps at port registers); top registers 391.9 ps, 20.4 ps (18.1 ps); SS (1.3.1: top 454.2 ps) | own check `make clock-tree` (`runs/clock_tree.rst`) |
| static IR drop | 1% bank, 2% top (3% in all) | bank 0.78% / 0.83%, top 1.56% / 1.65% | sign-off IR checks, top fed at the bump sites |
| idle to full standard-cell power | at most 15% at both clocks | 9.42% (2.776 of 29.460 mW) / 9.25% (2.893 of 31.290 mW) (1.3.1: 9.25% / 9.05%) | own check `make checks-power` at both clocks, each bank copy from its own activity, SS |
| SLVT share | at most 32% | 0% at both levels; LVT 12.1% of the bank's cells, 27.3% of the top's (1.3.1: 28.3%) | own check `make checks-vt` |
| leakage at SS | counted against the idle ratio | bank 1.204 mW, top 0.366 mW (1.3.1: 0.370) | sign-off power check |
| bank utilization | 62% | 62.8% with spares | sign-off placement check |
| spare cells | about 2% of placed cells, every group within its pitch | 608 in a bank, 475 at the top | own checks `make <level>-check-spares` |
| bank clocks while fetch is ready with no lookup | stopped | 0 edges a bank after reset, with the predictor disabled, in idle and after a front-end redirect in the ready cycle of a stall; every cycle with the table disabled and at full load | own checks `make assertions`, `make gate-states` |
| deferred read waiting for the second level over a stall | made once the second level is enabled | bank clocked at edges L+3 to L+15 after the `CTRL` write's edge L, read at L+4, fill at L+9 (RTL) | `make directed` (CI) |
| scan chains | 16 a bank, 17 at the top | 16 (9,870 flip-flops), 17 (44,136), spare flip-flops apart | own check `make scan-shift` |
| control outputs unknown after reset | 0 | 0 at both levels | own check `make reset-x` |
| die | about 1.2 to 1, frozen | 300.996 x 251.1 um, 75,580 um2 (1.199 to 1); bank 14,514 um2 | sign-off goals check |
| pins, pin order and outline | those of release 1.1 | equal at both levels: the bank's view, the top's 448 signal pins, their order, its VDD and VSS pin shapes and the outline | own check `make check-contract` |
| channel between banks | at most 12 um | 11.976 um | top final DEF |
| mutants caught, all and control | 85% and 70% | bank 30 of 30 and 20 of 20, top 28 of 30 and 19 of 20 | sign-off mutants check |
| coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off coverage check |
| router violations, DRC, LVS | 0 | 0, pass, pass at both levels | sign-off routing, drc and lvs checks |
| cells | at most 44,000 a bank, 31,000 top (twice the planned size) | 22,331 a bank, 15,631 top (synthesized; 1.3.1: 15,616) | sign-off size check |
| hand-off views | every view, committed views equal to built | pass at both levels; plain SDC for each grade, mode and corner | `make handoff`, sign-off rebuilt check, own check `make check-handoff-sdc` |

Every bank is equal, so the round trips are the same for each bank by
construction; the bench measures them at the ports for each bank.

Release 1.3.2 against release 1.3.1 (run 106 and run 102; the bank is
unchanged):

| Item | 1.3.1 | 1.3.2 |
|---|---|---|
| top setup, 851 / 800 ps | +59.9 / +8.9 ps | +79.4 / +28.4 ps |
| top hold, FF | +4.6 ps | +3.6 ps |
| clock tree, top registers: insertion, skew (sign-off) | 454 ps, 25.7 ps | 392 ps, 27.1 ps |
| top cells, synthesized and placed | 15,616, 20,375 | 15,631, 20,582 |
| top standard-cell area | 3,377 um2 | 3,374 um2 |
| top hold buffers | 1,617 | 1,378 |
| top wire length | 278,213 um | 277,452 um |
| top power with the banks, 851 / 800 ps | 202.06 / 213.89 mW | 202.03 / 213.90 mW |
| deferred read waiting for the second level over a stall | made at the next lookup to its bank, in that lookup's SRAM cycle | made at the fourth edge after the core domain takes the `CTRL` write |

## Closed and open

Closed: the specification, interface and floorplan note, the frozen RTL
with assertions of its internal properties, the reference model and the
locked self-checking bench (12 runs), both levels synthesized, placed with
spare cells, with scan chains and LVT clock trees, routed with no router
violation and merged to GDS, made against 800 ps; sign-off of the four
configurations on that one build; the bank gates' early term as a
register, with the redirect case as a passing test; the partition budgets
at both periods; the hand-off views of both levels with plain SDC for each
grade; the contract with release 1.1 at both levels: pins, pin order,
supply pin shapes and outline; the count of a training request accepted
at the flush edge, the compare of both region copies and the gate term
of the second-level bit, each with a directed test that fails on the
fault. The pending list is empty.

Open, each written down in `doc/release.rst`:

* The top's hold slack at FF is +3.6 ps; the top's hold repair works at
  its need and keeps nothing in hand beyond its margin.
* Why release 1.3.1's top clock tree started about 80 ps later than
  release 1.3's was not found. This release's top, placed again from
  synthesis, reaches its registers at 392 ps like release 1.3's, with
  the tree builder's settings the same in all three.
* The locked bench passes with the gate term of the second-level bit and
  without it, so the sign-off bench and the mutants check cannot see the
  term; the directed testbench sees it missing.
* The directed testbench runs on the RTL only.
* An AHB reset leaves a request raised at its first edge high for one
  `ahb_clk` cycle, which a core clock slower than `ahb_clk` can miss; the
  access is then dropped, not completed.
* Both modes hold `scan_en` at a constant, so the flow's timing gives its
  tree no slew until the ECO stage, which releases the constant on the
  routed top and repairs that tree's slew with 5% in hand. A tree that
  needs more than the ECO stage can place would show only there.
* The top catches 28 of 30 mutants. One survivor holds the predictor
  bit's next value at 1 in reset, which changes only the bank clocks; the
  sign-off bench cannot see them and runs without assertions, while `make
  assertions` and `make check-bad-gate-assertions` catch it. The other holds
  a bit of `head_bank` at 0 in the training term of the bank gates. In
  control logic it catches 19 of 20; the survivor holds `~flush` at 1 in
  bank 1's first-level write enable, since no sign-off bench run makes a
  first-level write in the cycle of a flush.
* The bank's worst setup path at both periods is a static scan input at
  +8.9 ps, since the constraints keep the scan inputs in the top's share
  at both grades; its worst functional path is a first-level selection.
* With the predictor disabled the banks stop, but the top's crossbar copy
  still loads every window.
* No fix has used a spare flip-flop; bringing one into a tree and a chain
  in metal is specified and not tried.
* The hand-off SDC's registers are chosen and compared in OpenROAD
  sessions set up as sign-off's timing is, not by the command itself.
* The drop check takes the sign-off command's own power, which averages the
  cells over the whole workload and counts each SRAM twice. The scan shift
  and reset simulations run without cell delays, at 851 ps. The bank gate
  states testbench runs at 851 ps. DRC runs on the command's sample of
  windows. SRAM timing and power rest on typical-only abstract views and
  are estimates. Of each bank's 262 response pins the top reads 198.

## Use

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutants checks at both levels, the check of the 1.25
GHz grade's configurations against their generator with its bad inputs,
the flow at full size through detailed routing and its ECO stage, a gate
on the flow's reports (slack, router DRC, overflow, placement, supplies,
wiring), the early constraint runs on the placed designs, the equivalence
checks, the own floorplan, utilization and Vt checks with their bad
inputs, the partition budget check's bad inputs, the assertions on the RTL
(the locked bench's twelve tests and the bank gate states with the
redirect case) and the bad inputs of the assertions, the contract check on
the committed views with its bad inputs, the spare check at both levels
with its bad inputs, the bank gate states' bad inputs, and the directed
testbench with the faults that it must fail. On commit 1a60c47, in a
fresh clone with an empty HOME, its 27 steps passed in 18 minutes,
beside the record run; later commits change only the recorded figures,
the tables that the sign-off run writes again, the documents and the
run records.

`make signoff` rebuilds every level to GDS and its hand-off views and runs
the whole sign-off command on `btb_bank` and `btb_bank_1250` side by side,
then on `meander_btb` and `meander_btb_1250` side by side, each top
counting the banks with the power and verdict of its own grade's bank run,
then the own checks of both grades: `make flat-timing` (both modes, SS and
FF, at 851 and 800 ps), `make scan-shift`, `make reset-x`, `make
checks-power` (at 1.175 and 1.25 GHz), `make checks-vt`, `make
timing-classes`, `make partition-budgets` (both periods), `make
check-contract`, `make <level>-check-spares`, `make clock-tree`, `make
assertions`, `make gate-states` and `make check-handoff-sdc` for each
grade. Each check has a `check-bad-*` target that runs it on its bad input
in `tests/cases/`. It writes again the timing classes
(`runs/timing_classes.rst`), the partition budgets
(`doc/partition_budgets.rst`) and the clock tree report
(`runs/clock_tree.rst`). `SIGNOFF_FLAGS` passes `--record` or
`--release` to the command. These checks read the sign-off runs' layouts,
so they are not part of CI. `make handoff` writes the hand-off views under
`build/handoff/<level>/`, with a manifest of each: netlist, GDS, LEF, pin
table and spare table from the final layouts, the SPEF of each corner from
a run of the sign-off command's extraction alone, each corner's Liberty
view from it, and the plain SDC of each grade, mode and corner
(`<level>` at 851 ps, `<level>_1250` at 800 ps). The assembled GDS is read
back with `checks/gds_readback.py` (bad inputs: `make check-bad-gds`).
`make views` refreshes the committed views under `views/` and the
pictures; `signoff run` compares the committed views with the built ones.
Release 1.1's LEF views and pin tables, which the contract check compares
with, are kept under `views/release_1.1/`. `make <level>-<stage>` runs
part of the flow, and `make <level>-classes-<stage>` gives a stage's worst
setup slack by path class and its threshold voltage shares. The layouts
are made against the period of `flow/period.mk`; the constraints take the
period from `CLK_PERIOD_PS`, and the grade's configurations are written by
`make grade-configs`. A fix in metal alone on these layouts is configured
as `eco/eco.mk` describes.

The project needs the installed sign-off command `signoff` and the tools
named in `tools/README.rst`, which also says which tool runs each step.
Build products go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `macros/` | behavioural models of the SRAM macros |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | constraints by level and mode |
| `flow/` | floorplan, power grid, placement, spare cells, scan, clock tree, routing, ECO and hand-off scripts |
| `eco/` | the make path of a fix in metal alone on the released layouts |
| `tools/` | the tool layer: make include, synthesis script, layout hooks, equivalence |
| `checks/`, `scripts/` | own checks and CI steps |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `views/` | LEF and Liberty views, pin tables and spare tables of both levels, generated, for chip integration; release 1.1's LEF views and pin tables |
| `doc/` | specification, interface, floorplan note, review table, integration notes, partition budgets and release note |
| `runs/` | run table, run records and the recorded sign-off figures |
