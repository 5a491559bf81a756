# Meander-BTB

Meander-BTB is the multi-level branch target buffer of one server core, built
in ASAP7 for 1.175 GHz (851 ps). Each cycle it transfers a window of two
32-byte fetch blocks to fetch from a 12-entry zero-bubble table, and four
bank partitions (`btb_bank`, placed as `u_bank0` to `u_bank3`) check every
window at a first level in flip-flops (4 cycles round trip) and a second level
in eight SRAMs (5 cycles). A training port from retire and an AHB-Lite control
port complete the top level (`meander_btb`).

![Assembled layout of the top level with its four bank copies](doc/images/meander_btb_assembled_small.png)

Both levels pass the sign-off command: `signoff run` gives **SIGNOFF PASS**
for `btb_bank` (27 checks passed) and for `meander_btb` (29 passed,
including the check that the bank's own run passed on the same GDS and
RTL). The project's own checks, which the command does not make, pass on
those runs' layouts: flat timing across both levels, the scan shift through
every chain, the four-state reset simulation and the idle-to-full power
ratio. One item stays open in `signoff/pending`: the specification's
planned size in the locked limits, which is twice the requirements'
estimate (see below).

The RTL is frozen, with the outline, as the specification states under
"RTL freeze and outline".

## Targets and results

Figures come from the whole sign-off runs of both levels on commit
f270cbd (bank: `build/signoff/btb_bank`, runs/ run 15; top:
`build/signoff/meander_btb`, run 18) and from the own checks on those runs'
layouts, unless a row says otherwise.

| Item | Target | Measured | Source |
|---|---|---|---|
| sustained first-level answers a cycle | 2.0 | 2.000 | bench run `+test=workload`, sign-off bench check |
| first-level round trip, banks 0 to 3 | 4 cycles | 4, 4, 4, 4 | same run |
| second-level round trip, banks 0 to 3 | 5 cycles | 5, 5, 5, 5 | same run |
| bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12 at both levels, from every start state | sign-off bench and gatesim checks |
| bank setup slack, SS | at least 0 | +3.8 ps | bank sign-off slack check |
| bank hold slack | at least 0 | +4.1 ps (FF) | same |
| bank port-register skew | within 42.5 ps | 21.5 ps | bank sign-off clocks check |
| top setup and hold slack | at least 0 | +34.2 ps SS, +9.7 ps FF | top sign-off slack check |
| flat setup and hold slack, both modes, SS and FF | at least 0 | +19.3 ps SS, +9.7 ps FF | own check `make flat-timing` |
| bank clock arrival spread between copies | small | 2.1 ps SS, 5.5 ps FF at the clock pins | same |
| static IR drop | 1% bank, 2% top (3% in all) | 0.75% bank, 1.87% top (VDD; VSS 1.84%) | sign-off IR checks, top fed at the bump sites |
| idle to full standard-cell power | at most 15% | 8.2% whole design (2.511 of 30.780 mW; bank 2.6%, top alone 25.5%) | own check `make checks-power` on the final netlists, SS; SRAMs left out, 3 mW each, an estimate |
| SLVT share | at most 32% | 0% at both levels | own check `checks/vt_share.tcl` |
| bank utilization | 62% | 62.8% | own check `checks/utilization.tcl` |
| die | about 1.2 to 1 | 300.996 x 251.1 um, 75,580 um2 (1.199 to 1) | top final DEF |
| channel between banks | at most 12 um | 11.976 um | same |
| scan chains | 16 a bank, 17 at the top | 16 (9,870 flip-flops), 17 (44,101) | own check `make scan-shift` |
| control outputs unknown after reset | 0 | 0 at both levels | own check `make reset-x` |
| mutants caught, all and control | 85% and 70% | bank 30 of 30 and 20 of 20, top 27 of 30 and 19 of 20 | sign-off mutants check, default draw |
| coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off coverage check |
| router violations, DRC, LVS | 0 | 0, pass, pass at both levels | sign-off routing, drc and lvs checks |
| cells | 70,000 a bank, 33,000 top (estimate) | 22,315 a bank, 15,139 top | sign-off size check |

Every bank is equal, so the round trips are the same for each bank by
construction; the bench measures them at the ports for each bank.

## Closed and open

Closed: the specification and interface, the RTL at full size (frozen),
the reference model and the self-checking bench (12 runs), both levels
synthesized, placed, with scan chains and clock trees, routed with no
router violation, taken through the ECO stage and merged to GDS, the bank's
LEF and Liberty for each corner, whole sign-off runs that pass at both
levels, flat timing, scan shift, reset and power checks that pass, the
hand-off views (`make handoff`), and CI with coverage from freeze on.

Open:

* `planned_size` in `signoff/pending`: the locked limits plan 140,000 cells
  a bank and 66,000 at the top, twice the requirements' estimates of 70,000
  and 33,000. The design has 22,315 and 15,139, within either figure, so
  the size check passes; the locked figure itself misstates the
  requirements and is left for correction.
* The margins are thin in places: hold inside the bank +4.1 ps, the bank's
  setup +3.8 ps on an input port, and the top's IR drop 1.87% of its 2%
  share.

Known weaknesses of the verification:

* Most surviving mutants change nothing the ports can show: extra clock
  pulses of an idle bank from the bank clock gates' enables and hold
  counter, a first-level write in the cycle of a flush, whose valid bit
  the flush clears anyway, the order of the sweep's set writes, registers
  loaded without a write, and the type field of a line, which no check
  reads. The inverted clock of one first-level row clock gate survives
  because its row is never replaced while the evicted line is read in the
  cycle before the write. A bit of one event counter survives because no
  run counts to 2^27, and the drop of a zero-bubble write after a region
  write in its window's look-up cycle survives because the interface
  leaves the cycle of a region write open. The sign-off command does not
  let the bench reach inside the design, so none of these is checked by
  an assertion on internal signals.
* The scan shift and reset simulations run without cell delays, so the
  lockup latches' half period is left to static timing, and the scan check
  takes each chain's expected length from the same netlist it simulates.
* Hold inside the bank is +4.1 ps at sign-off, below the 4 to 6 ps by
  which flat timing can read hold inside a block worse; the flat run read
  +9.7 ps at FF over both levels.
* DRC runs on a sample of the windows (36 of 165 in the bank, 162 of 806
  at the top), as the sign-off command draws them.

## Use

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutants checks at both levels, the flow at full size
through detailed routing and its ECO stage, a gate on the flow's reports
(slack, router DRC, overflow, placement, supplies, wiring), the early
constraint runs on the placed designs, the equivalence checks and the own
floorplan, utilization and Vt checks with their bad inputs. On commit
df7d2c2 it passed in a fresh clone with an empty HOME: 14 steps passed,
0 failed, in 17 minutes.

`make signoff` rebuilds both levels to GDS and runs the whole sign-off
command at each level, then the own checks: `make flat-timing`,
`make scan-shift`, `make reset-x` and `make checks-power`, each of which
has a `check-bad-*` target that runs it on its bad input in `tests/cases/`.
These checks and their bad inputs read the sign-off runs' layouts, so they
are not part of CI.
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
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | run table, run records and the recorded sign-off figures |
