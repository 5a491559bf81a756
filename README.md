# Meander-BTB

Meander-BTB is the multi-level branch target buffer of one server core, built
in ASAP7 for 1.175 GHz (851 ps). Each cycle it transfers a window of two
32-byte fetch blocks to fetch from a 12-entry zero-bubble table, and four
bank partitions (`btb_bank`, placed as `u_bank0` to `u_bank3`) check every
window at a first level in flip-flops (4 cycles round trip) and a second level
in eight SRAMs (5 cycles). A training port from retire and an AHB-Lite control
port complete the top level (`meander_btb`).

![Assembled layout of the top level with the contents of its four bank copies](doc/images/meander_btb_assembled_small.png)

**Release 1.0** is commit 77d5052. Its whole run
from a clean checkout, `make signoff SIGNOFF_FLAGS=--release` (runs/ run
37), gives **SIGNOFF PASS** at `btb_bank` and at `meander_btb` with the
release bars and nothing pending, and the project's own checks pass on
those layouts: flat timing across both levels, the scan shift through every
chain, the four-state reset simulation and the idle-to-full power ratio.
The record check found every recorded figure within 2% of run 36, the
earlier whole run from a clean checkout that wrote `runs/signoff.csv`.
`doc/release.rst` lists what the release holds and every weakness that
stays open. Later commits change only the README, the documents' figures
and the run records.

The RTL and the outline are frozen, as the specification states under
"RTL freeze and outline", with one later change that it lists. The planned
size is the first synthesis's, 22,000 cells a bank and 15,500 at the top
(105,000 in all), against the early estimate of 313,000 cells at `L1_WAYS`
= 4. No function was added or removed to approach the estimate, and the
size limit is twice the planned size.

## Targets and results

Figures come from run 37, the release run on commit 77d5052
(`build/signoff/btb_bank`, `build/signoff/meander_btb` and the own checks
after them), unless a row names another run.

| Item | Target | Measured | Source |
|---|---|---|---|
| sustained first-level answers a cycle | 2.0 | 2.000 | bench run `+test=workload`, sign-off bench check |
| first-level round trip, banks 0 to 3 | 4 cycles | 4, 4, 4, 4 | same run, held by the goals check |
| second-level round trip, banks 0 to 3 | 5 cycles | 5, 5, 5, 5 | same run, held by the goals check |
| bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12 at both levels, from every start state | sign-off bench and gatesim checks |
| bank setup slack, SS | at least 0 | +7.9 ps (func) | bank sign-off slack check |
| bank hold slack | at least 0 | +7.1 ps (shift, SS), +9.5 ps (func, FF) | same |
| bank port-register skew | within 42.5 ps | 22.4 ps | bank sign-off clocks check |
| top setup and hold slack | at least 0 | +28.9 ps SS, +8.9 ps FF | top sign-off slack check |
| flat setup and hold slack, both modes, SS and FF | at least 0 | +11.2 ps SS, +8.5 ps FF; inside each bank copy hold +12.8 ps FF | own check `make flat-timing` |
| bank clock arrival spread between copies | small | 2.8 ps SS, 5.4 ps FF at the clock pins | same |
| static IR drop | 1% bank, 2% top (3% in all) | 0.75% bank, 1.87% top | sign-off IR checks, top fed at the bump sites |
| idle to full standard-cell power | at most 15% | 8.65% whole design (2.648 of 30.610 mW; bank 2.56%, top alone 27.7%) | own check `make checks-power` on the final netlists, SS |
| SLVT share | at most 32% | 0% at both levels | own check `checks/vt_share.tcl` (CI) |
| bank utilization | 62% | 62.7% | sign-off placement check |
| die | about 1.2 to 1, frozen | 300.996 x 251.1 um, 75,580 um2 (1.199 to 1); bank 14,514 um2 | sign-off goals check |
| channel between banks | at most 12 um | 11.976 um | top final DEF |
| scan chains | 16 a bank, 17 at the top | 16 (9,870 flip-flops), 17 (44,101), as the scan plan gives | own check `make scan-shift` |
| control outputs unknown after reset | 0 | 0 at both levels | own check `make reset-x` |
| mutants caught, all and control | 85% and 70% | bank 30 of 30 and 20 of 20, top 27 of 30 and 19 of 20 (default draw); other draws in runs/ run 35 | sign-off mutants check |
| coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off coverage check |
| router violations, DRC, LVS | 0 | 0, pass, pass at both levels | sign-off routing, drc and lvs checks |
| cells | at most 44,000 a bank, 31,000 top (twice the planned size) | 22,332 a bank, 15,262 top (synthesized) | sign-off size check |
| hand-off views | every view, committed views equal to built | pass at both levels | `make handoff`, sign-off rebuilt check |

Every bank is equal, so the round trips are the same for each bank by
construction; the bench measures them at the ports for each bank.

## Closed and open

Closed: the specification, interface and floorplan note, the frozen RTL,
the reference model and the self-checking bench (12 runs), both levels
synthesized, placed, with scan chains and clock trees, routed with no
router violation, taken through the ECO stage and merged to GDS, the
partition budgets with the bank's minimum delays, whole sign-off runs that
pass at both levels with the release bars, the own checks, the hand-off
views of both levels with the committed LEF and Liberty views and pin
tables, and CI. The pending list is empty.

Open, each written down in `doc/release.rst`:

* The sign-off command does not let the bench refer to signals inside the
  design, so extra clock pulses of an idle bank, a first-level write in the
  cycle of a flush and the cycle of the flush edge inside the design have
  no assertion. F is checked at the ports against the interface's bound.
* Mutants that a test could catch but does not: the inverted clock of one
  first-level row gate and one region bit of one read port; bit 27 of an
  event counter survives because the counters cannot be written.
* The top gives `sts_sweep` 18.0 ps of delay at FF against the bank
  budget's minimum of 25 ps. Flat timing is the check of that path, where
  hold is +45.7 ps.
* The drop check takes the sign-off command's own power, which averages the
  cells over the whole workload (62% of full load in a bank) and counts
  each SRAM twice. In total it bounds full load from above; the drop under
  the cell rows alone at full load was not computed.
* The scan shift and reset simulations run without cell delays. DRC runs
  on the command's sample of windows (36 of 165 in the bank, 162 of 806 at
  the top). SRAM timing and power rest on typical-only abstract views and
  are estimates.

## Use

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutants checks at both levels, the flow at full size
through detailed routing and its ECO stage, a gate on the flow's reports
(slack, router DRC, overflow, placement, supplies, wiring), the early
constraint runs on the placed designs, the equivalence checks and the own
floorplan, utilization and Vt checks with their bad inputs. On commit
6ab9d76 it passed in a fresh clone with an empty HOME: 14 steps passed,
0 failed, in 19 minutes.

`make signoff` rebuilds both levels to GDS and their hand-off views and
runs the whole sign-off command at each level, then the own checks:
`make flat-timing`, `make scan-shift`, `make reset-x` and
`make checks-power`, each of which has a `check-bad-*` target that runs it
on its bad input in `tests/cases/`, and writes again the timing classes
(`runs/timing_classes.rst`) and the partition budgets
(`doc/partition_budgets.rst`). `SIGNOFF_FLAGS` passes `--record` or
`--release` to the command, which takes only one of them in a run. These
checks read the sign-off runs' layouts, so they are not part of CI.
`make handoff` writes the hand-off views of both levels from their final
layouts under `build/handoff/<level>/`, with a manifest of each, and reads
the assembled GDS back with `checks/gds_readback.py` (bad inputs:
`make check-bad-gds`). `make views` refreshes the committed LEF and Liberty
views and pin tables under `views/` and the pictures of the assembled
layout from those built files; `signoff run` compares the committed views
with the built ones. `make <level>-<stage>` runs part of the flow.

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
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO and hand-off scripts |
| `tools/` | the tool layer: make include, synthesis script, equivalence |
| `checks/`, `scripts/` | own checks and CI steps |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `views/` | LEF and Liberty views and pin tables of both levels, generated, for chip integration |
| `doc/` | specification, interface, floorplan note, review table, integration notes, partition budgets and release note |
| `runs/` | run table, run records and the recorded sign-off figures |
