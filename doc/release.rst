Meander-BTB releases
====================

Release 1.3.2
-------------

Release 1.3.2 of Meander-BTB is commit 79f5c43. It mends one fault of the
top's bank clock gates on release 1.3.1's base, and changes nothing else
in the design, its limits, its pins or its outline.

* Setting the second-level bit of ``CTRL`` opens every bank's gate for
  the hold count. A deferred read waits in its bank while the second
  level is disabled, and once the window stream had stopped the gate
  closed over it. The read was then made only at the next lookup to that
  bank, and took that lookup's SRAM cycle. It is now made at edge *L*\ +4
  after the write's edge *L* (*Meander-BTB specification*, "Clock
  gating"). The gate assertion takes the setting of the bit as a reason.
* The directed testbench gains a case that stops the stream over a
  deferred read and enables the second level again. It fails on the
  fault and passes on the change, and ``make check-bad-directed`` takes
  the new term out again and must see exactly that case fail.
* The bank's RTL, layout and views are release 1.3's. The top was laid
  out again from synthesis against 800 ps with the flow unchanged. No ECO
  or change in metal was made.

Sign-off of release 1.3.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 106 judged both levels on the build of commit 1a60c47 with ``make
signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS at ``btb_bank`` and
``btb_bank_1250`` (29 checks each) and at ``meander_btb`` and
``meander_btb_1250`` (30 checks each), with the figures written to
``runs/signoff.csv`` (commit 79f5c43). Every own check passed in run 106.
Run 107 is the release run, ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of the release commit 79f5c43 with an empty build
folder (*Runs*, ``release_132.rst``): SIGNOFF PASS with the release bars
and nothing pending at ``btb_bank`` and ``btb_bank_1250`` (30 checks
each, record 28 of 28) and at ``meander_btb`` and ``meander_btb_1250``
(31 checks each, record 29 of 29), each top's levels check reading the
bank run of its own grade, every figure equal to run 106's. Its own
checks all passed, the contract check with release 1.1 among them.

Release 1.3.2 against release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 106 against run 102. Slacks are at SS for setup and FF for hold, mode
``func``, in ps. The bank's figures are unchanged.

==========================================  ====================  ====================
Item                                        1.3.1                 1.3.2
==========================================  ====================  ====================
top setup at 851, 800 ps                    +59.9, +8.9           +79.4, +28.4
top hold                                    +4.6                  +3.6
flat setup at 851, 800 ps                   +64.7, +13.7          +65.8, +18.2
flat hold                                   +4.8                  +5.0
bank gate enables (flat, 851, 800 ps)       +185.4, +134.4        +208.2, +157.2
zero-bubble loop (flat, 851, 800 ps)        +95.4, +44.4          +90.6, +39.6
first-level read selection (flat, 800 ps)   +18.2                 +18.2
top ports to registers (flat, 800 ps)       +13.7                 +36.8
synthesized top cells                       15,616                15,631
top cells placed, area                      20,375, 3,376.5 um2   20,582, 3,373.7 um2
top hold buffers                            1,617                 1,378
top wire length                             278,213 um            277,452 um
top clock insertion, skew (sign-off)        454.2, 25.7 ps        391.9, 27.1 ps
top power with the banks, 851, 800 ps       202.06, 213.89 mW     202.03, 213.90 mW
top leakage at SS (sign-off)                0.370 mW              0.366 mW
idle to full at 1.175, 1.25 GHz (own)       9.25%, 9.05%          9.42%, 9.25%
top LVT share                               28.3%                 27.3%
static IR drop, top                         1.56%, 1.65%          1.56%, 1.65%
scan flip-flops                             44,132                44,136
==========================================  ====================  ====================

The worst flat path at 800 ps is a first-level selection inside a bank
(+18.2 ps), as in release 1.3. The top's clock reaches its registers at
391.9 ps mean at SS, close to release 1.3's 385.2 ps, with the tree
builder's settings unchanged.

Open in release 1.3.2
~~~~~~~~~~~~~~~~~~~~~

* The top's hold slack at FF is +3.6 ps, with the banks timed by their
  hand-off views; flat hold is +5.0 ps. The top's hold repair works at
  its need, and nothing is kept in hand beyond its margin.
* Why release 1.3.1's top clock tree started about 80 ps later than
  release 1.3's was not found. The top of this release, placed again from
  synthesis, has a tree of 12 levels and 190 to 438 ps at the tree
  builder's report, like release 1.3's, with the tree builder's settings
  the same in all three.
* The locked bench passes with the new gate term and without it, so the
  sign-off bench and its mutants cannot see the term. The directed
  testbench sees it missing, on the RTL only.
* The top's mutants check keeps the survivors of release 1.3: 28 of 30
  (``head_bank`` in the training term of the bank gates, and the
  predictor bit's next value held at 1 in reset) and 19 of 20 in control
  logic (``~flush`` held at 1 in bank 1's first-level write enable).
* Release 1.3.1's other open items stand: the AHB reset request that a
  core clock slower than ``ahb_clk`` can miss, the directed testbench on
  the RTL only at one phase of the two clocks, and release 1.3's items
  (the scan enable tree's slew seen only at the ECO stage, the bank's
  worst setup path on a static scan input, the crossbar copy loading
  every window with the predictor disabled, the scan shift, reset and
  bank gate states simulations at 851 ps only, no spare flip-flop used in
  a fix, hand-off SDC registers chosen in OpenROAD sessions, the drop
  check's power averaging and SRAM double count, DRC on the command's
  sample of windows, typical-only SRAM views, and 198 of each bank's 262
  response pins read by the top).

Release 1.3.1
-------------

Release 1.3.1 of Meander-BTB is commit 53c0a5d. It mends two faults of
the top's training logic on release 1.3's base, and changes nothing else
in the design, its limits, its pins or its outline.

* A training request accepted at the flush edge F is counted. It sits in
  the pin register in the cycle that holds the flush, and the flush keeps
  it out of the queue but no longer out of the event registers, so its
  hints count in the ``HINT_*`` counters or, when it is dropped at
  acceptance, it counts in ``TRAIN_DROPPED`` (*Meander-BTB interface*,
  "Training").
* A training reads and compares both copies of its region entry, in the
  read cycle in which no redirect reads the table, and writes both when
  either differs. An entry whose copy 1 held other bits from power-up no
  longer keeps them, and block B expands its targets from the bits that
  the training wrote.
* A directed testbench beside the locked bench shows both faults: a
  request with hints and one with a reserved bit at edges F-1 and F, and
  a region entry whose two copies are loaded with different bits. It
  runs in CI (``make directed``), and ``make check-bad-directed`` puts
  each fault back and must see its cases fail.
* The flow gate of CI takes the router's violation count from the ECO
  stage when that stage routed, and from the route stage otherwise.
* The bank's RTL, layout and views are release 1.3's. The top was laid
  out again from synthesis against 800 ps with the flow unchanged.

Sign-off of release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 102 judged both levels from a clean checkout of commit ef33739 with
``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS at ``btb_bank`` and
``btb_bank_1250`` (29 checks each) and at ``meander_btb`` and
``meander_btb_1250`` (30 checks each), with the figures written to
``runs/signoff.csv`` (commit 53c0a5d). Every own check passed in run
102. Run 103 is the release run, ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of the release commit 53c0a5d (*Runs*,
``release_131.rst``): SIGNOFF PASS with the release bars and nothing
pending at ``btb_bank`` and ``btb_bank_1250`` (30 checks each, record 28
of 28) and at ``meander_btb`` and ``meander_btb_1250`` (31 checks each,
record 29 of 29), each top's levels check reading the bank run of its own
grade, every figure equal to run 102's. Its own checks all passed, the
contract check with release 1.1 among them.

Release 1.3.1 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 102 against run 99. Slacks are at SS for setup and FF for hold, mode
``func``, in ps. The bank's figures are unchanged.

==========================================  ====================  ====================
Item                                        1.3                   1.3.1
==========================================  ====================  ====================
top setup at 851, 800 ps                    +81.2, +30.2          +59.9, +8.9
top hold                                    +1.1                  +4.6
flat setup at 851, 800 ps                   +46.4, +18.2          +64.7, +13.7
flat hold                                   +4.7                  +4.8
bank gate enables (flat, 851, 800 ps)       +219.2, +168.2        +185.4, +134.4
zero-bubble loop (flat, 851, 800 ps)        +91.6, +40.6          +95.4, +44.4
first-level read selection (flat, 800 ps)   +18.2                 +18.2
top ports to registers (flat, 800 ps)       +29.1                 +13.7
synthesized top cells                       15,517                15,616
top cells placed, area                      20,161, 3,388.5 um2   20,375, 3,376.5 um2
top hold buffers                            1,503                 1,617
top wire length                             277,410 um            278,213 um
top clock insertion, skew (sign-off)        385.2, 36.2 ps        454.2, 25.7 ps
top power with the banks, 851, 800 ps       202.21, 214.04 mW     202.06, 213.89 mW
top leakage at SS (sign-off)                0.376 mW              0.370 mW
idle to full at 1.175, 1.25 GHz (own)       9.54%, 9.35%          9.25%, 9.05%
top LVT share                               30.1%                 28.3%
static IR drop, top                         1.56%, 1.65%          1.56%, 1.65%
==========================================  ====================  ====================

The worst flat path at 800 ps runs from ``rst_n`` to the early term
register of bank 3's gate (+13.7 ps), where release 1.3's was a
first-level selection in a bank (+18.2 ps, the same here).

Open in release 1.3.1
~~~~~~~~~~~~~~~~~~~~~

* The top's clock tree reaches its registers 69 ps later than release
  1.3's (454.2 against 385.2 ps at SS), with the same settings. The tree
  builder's own report gives ``clk`` 268 to 514 ps over 12 levels, where
  release 1.3's top, built again to the same stage (run 104), gives 184 to
  438 ps over 14: the whole tree, the bank clock pins with it, starts
  about 80 ps later, and why the builder chose that trunk was not found.
  The top's worst setup path at 800 ps runs from ``rst_n`` to the early
  term register of bank 3's gate, at +8.9 ps (release 1.3's worst:
  +30.2 ps).
* The top's hold slack at FF is +4.6 ps, with the banks timed by their
  hand-off views; flat hold is +4.8 ps. The top's hold repair works at
  its need, and nothing is kept in hand beyond its margin.
* An AHB reset clears the AHB side's request one ``ahb_clk`` edge after
  the first edge that samples it, so a request raised at that edge is
  high for one ``ahb_clk`` cycle. The core domain takes it at the rated
  clocks; with a core clock slower than ``ahb_clk``, which the
  integration notes allow, it can miss it, and the access is dropped
  (*Meander-BTB interface*, "Resets").
* The directed testbench runs on the RTL only, at one phase of the two
  clocks, with reserved bits 101 and 111, and writes the region SRAM
  models' arrays from the testbench to load the two copies.
* Release 1.3's other open items stand: the scan enable tree's slew seen
  only at the ECO stage, the top's 28 of 30 mutants (19 of 20 in control
  logic; the survivors of release 1.3), the bank's worst setup path on a
  static scan input, the crossbar copy loading every window with the
  predictor disabled, the scan shift, reset and bank gate states
  simulations at 851 ps only, no spare flip-flop used in a fix, hand-off
  SDC registers chosen in OpenROAD sessions, the drop check's power
  averaging and SRAM double count, DRC on the command's sample of
  windows, typical-only SRAM views, and 198 of each bank's 262 response
  pins read by the top.

Release 1.3
-----------

Release 1.3 of Meander-BTB is commit f35f547. It adds a 1.25 GHz grade
(800 ps) beside the mission's 1.175 GHz (851 ps) on new base layers of
both levels: one layout of each level, made against 800 ps, is judged by
``btb_bank`` and ``meander_btb`` with the specification's limits at 851 ps
and by ``btb_bank_1250`` and ``meander_btb_1250`` with the grade's limits at
800 ps (*Meander-BTB architecture*, "A faster speed grade"). Everything
but the core period stays as the specification fixes it: the round trips
of 4 and 5 cycles for every bank, the one-cycle zero-bubble loop, two
lookups a cycle, the port budgets in picoseconds, the fabric and scan
clocks, uncertainty and variation, corners, layers, outline, pins and pin
order of release 1.1, the IR-drop split, the spare plan and the SLVT and
idle limits.

* The constraints of both levels read the core period as their one
  parameter, ``CLK_PERIOD_PS``, which the flow sets to 800
  (``flow/period.mk``) and each configuration gives its modes. The bank
  keeps 255 ps of each port path at both periods and the top takes the
  rest (596 ps at 851 ps, 545 ps at 800 ps); the bank's static scan inputs
  stay in the top's share in the constraints, the tighter of the two
  grades, and the grade's configuration gives them a token budget of
  100 ps. ``scripts/grade_config.py`` writes the grade's configurations
  and design descriptions from the mission's (``make grade-configs``,
  checked in CI).
* The RTL takes release 1.2.1's fix and closes its listed miss: the early
  term of each bank clock gate is a register beside the gate, loaded at
  the pin registers' edge with the next cycle's sent lookup, so a
  front-end redirect in the one ready cycle of a stall opens no gate. The
  gate assertions run on the RTL in every bench test and in the bank gate
  states testbench, the redirect case among them (``make assertions``,
  CI); release 1.2's term fails them (``make check-bad-gate-assertions``).
  No other RTL change was needed: every other class of path closed in the
  layout (*Runs*, ``grade_1250.rst``).
* Both levels are laid out again against 800 ps with LVT clock trees,
  which cut the variation that the tree's depth charges to every port
  path; the early term registers fixed beside their gates; the top's M9
  straps wider and its M7 straps over the banks twice as dense, with the
  M8 straps of release 1.1 and the M7 straps over the banks ending short
  of the die's south and north edges, so that the top's supply pins stay
  those of release 1.1; and the bank's setup repair on routed wires
  limited to a few cells at a time.
* The ECO stage of the top releases the constant on ``scan_en`` and
  repairs the scan enable tree's slew on the routed wires, which the
  flow's timing cannot see while both modes hold that port constant.
* Each top's configuration names the bank run whose power and verdict it
  takes: ``btb_bank`` for ``meander_btb`` and ``btb_bank_1250`` for
  ``meander_btb_1250``.
* Release 1.2.1's configuration, patch, change script and views leave
  main. The metal-only stages stay in the flow for the next fix on these
  layouts (``eco/eco.mk``).
* The own checks judge both grades: flat timing and the partition
  budgets at 851 and 800 ps, the power ratio at both clocks, the timing
  classes with the bank gate enables, the Vt shares, the clock tree's
  insertion and skew (``make clock-tree``), and the hand-off SDC of each
  grade.

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Run 99 judged both levels from a clean checkout of commit 04424ef with
``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS at ``btb_bank`` and
``btb_bank_1250`` (29 checks each) and at ``meander_btb`` and
``meander_btb_1250`` (30 checks each), with the figures written to
``runs/signoff.csv`` (commit f35f547). The grade's top counted each bank
with the 48.62 mW of the ``btb_bank_1250`` run and the mission's top with
the 45.99 mW of the ``btb_bank`` run (their logs). The own checks passed
in run 99: flat timing of both levels in both modes at SS and FF at 851
and 800 ps, the partition budgets at both periods, scan shift (16 and 17
chains), the four-state reset, the power ratio at both clocks, the Vt
shares, the timing classes, the spare checks, the contract check with
release 1.1 at both levels, the clock tree report, the assertions and the
bank gate states, and the hand-off SDC check of both grades. Run 100 is the
release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of the release commit f35f547 (*Runs*, ``release_130.rst``):
SIGNOFF PASS with the release bars and nothing pending at ``btb_bank`` and
``btb_bank_1250`` (30 checks each, record 28 of 28) and at ``meander_btb``
and ``meander_btb_1250`` (31 checks each, record 29 of 29), each top's
levels check reading the bank run of its own grade, every figure equal to
run 99's. Its own checks all passed, the contract check with release 1.1
among them.

A first cut of release 1.3, commit 507b55d, signed off all four
configurations in its release run (run 94, after its record run 93 had
failed the tops' crossings check on paths that were not yet listed), but
its top missed the contract with release 1.1 on its supply pins: the
denser M8 straps (6.08 um apart) and the M7 straps over the banks reached
the die's edges at other places. The top was laid out again with release
1.1's M8 straps and the M7 straps over the banks ending at their last via
(run 95), and a record run of that layout (run 96) failed the tops'
electrical check on five scan enable pins at 331 ps against 320 ps, which
the ECO stage now repairs (run 97). A record run of that layout (run 98)
was stopped when the mission's top counted the banks with the grade's
bank run's power, which its configuration now names (*Runs*,
``release_130.rst``).

Release 1.3 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's figures are those of its record run (run 83) at 851 ps and,
at 800 ps, of run 88, release 1.2's RTL through the flow as it stood at
800 ps (flow and extraction figures, not a sign-off run). Release 1.3's
figures are run 99's. Slacks are at SS for setup and FF for hold, mode
``func``, in ps.

==========================================  ====================  ====================  ====================
Item                                        1.2 at 851 ps         1.3 at 851 ps         1.3 at 800 ps
==========================================  ====================  ====================  ====================
bank setup, hold                            +11.5, +13.3          +8.9, +12.1           +8.9, +12.1
top setup, hold                             +42.5, +4.3           +81.2, +1.1           +30.2, +1.1
flat setup, hold                            +38.4, +4.4           +46.4, +4.7           +18.2, +4.7
bank gate enables (flat)                    +110.4 to +147.7      +219.2                +168.2
zero-bubble loop (flat)                     not classed           +91.6                 +40.6
crossbar request, response (flat)           not classed           +197.9, +177.4        +146.9, +126.4
first-level read selection (flat)           not classed           +69.2                 +18.2
SRAM paths (flat)                           not classed           +96.6                 +45.6
top ports to registers (flat)               not classed           +80.1                 +29.1
bank port inputs, outputs (bank alone)      not classed           +20.4, +22.6          +20.4, +22.6
bank static scan inputs (bank alone)        +11.4                 +9.5                  +9.5
LVT share, bank and top                     not given             12.1%, 30.1%          same layout
SLVT share                                  0%                    0%                    same layout
leakage at SS, bank and top (sign-off)      1.158, 0.329 mW       1.204, 0.376 mW       same layout
leakage at SS, whole, idle span (own)       0.635 mW              0.904 mW              0.904 mW
full and idle standard-cell power (own)     30.880, 2.618 mW      29.700, 2.832 mW      31.540, 2.949 mW
idle to full ratio (own)                    8.48%                 9.54%                 9.35%
static IR drop, bank and top                0.75%, 1.87%          0.78%, 1.56%          0.83%, 1.65%
bank and top power with SRAMs (sign-off)    46.23, 203.00 mW      45.99, 202.21 mW      48.62, 214.04 mW
hold buffers, bank and top                  1,541, 2,126          1,366, 1,503          same layout
cells placed, bank and top                  28,699, 20,718        28,129, 20,161        same layout
spare cells, bank and top                   608, 475              608, 475              same layout
wire length, bank and top                   412,537, 279,664 um   423,758, 277,410 um   same layout
clock insertion, bank and top registers     304, 505 ps           229, 385 ps           same layout
clock skew, bank and top registers          40.6, 32.6 ps         45.6, 36.2 ps         same layout
==========================================  ====================  ====================  ====================

At 800 ps release 1.2's layout, with the constraints at 800 ps, gave +2.4
ps flat (training inputs) and +4.5 ps of hold, and its bank +7.2 ps. The
flat classes at 851 and 800 ps differ by the 51 ps between the periods,
except where a path's budget is fixed in picoseconds (the bank's ports and
scan inputs). The own power check's figures are standard cells at SS, each
bank copy from its own activity in the sustained workload. The grade costs
0.269 mW of leakage over release 1.2 (0.904 against 0.635 mW), mostly in
the LVT cells and clock buffers; the idle ratio at 1.175 GHz, the larger
of the two, is 9.54% against its 15%. The clock figures are the sign-off
command's at SS; ``runs/clock_tree.rst`` gives the project's own, at SS
and FF, with the bank clock pins, gates and early term registers.

Open in release 1.3
~~~~~~~~~~~~~~~~~~~

* The top's hold slack at FF is +1.1 ps (release 1.2: +4.3 ps), with the
  banks timed by their hand-off views; flat hold is +4.7 ps (release 1.2:
  +4.4 ps). The
  top's hold repair works at its need, and nothing is kept in hand beyond
  its margin.
* Both modes hold ``scan_en`` at a constant, and the timer gives a net
  that carries a constant no slew, so the flow's design repairs do not
  see the scan enable tree's slew. The ECO stage releases the constant on
  the routed top, repairs that tree with 5% in hand and restores it
  (``eco_released_ports``); the sign-off command's electrical check,
  which judges the tree's real slew, passes after it (worst 251 ps at SS
  in run 97, against 320 ps). A tree that needs more than the ECO stage can place
  would be seen only there.
* The top catches 28 of 30 mutants (19 of 20 in control logic) where
  release 1.2 caught 29 of 30; the draw moved with the RTL. The new
  survivor holds the predictor bit's next value at 1 in reset, which
  changes only the bank clocks. The sign-off bench cannot see a bank clock
  and runs without assertions; ``make assertions`` (the states testbench
  in the predictor-off state) and ``make check-bad-gate-assertions`` catch
  it. The ``head_bank`` survivor of release 1.2 stays.
* The bank's worst setup path at both periods is a static scan input at
  +8.9 ps (+9.5 ps in its own class report), because the constraints keep
  the scan inputs in the top's share at both grades, as the mission's
  budgets require. The grade's configuration gives them a token budget of
  100 ps as its limit, which the constraints meet with room.
* With the predictor disabled the banks stop, but the top's crossbar copy
  still loads every window.
* The scan shift and four-state reset simulations and the bank gate
  states testbench run at 851 ps only; the shift clock and reset lengths
  do not depend on the core period.
* Release 1.2's other open items stand: no spare flip-flop used in a fix,
  hand-off SDC registers chosen in OpenROAD sessions, the drop check's
  power averaged over the workload with each SRAM counted twice, DRC on
  the command's sample of windows, SRAM timing and power from
  typical-only views (estimates), and 198 of each bank's 262 response
  pins read by the top.


Release 1.2.1
-------------

Release 1.2.1 of Meander-BTB is commit 1d1d09d. It fixes release 1.2 in
metal alone: the bank clock gates of the top opened, and their hold counts
reloaded, whenever the pin register of ``fe_ready`` was high, so all four
banks were clocked while fetch was ready with no lookup to send, after a
core reset before the first redirect and while the predictor was disabled.
The early term of the gates now also takes the lookup valid bit and the
predictor bit (*Meander-BTB specification*, "Clock gating"). Release 1.2's
base layers are kept: two spare cells that it placed take the new logic,
and only the masks V1, M2, V2 and M3 of the top change. The bank, its
layout and its views are release 1.2's.

* ``eco/bank_gate_ready.patch`` changes the issue unit's early term and the
  top's assertions. Release 1.2's RTL and scripts stay as they are, so
  ``make`` still rebuilds release 1.2, and make applies the patch to a copy
  under ``build/eco``. The specification lists the change after RTL freeze.
* ``flow/stages/metal_eco.tcl`` connects ``spare_band_09_nor3`` and
  ``spare_band_09_inv0`` in release 1.2's final layout, with no placement,
  sizing, repair or fill, and routes only the six changed nets on M2 and M3
  while every other wire is held. Two nets keep their old wires on M4 and
  get a branch to their new pins (*Runs*, ``eco_bank_gates.rst``).
* ``signoff/meander_btb_eco.toml`` judges the fixed top with the top's
  limits and a frozen table whose start is release 1.2's routed top:
  ports, pins, pin order, outline, placement, base layers and clock tree
  kept, every mask from V3 up held, and no cell added, removed, moved or
  resized.
* The used spares leave the fixed top's spare table and stand in
  ``eco/used_spares.csv``; the spare check takes that list. The check no
  longer prints a member that the plan never had, and fails on any spare
  line of the settings that it cannot place.
* The bank gate states testbench (``tests/cases/bank_gate_states_tb.sv``)
  counts each bank's clock edges and the power in each state in which fetch
  is ready, before and after the fix, and the gate assertions run on the
  patched RTL in every bench test and in those states.

Sign-off of release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 86 built every level from a clean checkout with ``make signoff
SIGNOFF_FLAGS=--record`` on commit 79a0aa1. The bank (28 checks) and the
released top (29 checks) passed. The fixed top's run stopped in every check
that reads the patched sources, since no prerequisite of ``make signoff``
built them; with that prerequisite added (commit 4941e23), the fixed top's
run with ``--record`` in the same build passed 30 checks and wrote its
figures to ``runs/signoff.csv``. The lock check was not applicable in that
clone, which stood outside the project's folder. The own checks passed on
its layouts: flat timing of both tops in both modes at SS and FF, the
partition budgets (7 of 7 at each top), scan shift (17 of 17 chains), the
four-state reset, the power ratio, the spare check at all three levels,
the contract check, the mask comparison, the bank gate states, the
assertions on the patched RTL and the hand-off constraints' check. Run 87,
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of the release
commit with an empty build folder, gave SIGNOFF PASS under the release bars
with nothing pending at ``btb_bank`` (30 checks, record 28 of 28),
``meander_btb`` (31 checks, record 29 of 29) and ``meander_btb_eco`` (32
checks, frozen 21 of 21, record 29 of 29). Its own checks had passed as far
as they had run when the release was landed: flat timing, the budgets,
scan shift and reset at every level, the released top's power ratio and
the spare and contract checks of the bank and the released top; the fixed
top's remaining own checks stand on run 86 (*Runs*, ``release_121.rst``).
CI (``.ci/run`` in a fresh clone with an empty HOME) passed 28 of 28 steps
on commit 4941e23 in 28 minutes.

Release 1.2.1 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures of run 86; release 1.2's are those of runs 83 and 86, equal for the
released top.

==========================================  ====================  ====================
Item                                        Release 1.2           Release 1.2.1
==========================================  ====================  ====================
top setup slack, SS                         +42.5 ps              +32.6 ps (bank 1's
                                                                  gate enable)
top hold slack, FF                          +4.3 ps               +4.3 ps
flat setup at SS, hold at FF                +38.4 ps, +4.4 ps     +32.9 ps, +4.4 ps
bank setup SS, hold FF                      +11.5 ps, +13.3 ps    the same bank
bank gate enables, setup SS (banks 0 to     +110.4, +132.9,       +37.7, +32.6, +48.1,
3, hold count)                              +134.1, +147.7,       +49.9, +97.3 ps
                                            +107.3 ps
bank gate enables, hold FF                  +271.8, +236.4,       +282.9, +236.4,
                                            +266.7, +220.3,       +273.9, +220.3,
                                            +100.7 ps             +100.7 ps
least delay behind responses, ``trn_done``  55.6, 58.5, 68.2 ps   55.6, 58.5, 68.2 ps
and ``sts_sweep``
cells added, removed, moved, resized        none                  0, 0, 0, 0
spares at the top, used and left            0, 475                2, 473 (2.28%)
nets routed again                           none                  6, 2 of them keeping
                                                                  their wires on M4
masks changed                               none                  V1, M2, V2, M3
idle to full standard-cell power            8.48%, 2.618 of       8.45%, 2.608 of
(workload)                                  30.880 mW             30.860 mW
after reset, before the first redirect      13.614 mW, banks      2.611 mW, banks
                                            clocked every cycle   stopped
predictor disabled                          19.318 mW, clocked    5.721 mW, stopped
zero-bubble table disabled                  24.020 mW, clocked    24.000 mW, clocked
full load (states testbench)                24.030 mW             24.010 mW
idle (states testbench)                     2.630 mW              2.610 mW
static IR drop, top                         1.87%                 1.87%
wire length, top                            279,664 um            279,748 um
mutants caught at the top, all and control  29 of 30, 19 of 20    29 of 30, 19 of 20
==========================================  ====================  ====================

The states' power is the states testbench's, standard cells at SS with the
SRAMs left out, over spans of 300 cycles with the top's and the four
banks' netlists at gate level (``make gate-states-compare``). The fix cannot
lower the idle figure, since ``fe_ready`` is low at idle and every bank
clock already stopped there: idle moves by 0.01 to 0.02 mW, the
resolution of the power report, and the ratio stays under the
specification's 15%. In the two targeted states every bank's clock stops
and the total falls by 81% and 70%; full load and the table-disabled state
keep every clock edge.

Open in release 1.2.1
~~~~~~~~~~~~~~~~~~~~~

* The early term does not take the pin register of ``fe_redirect_valid``.
  In the cycle after a front-end redirect it is high though no lookup is
  sent, and when fetch stalls at once every bank runs for its hold count,
  14 edges each, which the gate assertion reports. ``make
  eco-redirect-stall`` shows it and fails, a listed miss that stays out of
  CI and ``make signoff``. A fourth term on the spares' NAND2x1 left the
  enables 16 ps short (*Runs*, ``eco_bank_gates.rst``).
* With the predictor disabled the banks stop, but the top still spends
  5.14 mW against 2.06 mW in idle, since the issue unit's crossbar copy
  loads every window. No limit applies to that state.
* The bank gate enables keep 32.6 to 49.9 ps at SS, where they had 110 to
  148 ps; the enable of bank 1 is now the top's worst setup path.
* The sign-off command's frozen check counts the new vias' M1 enclosures on
  M1, so its ``layers`` hold V3 and up, and the own mask comparison shows
  M1 unchanged.
* The fix uses no spare flip-flop, so bringing one into a clock tree and a
  scan chain in metal is still specified and not tried.
* The sign-off command's bench still runs without assertions; the
  assertions run in the own simulations of ``make eco-assertions`` and
  ``make check-bad-assertions``.
* Release 1.2's other open items stand (below), apart from the assertion's
  reason, now a sent lookup, and the spare check's stray item, now gone.

Release 1.2
-----------

Release 1.2 of Meander-BTB is commit aafc586. It is the next base
layers: both levels are laid out again from the RTL, with spare cells, so
that a later fix can be made in metal alone. The partition interface, the
ports, the pin shapes, the pin order and the outlines are those of release
1.1, which a check holds (*Meander-BTB integration*, "Integration
contract").

* The loadable event counters of release 1.1 are in the RTL, the reference
  model and the bench. The bench equals the locked one, and the
  specification lists the change after RTL freeze.
* Each level carries spare cells, about 2% of its placed cells, on the
  plan of *Meander-BTB specification*, "Spare cells": 32 groups and 608
  cells in a bank, 25 groups and 475 cells at the top. Each level hands
  over a spare table, and ``make <level>-check-spares`` holds the spares to
  it.
* The top's hold repair is brought near its need (*Runs*,
  ``top_hold_repair.rst``): 2,126 hold buffers where release 1.0.1 had
  3,980, with every partition budget kept.
* The hand-off constraints are plain SDC, with each reference register
  written out by name (*Meander-BTB integration*, "Hand-off constraints").
* The RTL asserts that a bank's clock rises only for one of the
  specification's reasons to open its gate.

Releases 1.0.1 and 1.1 are rebuilt from their commits, 1c8fc84 and
ec4ca04, by ``make signoff`` in a clone of the commit. Their sign-off stands
in their release runs, 49 and 81. A sign-off run of either commit today
compares its bench with the locked bench of this release, which their RTL
does not pass, so it fails its lock and bench checks. The functional ECO stage of
release 1.1 stayed in the flow for the next change; release 1.2.1 replaced
it by a stage that changes metal alone, and it stays in release 1.1's
commit. The release 1.1 configuration, its design
description, its patches and its committed views left main, since they no
longer apply.

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Run 83, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
339bd41 with an empty build folder, built both levels from the committed
files, gave SIGNOFF PASS at ``btb_bank`` (29 checks) and ``meander_btb``
(30 checks) and wrote ``runs/signoff.csv``. Run 84, ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of the release commit with an
empty build folder, built both levels again, 85 minutes, and gave SIGNOFF
PASS at ``btb_bank`` (30 checks, record 28 of 28) and ``meander_btb`` (31
checks, levels, record 29 of 29) under the release bars with nothing
pending, every figure equal to run 83. The own checks passed on both runs'
layouts: flat timing in both modes at SS and FF, the partition budgets,
scan shift through every chain with the spare flip-flops counted apart,
the four-state reset simulation, the idle-to-full power ratio, the spare
check at both levels and the contract check. Run 84 also ran the hand-off
constraints' check and its bad input (*Runs*, ``release_120.rst``).

Release 1.2 against release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures of run 83, equal in run 84; release 1.0.1's are those of run 81.

==========================================  ====================  ====================
Item                                        Release 1.0.1         Release 1.2
==========================================  ====================  ====================
bank setup slack, SS                        +7.9 ps               +11.5 ps
bank hold slack, FF (func)                  +9.5 ps               +13.3 ps
top setup slack, SS                         +28.1 ps              +42.5 ps
top hold slack, FF                          +8.9 ps               +4.3 ps
flat setup at SS, hold at FF                +10.6 ps, +8.9 ps     +38.4 ps, +4.4 ps
cells, synthesized (bank, top)              22,332, 15,262        22,332, 15,514
cells, placed (bank, top)                   28,192, 21,876        28,699, 20,718
spare cells (bank, top)                     0, 0                  608, 475
bank utilization, with and without spares   62.7%                 63.3%, 62.7%
top band utilization, with and without      28.2%                 27.9%, 27.5%
spares
hold buffers at the top, their area         3,980, 319.8 um2      2,126, 175.1 um2
idle to full standard-cell power            8.60%, 2.635 of       8.48%, 2.618 of
                                            30.650 mW             30.880 mW
static IR drop (bank, top)                  0.75%, 1.87%          0.75%, 1.87%
wire length (bank, top)                     416,891, 269,246 um   412,537, 279,664 um
mutants caught at the top, all and control  28 of 30, 19 of 20    29 of 30, 19 of 20
==========================================  ====================  ====================

The bank's utilization is the sign-off placement check's, its cells and
SRAMs over the core. The top's is its own cells, taps and region SRAMs over
the band of 15,116 um2, since the sign-off figure counts the banks too. Without
spares means the spare cells' area (87.2 um2 in a bank, 68.2 um2 at the
top) taken out.

Weaknesses of release 1.1 and 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ==================================================
Weakness                                       In release 1.2
=============================================  ==================================================
ECO patch taken by names and structure         closed: the change is in the RTL and synthesized
                                               (run 84)
flat hold at FF fell to +7.8 ps after the ECO  closed with the ECO; flat hold at FF is now
                                               +4.4 ps on a scan input inside the top
DRC windows held 1,107 of 1,724 ECO cells      closed with the ECO; DRC still runs on sampled
                                               windows
no assertion on the top's bank clock gates     closed: the RTL asserts the gates' reasons, and
                                               CI sees it fail on the ``head_bank`` fault; see
                                               below for what it leaves
counter bit 27 survives the mutants            closed: the counters load (run 84)
1,590 more hold buffers at the top             closed: 2,126 against 2,390 in release 1.0
                                               (run 84)
scan and reset simulations without delays      open
64 of 262 response pins unread at the top      open
drop check's power averaged, SRAMs counted     open
twice
SRAM views typical only                        open
top laid out with bank views written before    open
fill
``$1`` cell copies in the merged GDS           open
bench at other seeds only by hand              open
=============================================  ==================================================

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

* The sign-off command's bench runs without assertions, so the new
  assertion does not count in its mutants check, and the ``head_bank``
  mutant is still a survivor there. The assertion runs in the own
  simulations of ``make check-bad-assertions``, which fail on the fault.
* The assertion's window (a reason in cycles *e*\ -15 to *e*\ +3 of the
  bank clock's edge *e*) was measured on the RTL, since the specification
  gives the shortest time a gate stays open and no longest. The RTL opens
  every bank's gate while the registered ``fe_ready`` is high, even with no
  window transferred, so the assertion takes ``fe_ready`` as the window
  reason. That costs power only, but it is wider than the specification's
  "stops the bank when the window stream is stopped".
* The top gives 20 to 33 ps more than the need behind the bank outputs,
  since the minimums rest on the bank view's clock-to-output, which reads
  the bank's share about 20 ps above the flat run's.
* Flat hold at FF has +4.4 ps, against +8.9 ps in release 1.0.1, since
  the ends that meet hold are no longer padded.
* No fix has used a spare yet, so bringing a spare flip-flop into a chain
  in metal is specified and not tried. Two bank groups (``north_07`` and
  ``north_21``) stand 2 um apart, a grid group and a control unit's group.
* The hand-off SDC's reference registers are chosen, and compared, in
  OpenROAD sessions set up as the sign-off command's timing is, not by the
  command itself, so the check rests on that setup being the same
  (*Runs*, ``handoff_sdc.rst``).
* The spare check prints "no group holds and", a member that the plan
  never had; the item passes and says nothing of the layout.

Release 1.1
-----------

Release 1.1 of Meander-BTB is commit ec4ca04.
Release 1.1 lets software load the event counters: a write of value V to
any of the twelve counters (offsets 0x010 to 0x03C) loads V, where release
1.0.1 cleared the counter, and the events of that cycle are dropped, as the
register table of *Meander-BTB interface*, "Control registers", gives. Only
the top changes, and it changes by a functional ECO on the routed top of
release 1.0.1, not by a new layout. The banks, their databases and their
views are those of release 1.0.1.

The frozen RTL and scripts stay as they are, so that ``make`` still
rebuilds release 1.0.1's database exactly and its configurations still sign
it off. The RTL, model and bench changes are patches in ``eco/`` that
``make eco-sources`` applies to a copy under ``build/eco``. The stage
``flow/stages/functional_eco.tcl`` synthesizes nothing itself: it takes the
changed registers' fan-in cones of the patched netlist into the released
top's final database, removes the gates that then drive nothing, places
only the new cells with every released cell locked, routes again only the
nets whose pins changed, and writes fill, DEF, netlist and GDS. Its own
configuration, ``signoff/meander_btb_eco.toml``, includes the locked limits
of ``meander_btb``, a ``[frozen]`` table whose start is the released top's
final DEF, and the ECO's targets.

``make signoff`` builds and judges all three configurations from one
checkout: ``btb_bank`` and ``meander_btb`` (release 1.0.1) and
``meander_btb_eco`` (release 1.1), and the own checks on both tops. The
hand-off views of release 1.1 are those of ``build/handoff/meander_btb_eco``
with the bank's of ``build/handoff/btb_bank``; the committed LEF, Liberty
and pin table of its top are under ``views/meander_btb_eco``
(*Meander-BTB integration*, "Views of release 1.1").

Sign-off
~~~~~~~~

Run 81, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of the
release commit with an empty build folder, built the bank, the released top
and the ECO from the committed files and gave SIGNOFF PASS at ``btb_bank``
(30 checks), ``meander_btb`` (31 checks, record 29 of 29) and
``meander_btb_eco`` (32 checks: frozen 7 of 7, goals 26 of 26, record 29
of 29, levels, rebuilt), under the release bars with nothing pending
(*Runs*, ``release_110.rst``). The own checks passed on both tops: flat
timing with the released banks in both modes at SS and FF, scan shift and
its bad input, the four-state reset simulation, the idle-to-full power
ratio and the partition budgets. The clone had no change after the run, so
the timing classes and partition budgets that it wrote again are those
committed. Release 1.0.1 signs off from the same checkout, since its
configurations did not change.

What the ECO changed
~~~~~~~~~~~~~~~~~~~~

The figures are those of ``runs/signoff.csv``, written by the ECO's run with
``--record`` (run 74) and equal in runs 79 and 81, against the released
top's of runs 48 and 81.

=============================  ================  ================
Figure                         release 1.0.1     release 1.1
=============================  ================  ================
cells added                    n/a               1,724
cells removed                  n/a               1,350
cells resized or moved         n/a               0 and 0
signal nets routed again       n/a               3,866 of 23,685
synthesized cells              15,262            15,459
standard-cell area             3,458.7 um2       3,504.6 um2
wire length                    269,246 um        274,428 um
setup slack, SS                +28.1 ps          +25.0 ps
hold slack, FF                 +8.9 ps           +9.4 ps
static IR drop                 1.87%             1.87%
mutants, default draw          28/30, 19/20      29/30, 19/20
=============================  ================  ================

The ``[frozen]`` check finds no change of ports, pins, pin order, outline,
placement or clock tree beyond the list of exceptions, which names the
1,350 removed cells, the 28 new write data flip-flops and the two copied
clock branches that clock them, and no exception that matches no change.
``make check-eco-frozen-except`` fails where that list is not the one
generated from the ECO's layout. Counter bit 27, which survived the
mutants of release 1.0.1, is caught, since the patched bench loads every
counter near the wrap.

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

* The ECO took its changes from the patched netlist by the register names
  and a structural match of gates; no tool computed the patch. The
  equivalence of the ECO's netlist with the patched RTL is the sign-off
  command's (runs 79 and 81: every output, register, clock, reset and macro input
  of the top proved equal).
* The router moved some clock trunk wires beside the rerouted nets. The
  flat hold slack at FF falls from +8.9 to +7.8 ps (a scan input of the
  issue unit), because the capture clock there arrives 0.8 ps later and
  the reference register of the input delays 0.65 ps earlier; the data path
  is unchanged (*Runs*, ``release_110.rst``).
* DRC runs on the command's sample of windows: 162 of 806 at the top. The
  windows of runs 79 and 81, the same draw, hold the origins of 1,107 of
  the 1,724 added cells, and
  a second draw (run 80, ``--seed 2``, DRC alone, clean) adds few: the two
  together hold 1,111 (``scripts/drc_windows.py``, whose window extents
  are estimated from the shapes in each window's GDS). The other added
  cells were not checked by DRC.
* Every weakness of release 1.0.1 below that concerns the banks, the
  simulations or the views stays as it is.

Release 1.0.1
-------------

Release 1.0.1 of Meander-BTB is commit 1c8fc84.
It holds the frozen RTL of ``meander_btb`` and ``btb_bank``, with the
assertions that this release adds, its reference model and self-checking
bench, the constraints of both modes, the flow that builds both levels from
synthesis to GDS with scan, clock trees, routing and the ECO stage, the
sign-off configurations, and the hand-off views that ``make handoff``
builds. The LEF and Liberty views and pin tables of both levels are
committed under ``views/``. Release 1.0 was commit 77d5052.

Sign-off
~~~~~~~~

Two whole runs from fresh clones with empty build folders sign the release
off. Run 48, ``make signoff SIGNOFF_FLAGS=--record`` on commit
5de4986, wrote ``runs/signoff.csv``, and run 49,
``make signoff SIGNOFF_FLAGS=--release`` on the release commit, gave SIGNOFF
PASS at both levels under the release bars with nothing pending (*Runs*).
The own checks passed on its layouts: flat timing, scan shift, four-state
reset, the idle-to-full power ratio and the partition budgets.

The figures of run 48:

=================================  =====================  =====================
Figure                             ``btb_bank``           ``meander_btb``
=================================  =====================  =====================
setup slack, SS                    +7.9 ps                +28.1 ps
hold slack, worst mode and corner  +7.1 ps (shift, SS)    +8.9 ps (FF)
static IR drop                     0.75% of 1%            1.87% of 2%
DRC windows checked                36 of 165              162 of 806
mutants, default draw              30/30, 20/20           28/30, 19/20
cells, synthesized                 22,332                 15,262
standard-cell area (sign-off)      6,019 um2              3,459 um2
=================================  =====================  =====================

Flat timing over both levels gives +10.6 ps of setup at SS and +8.9 ps of
hold at FF, and +12.8 ps of hold inside each bank copy. The top now gives
at least 93.7 ps behind the responses and 125.8 ps behind ``sts_sweep``,
so every port group's minimum is at or below the figure derived from the
flat run. The idle-to-full standard-cell power of the whole design is
8.60% (2.635 of 30.650 mW at SS), with each bank copy measured from its own
activity (2.45% to 2.76%). Every scan chain shifts as the scan plan gives,
and no control output is unknown after reset.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* The top holds the bank's output minimums. Every path from a bank output
  has a minimum delay of 70 ps in the top's constraints, which its hold
  repair closes, and the partition budget report fails a group whose
  minimum lies above the figure derived from flat timing. It fails on the
  figures of release 1.0 (``tests/cases/partition_budgets_release``).
* The hand-off SPEF of every corner comes from the sign-off command's
  extraction, and the Liberty views are written from it, one corner a
  session. The top's sign-off times the banks with the bank's hand-off
  views.
* The own power check measures every bank copy from its own activity.
* Three properties that the ports cannot show are assertions in the RTL:
  no first-level row clock rises while its write enable is low, a flush
  leaves every first-level valid bit clear, and edge F keeps its anchors
  against the ``FLUSH`` write. ``make check-bad-assertions`` sees each fail
  on a copy of the RTL with its fault put in by hand.
* The bench replaces every first-level row while its evicted line is read
  and reads every region bit through both read ports in every set. The
  model and bench were corrected where runs at other seeds failed, and the
  interface states when the banks clear their valid bits at a flush.

The weaknesses of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ==========================================
Weakness of 1.0                            In 1.0.1
=========================================  ==========================================
no internal assertions                     closed by the assertions above (runs 45
                                           and 47 and ``make check-bad-assertions``)
inverted clock of one first-level row      closed, caught by the ``sets`` run
gate survives                              (run 42)
one region bit of read port 1 survives     closed, caught by the ``region`` run
                                           (run 42)
counter bit 27 survives                    open, left to the loadable counters of
                                           release 1.1
own power check counts ``u_bank0`` four    closed, each copy measured (run 39 and
times                                      the release run)
top gives ``sts_sweep`` 18.0 ps against    closed, the top holds every output
25 ps                                      minimum (run 38 and the release run)
hand-off SPEF from the layout flow's       closed, from the sign-off extraction of
extraction                                 every corner (runs 40 and 41)
top's layout against views before fill     restated below
scan and reset simulations without delays  open
64 of 262 response pins unread at the top  open
drop check power averaged, SRAMs twice     open
SRAM views typical only                    open
DRC on sampled windows                     open
``$1`` cell copies in the merged GDS       open
=========================================  ==========================================

Open weaknesses
~~~~~~~~~~~~~~~

Verification:

* The three assertions check the first-level row gates inside each bank.
  The top's bank clock gates have no assertion, so extra clock pulses of an
  idle bank (the ``head_bank`` survivor) stay unchecked. No sign-off bench
  run makes a first-level write in the cycle of a flush, so that assertion
  is exercised only by the bad-input target's run at another seed.
* Bit 27 of an event counter survives, because the counters cannot be
  written and no run counts to 2^27. Other survivors are listed with their
  reasons in *Runs*, ``mutant_draws.rst``.
* The scan shift and four-state reset simulations run without cell
  delays, so the lockup latches' half period is left to static timing.
  The scan check takes each chain's length from the flow's stitch log.
  The chain count, the balance and the flip-flop totals come from the scan
  settings and synthesis.
* The bench was run at seeds other than its own only by hand (450 runs of
  a sweep, and the ``flush`` run at seeds 1 to 8). No check repeats that.

Timing and budgets:

* The top's hold repair took every path from a bank output well past its
  minimum of 70 ps, since it raises every end point near its margin. The
  top carries about 1,590 more hold buffers than in release 1.0 for it.
* Of each copy's 262 response pins the top reads 198. The other 64 reach no
  timed end point.
* The top's layout was made with the bank's views written before fill from
  the layout flow's extraction, while its sign-off reads the hand-off
  views. On the layouts of release 1.0 the top's worst setup and hold were
  the same with either set in every mode and corner, and paths at the
  bank's pins kept +42.5 ps or more (runs 40 and 41).

Power and drop:

* The sign-off command's drop check takes its own power figure, which
  averages the standard cells over the whole workload run (62% of full
  load in a bank) and counts each SRAM twice (its Liberty power and 3 mW).
  In total it bounds the full-load power from above, but the drop under
  the cell rows alone at full load was not computed.
* SRAM power and timing rest on typical-only abstract views and are
  estimates.

Layout:

* DRC runs on the sample of windows that the sign-off command draws.
* The merged GDS keeps the bank's copies of the kit's cells and vias under
  names with a ``$1`` suffix. Each is shown equal to the cell of the same
  name.
* The SRAMs are empty cells in every GDS, and chip assembly must merge
  their layouts.
