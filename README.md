# Meander-BTB

Meander-BTB is the multi-level branch target buffer of one server core, built
in ASAP7 for 1.175 GHz (851 ps). Each cycle it transfers a window of two
32-byte fetch blocks to fetch from a 12-entry zero-bubble table, and four
bank partitions (`btb_bank`, placed as `u_bank0` to `u_bank3`) check every
window at a first level in flip-flops (4 cycles round trip) and a second level
in eight SRAMs (5 cycles). A training port from retire and an AHB-Lite control
port complete the top level (`meander_btb`).

![Routed top level with its four bank copies](doc/images/meander_btb.png)

The design is **not signed off**. One whole run of the sign-off command was
made on the bank (build/signoff/btb_bank, commit 41b0f1c), and it failed on
gate-level simulation, structure and record, with every layout, timing,
DRC, LVS, power and IR check passing. No whole run of the top has been made.
The open items are listed below and in `signoff/pending`.

## Targets and results

| Item | Target | Measured | Source |
|---|---|---|---|
| sustained first-level answers a cycle | 2.0 | 2.000 | bench run `+test=workload`, sign-off bench check, commit 2236b1b |
| first-level round trip, banks 0 to 3 | 4 cycles | 4, 4, 4, 4 | same run |
| second-level round trip, banks 0 to 3 | 5 cycles | 5, 5, 5, 5 | same run |
| bench runs passing | 12 of 12 | 12 of 12, both levels | sign-off bench check, commit 2236b1b |
| bank setup slack, SS, `func` | at least 0 | +2.0 ps | sign-off layout checks on the routed bank (`build/signoff/btb_bank.layout`), commit 41b0f1c |
| bank hold slack, FF | at least 0 | +12.3 ps | same run |
| bank port-register skew | within 30 ps of the mean | 21.0 ps | same run |
| bank utilization | 62% | 62.8% | same run |
| bank outline | fixed at freeze | 144.504 x 100.44 um | same run |
| top die | about 1.2 to 1 | 300.996 x 251.1 um (1.199 to 1) | top finish DEF, commit 41b0f1c |
| channel between banks | at most 12 um | 11.976 um | same DEF |
| top setup and hold slack | at least 0 | +25.2 ps SS, +8.5 ps FF | sign-off layout checks on the routed top (`build/signoff/meander_btb.layout`: slack, clocks, electrical, placement, macros, grid, routing, IR all pass), commit ec4d23c |
| router violations | 0 | 0 at both levels | route stage reports |
| equivalence of the last layout netlist to the RTL | proved | proved at both levels | CI equivalence steps |
| mutants caught, all and control | 85% and 70% | bank 26 of 30 and 19 of 20, top 27 of 30 and 18 of 20 | sign-off mutants check on the RTL of commit 1aab6d7, run outside CI before it joined |
| SLVT share | at most 32% | 0% at both levels | own check `checks/vt_share.tcl`, placed databases |
| static IR drop | 1% bank, 2% top | 0.48% bank (placement-stage estimate), 1.66% top | top: sign-off IR check fed over the M8 pins, same run; bank: not yet judged by sign-off |
| idle to full standard-cell power | at most 15% | 23.1% for one bank (0.682 of 2.949 mW); the whole design not yet measured | own check `checks/power_ratio.tcl` on the placed bank netlist `u_bank0` with the workload's spans, SS, commit 1aab6d7 RTL; SRAMs excluded (3 mW each, an estimate) |
| cells | 70,000 a bank, 33,000 top (plan) | 22,340 a bank, 15,497 top | first synthesis |

Every bank is equal, so the round trips are the same for each bank by
construction; the bench measures them at the ports for each bank.

## Closed and open

Closed: the specification and interface, the RTL at full size, the reference
model and the self-checking bench (12 runs), both levels synthesized, placed,
with clock trees, routed with no router violation and merged to GDS, the
bank's views from its routed database, equivalence of both layouts to the
RTL, the early constraint checks, and the own floorplan, utilization and Vt
checks with their bad inputs.

Open, each with its figure in `signoff/pending`:

* The bank's whole sign-off run (commit 41b0f1c) failed gate-level
  simulation, structure and record. Gate-level simulation now passes on both
  netlists from every start state (sign-off gatesim check,
  `build/signoff/btb_bank.gatesim`, after the reference model's readings of
  the deferred register and of a zero-bubble write during a flush). The
  bench only notes, without failing, the check cases
  `a_first_redirect_b_second_hit` and `a_second_redirect_b_first_disagrees`,
  which the random program of run `test=checks` misses from some start
  states, and it stops the window stream before a flush when the table is
  nearly full, since a replacement racing a flush moves the round-robin
  pointer where the ports cannot show it.
* A whole sign-off run of the top, flat timing across both levels with
  extracted parasitics, the scan shift simulation through every chain and
  the four-state reset simulation have not been run.
* Coverage is not yet in CI (it joins at RTL freeze). The mutants check
  passes at both levels, but its survivors still want better tests: at the
  bank the first-level read selection, replacement pointers and the SRAM
  write data, at the top the training dispatch to bank 0, a flush forcing
  agreement, and the flush term of the first-level write enable.
* The idle-to-full power ratio of one bank is 23.1%, over the 15% limit.
  In the idle span the bank's flip-flops and clock tree still draw 0.456 and
  0.134 mW of internal power, against 0.974 and 0.211 mW at full load, while
  leakage is 0.09 mW, which points to the bank clock running through the idle
  span. The cause has not been found yet. The ratio of the whole design has
  not been measured.
* The flow's own timer reads -37.5 ps after routing on two scan outputs of
  the top, where sign-off passes; its reference for port budgets differs
  from sign-off's with two corners loaded.
* The flow gate (`scripts/flow_gate.py`) cannot yet read placement,
  supply-connection and wiring results from the stage reports, so CI runs
  it only on its bad input.
* RTL freeze has not been declared.

## Use

The test command is `make ci`. It runs the sign-off command's lock, design,
bench and mutants checks at both levels, the flow at full size through detailed
routing, the early constraint runs on the placed designs, the equivalence
checks and the own checks. `make signoff` rebuilds both levels to GDS and runs
the whole sign-off command at each level. `make place`, `make route` and
`make <level>-<stage>` run parts of the flow.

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
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and ECO scripts |
| `tools/` | the tool layer: make include, synthesis script, equivalence |
| `checks/`, `scripts/` | own checks and CI steps |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | run table and run records |
