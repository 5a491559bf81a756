# Meander-BTB

Meander-BTB is the multi-level branch target buffer of one server core, built
in ASAP7 for 1.175 GHz (851 ps). Each cycle it transfers a window of two
32-byte fetch blocks to fetch from a 12-entry zero-bubble table, and four
bank partitions (`btb_bank`, placed as `u_bank0` to `u_bank3`) check every
window at a first level in flip-flops (4 cycles round trip) and a second level
in eight SRAMs (5 cycles). A training port from retire and an AHB-Lite control
port complete the top level (`meander_btb`).

![Assembled layout of the top level with the contents of its four bank copies](doc/images/meander_btb_assembled_small.png)

**Release 1.2.1** is commit 1d1d09d, a fix of release 1.2 in metal alone.
Release 1.2 clocked all four banks whenever fetch was ready, even with no
lookup to send (after a core reset before the first redirect, and with the
predictor disabled); the early term of the bank clock gates now also takes
the lookup valid bit and the predictor bit. Two spare cells that release
1.2 placed take the new logic, six nets are routed again, no cell is added,
moved or resized, and only the masks V1, M2, V2 and M3 of the top change.
The bank is release 1.2's. In the two targeted states every bank clock
stops and the block's standard-cell power falls from 13.6 to 2.6 mW and
from 19.3 to 5.7 mW. Run 86 (`make signoff SIGNOFF_FLAGS=--record` from a
clean checkout) gives **SIGNOFF PASS** at `btb_bank`, at `meander_btb`
(release 1.2's top, unchanged) and at `meander_btb_eco` (release 1.2.1).
Run 87, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout
of 1d1d09d, gives **SIGNOFF PASS** at all three with the release bars and
nothing pending; its own checks passed as far as they had run at landing,
and the fixed top's remaining ones stand on run 86 (`runs/release_121.rst`). `doc/release.rst` lists what changed and what stays open,
`runs/eco_bank_gates.rst` the work on the fix.

![The fix's new wires (red) and removed wires (blue) on the band of the top, with M1 to M4 in grey](doc/images/meander_btb_eco_changes.png)

**Release 1.2** is commit aafc586, the base layers that release 1.2.1
keeps: both levels laid out with spare cells (608 in a bank, 475 at the
top), the loadable event counters in the RTL, the top's hold repair near its
need, plain hand-off constraints and the RTL's assertions on the bank clock
gates. Its runs 83 and 84 sign it off with the release bars
(`runs/release_120.rst`).

Releases 1.0.1 (commit 1c8fc84) and 1.1 (commit ec4ca04, the counters made
as a functional ECO of the routed top) are rebuilt from their commits with
`make signoff` in a clone of the commit. Their sign-off stands in their
release runs, 49 and 81. A sign-off run of either commit today compares its
bench with the bench that is locked from release 1.2 on, which their RTL
does not pass, so it fails its lock and bench checks.

The RTL and the outline are frozen, as the specification states under
"RTL freeze and outline", with the later changes that it lists: the
round-robin pointer at a flush, the assertions, the loadable counters
and, as a patch in `eco/` made in metal, the qualified early term of the
bank gates.
The planned size is the first synthesis's, 22,000 cells a bank and 15,500
at the top (105,000 in all), against the early estimate of 313,000 cells at
`L1_WAYS` = 4. No function was added or removed to approach the estimate,
and the size limit is twice the planned size.

## Targets and results

Figures come from run 86, the record run of release 1.2.1 from a clean
checkout (`build/signoff/btb_bank`, `build/signoff/meander_btb`,
`build/signoff/meander_btb_eco` and the own checks after them), for the
fixed top where the two tops differ; the bank's and the released top's
figures equal those of run 83, release 1.2's record run.

| Item | Target | Measured | Source |
|---|---|---|---|
| sustained first-level answers a cycle | 2.0 | 2.000 | bench run `+test=workload`, sign-off bench check |
| first-level round trip, banks 0 to 3 | 4 cycles | 4, 4, 4, 4 | same run, held by the goals check |
| second-level round trip, banks 0 to 3 | 5 cycles | 5, 5, 5, 5 | same run, held by the goals check |
| bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12 at both levels, from every start state | sign-off bench and gatesim checks |
| bank setup slack, SS | at least 0 | +11.5 ps (func) | bank sign-off slack check |
| bank hold slack | at least 0 | +13.3 ps (FF), +35.5 ps (shift, SS) | same |
| bank port-register skew | within 42.5 ps | 20.9 ps | bank sign-off clocks check |
| top setup and hold slack | at least 0 | +32.6 ps SS, +4.3 ps FF (release 1.2: +42.5 ps, +4.3 ps) | top sign-off slack check, banks timed with their hand-off views |
| flat setup and hold slack, both modes, SS and FF | at least 0 | +32.9 ps SS, +4.4 ps FF (release 1.2: +38.4 ps, +4.4 ps); inside each bank copy hold +13.9 ps FF | own checks `make eco-flat-timing`, `make flat-timing` |
| bank port minimum delays kept by the top | every group at or below its derived figure | 7 of 7 groups; the top gives at least 55.6 ps behind the responses (need 30), 58.5 ps behind `trn_done` and 68.2 ps behind `sts_sweep` (need 35) | own check `make partition-budgets` |
| static IR drop | 1% bank, 2% top (3% in all) | 0.75% bank, 1.87% top | sign-off IR checks, top fed at the bump sites |
| idle to full standard-cell power | at most 15% | 8.45% whole design (2.608 of 30.860 mW; release 1.2: 8.48%) | own checks `make eco-checks-power`, `make checks-power` on the final netlists, each bank copy from its own activity, SS |
| SLVT share | at most 32% | 0% at both levels | own check `checks/vt_share.tcl` (CI) |
| bank utilization | 62% | 63.3% with spares, 62.7% without | sign-off placement check |
| spare cells | about 2% of placed cells, every group within its pitch | 608 in a bank (2.12%), 475 at the top (2.29%), of which release 1.2.1 uses 2 and leaves 473 (2.28%); groups within 23.9 and 25.2 um of the next (pitch 25 and 32 um) | own checks `make <level>-check-spares`, `make meander_btb_eco-check-spares` |
| bank clocks while fetch is ready with no lookup | stopped | 0 edges a bank after reset and with the predictor disabled (release 1.2: every cycle); every cycle with the table disabled and at full load | own check `make gate-states-compare` |
| fix in metal alone | base layers and held masks unchanged | 0 cells added, removed, moved or resized; 2 spares used; 6 nets routed again; masks changed V1, M2, V2, M3 | sign-off frozen check, own check `make mask-compare` |
| die | about 1.2 to 1, frozen | 300.996 x 251.1 um, 75,580 um2 (1.199 to 1); bank 14,514 um2 | sign-off goals check |
| pins, pin order and outline | those of release 1.1 | equal at both levels | own check `make check-contract` |
| channel between banks | at most 12 um | 11.976 um | top final DEF |
| scan chains | 16 a bank, 17 at the top | 16 (9,870 flip-flops), 17 (44,129), spare flip-flops apart (64 a bank, 306 in all) | own check `make scan-shift` |
| control outputs unknown after reset | 0 | 0 at both levels | own check `make reset-x` |
| mutants caught, all and control | 85% and 70% | bank 30 of 30 and 20 of 20, top 29 of 30 and 19 of 20 | sign-off mutants check |
| coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off coverage check |
| router violations, DRC, LVS | 0 | 0, pass, pass at both levels | sign-off routing, drc and lvs checks |
| cells | at most 44,000 a bank, 31,000 top (twice the planned size) | 22,332 a bank, 15,514 top (synthesized) | sign-off size check |
| hand-off views | every view, committed views equal to built | pass at both levels, spare tables included; plain SDC per mode and corner, each port group equal to the project's constraints | `make handoff`, sign-off rebuilt check, own check `make check-handoff-sdc` |

Every bank is equal, so the round trips are the same for each bank by
construction; the bench measures them at the ports for each bank.

Release 1.2.1 against release 1.2 (run 86; the states' power from the
states testbench at gate level, standard cells at SS, SRAMs left out):

| Item | 1.2 | 1.2.1 |
|---|---|---|
| top setup SS, hold FF | +42.5 ps, +4.3 ps | +32.6 ps, +4.3 ps |
| flat setup SS, hold FF | +38.4 ps, +4.4 ps | +32.9 ps, +4.4 ps |
| bank gate enables, setup SS | +110.4 to +147.7 ps | +32.6 to +49.9 ps |
| power after reset, before the first redirect | 13.614 mW, banks clocked | 2.611 mW, banks stopped |
| power with the predictor disabled | 19.318 mW, banks clocked | 5.721 mW, banks stopped |
| power with the table disabled, full load, idle | 24.020, 24.030, 2.630 mW | 24.000, 24.010, 2.610 mW |
| idle to full, workload | 8.48% | 8.45% |
| spares used, left at the top | 0, 475 | 2, 473 |
| nets routed again, masks changed | none | 6; V1, M2, V2, M3 |

Release 1.2 against release 1.0.1 (run 81, the release run of 1.1, which
built release 1.0.1's layouts):

| Item | 1.0.1 | 1.2 |
|---|---|---|
| bank setup slack SS, hold FF | +7.9 ps, +9.5 ps | +11.5 ps, +13.3 ps |
| top setup slack SS, hold FF | +28.1 ps, +8.9 ps | +42.5 ps, +4.3 ps |
| flat setup SS, hold FF | +10.6 ps, +8.9 ps | +38.4 ps, +4.4 ps |
| cells synthesized, bank and top | 22,332, 15,262 | 22,332, 15,514 |
| cells placed, bank and top | 28,192, 21,876 | 28,699, 20,718 |
| spare cells, bank and top | 0, 0 | 608, 475 |
| bank utilization | 62.7% | 63.3% (62.7% without spares) |
| top band utilization | 28.2% | 27.9% (27.5% without spares) |
| hold buffers at the top, area | 3,980, 319.8 um2 | 2,126, 175.1 um2 |
| least delay behind responses, `trn_done`, `sts_sweep` | 93.7, 119.6, 125.8 ps | 55.6, 58.5, 68.2 ps |
| idle and full standard-cell power | 2.635 of 30.650 mW (8.60%) | 2.618 of 30.880 mW (8.48%) |
| static IR drop, bank and top | 0.75%, 1.87% | 0.75%, 1.87% |
| wire length, bank and top | 416,891, 269,246 um | 412,537, 279,664 um |

Release 1.0 carried 2,390 hold buffers at the top (194.0 um2) and gave 20.6
ps behind the responses and 18.0 ps behind `sts_sweep`, which failed the
budgets (`runs/top_hold_repair.rst`).

## Closed and open

Closed: the specification, interface and floorplan note, the frozen RTL
with assertions of its internal properties, the reference model and the
locked self-checking bench (12 runs), both levels synthesized, placed with
spare cells, with scan chains and clock trees, routed with no router
violation and merged to GDS, the fix of release 1.2.1 in metal alone on
release 1.2's spares, the partition budgets, whole sign-off runs that pass
at every level, the own checks, the hand-off views of both levels and of
the fixed top with plain SDC and spare tables, the contract with release
1.1's pins, and CI. The pending list is empty.

Open, each written down in `doc/release.rst`:

* A front-end redirect in the one cycle of a stall in which fetch is ready
  opens every bank gate for 14 edges with no lookup, since the early term
  does not take the redirect's pin register; the gate assertion reports
  it, and `make eco-redirect-stall` shows it as a listed miss. A fourth
  term on the spares left the enables 16 ps short.
* With the predictor disabled the banks stop, but the top's crossbar copy
  still loads every window (5.14 mW against 2.06 mW in idle).
* The bank gate enables keep 32.6 to 49.9 ps at SS, and bank 1's is the
  top's worst setup path.
* The sign-off command's bench runs without assertions, so the assertions
  run only in the own simulations (`make eco-assertions`, `make
  check-bad-assertions`), and the `head_bank` mutant survives the
  command's mutants check.
* No fix has used a spare flip-flop; bringing one into a tree and a chain
  in metal is specified and not tried.
* The top gives 20 to 33 ps more than the need behind the bank outputs,
  and flat hold at FF is +4.4 ps.
* The hand-off SDC's registers are chosen and compared in OpenROAD
  sessions set up as sign-off's timing is, not by the command itself.
* The drop check takes the sign-off command's own power, which averages the
  cells over the whole workload and counts each SRAM twice. The scan shift
  and reset simulations run without cell delays. DRC runs on the command's
  sample of windows. SRAM timing and power rest on typical-only abstract
  views and are estimates. Of each bank's 262 response pins the top reads
  198.

## Use

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutants checks at both levels, the flow at full size
through detailed routing and its ECO stage, a gate on the flow's reports
(slack, router DRC, overflow, placement, supplies, wiring), the early
constraint runs on the placed designs, the equivalence checks, the own
floorplan, utilization and Vt checks with their bad inputs, the partition
budget check's and the assertions' bad inputs, the contract check on the
committed views with its bad inputs, the spare check at both levels with
its bad inputs, and for release 1.2.1 the fix's stage, its bench, its
assertion runs on the patched RTL, its spare check, and the bad inputs of
its assertions, spare check, bank gate states and mask comparison. On
commit 4941e23 it passed in a fresh clone with an empty HOME: 28 steps
passed, 0 failed, in 28 minutes. Later commits change the recorded figures,
the run records, the documents and the fix's picture and its rule.

`make signoff` rebuilds every level to GDS and its hand-off views, the fix
of release 1.2.1 too, and runs the whole sign-off command on the bank, then
on the released top and the fixed top side by side, then the own checks:
`make flat-timing`, `make scan-shift`, `make reset-x`, `make
checks-power`, `make check-contract`, `make <level>-check-spares`, `make
check-handoff-sdc`, and on the fixed top `make eco-checks` (flat timing,
budgets, scan shift, reset, power ratio), `make eco-assertions`, `make
meander_btb_eco-check-spares`, `make check-contract-eco`, `make
mask-compare`, the bank gate states of both tops (`make
gate-states-compare`) and `make check-handoff-sdc-eco`. Each check has a
`check-bad-*` target that runs it on its bad input in `tests/cases/`. It
writes again the timing classes (`runs/timing_classes.rst`) and the
partition budgets (`doc/partition_budgets.rst`). `SIGNOFF_FLAGS` passes
`--record` or `--release` to the command. These checks read the sign-off
runs' layouts, so they are not part of CI. `make handoff` and `make
eco-handoff` write the hand-off views under `build/handoff/<level>/`, with
a manifest of each: netlist, GDS, LEF, pin table and spare table from the
final layouts (the fixed top also the list of used spares), the SPEF of
each corner from a run of the sign-off command's extraction alone, each
corner's Liberty view from it, and the plain SDC of each mode and corner.
The assembled GDS is read back with `checks/gds_readback.py` (bad inputs:
`make check-bad-gds`). `make views` refreshes the committed views under
`views/` (`views/meander_btb_eco/` for the fixed top) and the pictures;
`signoff run` compares the committed views with the built ones. Release
1.1's LEF views and pin tables, which the contract check compares with, are
kept under `views/release_1.1/`. `make <level>-<stage>` runs part of the
flow, and `make meander_btb_eco` the fix in metal
(`flow/stages/metal_eco.tcl`, the change in `eco/bank_gate_ready.tcl`).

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
| `eco/` | the fix of release 1.2.1: its RTL patch, its change of the layout, the list of used spares and its make rules |
| `tools/` | the tool layer: make include, synthesis script, layout hooks, equivalence |
| `checks/`, `scripts/` | own checks and CI steps |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `views/` | LEF and Liberty views, pin tables and spare tables of both levels and of the fixed top, generated, for chip integration; release 1.1's LEF views and pin tables |
| `doc/` | specification, interface, floorplan note, review table, integration notes, partition budgets and release note |
| `runs/` | run table, run records and the recorded sign-off figures |
