Meander-BTB design review
=========================

The specification was reviewed before design work began, by working
concrete cases through it: area and pin counts against the floorplan,
timing budgets across the boundaries and corners, the clock and power
plans, and the hazards of the design itself. The table gives each fault
that the review showed, with its fix and the test or run that covers it.
DR-16 was suspected but not shown. DR-17 to DR-20 are cases of the cycle
behaviour that the specification settles beyond the review. Edges are
numbered as in *Meander-BTB specification*, "Pipeline", from the edge at
which a window enters the issue register.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - A zero-bubble hit for block P at offset 0 with a jump at offset 3
       issues P and its target. Nothing tells fetch that offsets 4 to 7 of
       P are off the path, and a later branch with the same target moved
       to offset 6 is still confirmed.
     - high
     - Zero-bubble entries and windows carry the exit offsets of A and B
       (``win_a_end``, ``win_b_end``), and the check compares them as part
       of the descriptor.
     - bench run redirects: exit offsets against the model, with a branch
       moved within its block
   * - DR-02
     - A flush takes effect at edge F. Windows transferred from F-4 to F
       hit first-level lines from before the flush and write them into the
       cleared zero-bubble table. A training that read the second level
       before the flush writes its old line back after the sweep.
     - high
     - Windows in flight at the flush are reported as agreeing without
       their bank results. The table and the first-level valid bits are
       cleared, queued and in-flight training is dropped with no
       write-back, and no zero-bubble write, fill or write-back is made
       until the last sweep has ended. ``FLUSH.busy`` covers the span.
     - bench run flush: flush in mid-traffic with training in flight, and
       no check after the last sweep follows a line or entry from before
       the flush
   * - DR-03
     - At SS, 100 C an all-LVT netlist leaks about 3 mW, and more than
       twice as much with 32% SLVT, against 12 to 20 mW of full-load
       dynamic power. Idle is then 13 to 41% of full load, against the
       limit of 15%.
     - high
     - RVT is the default for storage and for logic with slack, LVT is
       used where a path needs it, and SLVT only on the zero-bubble loop
       and a few paths, at about 10% of cells. The top's stages, entries,
       queue and counters are clock gated as well.
     - idle-power script on the sustained workload's activity at SS, from
       the first placed netlist on
   * - DR-04
     - Window *n* misses the table. Block A redirects at the first level,
       registered at edge 5. Block B, which missed the first level,
       redirects at the second level at edge 6 and is taken as the oldest
       redirect, so fetch follows a wrong path.
     - medium
     - A window is decided block A first. A redirect at A cancels every
       result of B in that window at both levels, and B is acted on only
       once A has agreed.
     - bench run redirects: A redirects at the first level while B misses
       it and hits the second, and the reverse
   * - DR-05
     - A one-block loop that misses the first level fills the same line
       from three windows in a row into three ways. A training then finds
       no first-level copy while a fill is in flight, or a first-level copy
       is written from second-level data that lost the other slot.
     - medium
     - A fill is dropped when its set already holds the tag or the fill
       one cycle ahead has the same set and tag. A training invalidates
       every matching first-level way, blocks fills to its set while it
       runs and never writes first-level data. An invalidation wins the
       write port over a fill.
     - bench run training: a one-block loop that misses the first level,
       with training to the same set, and every check as the model gives
       it
   * - DR-06
     - In a sustained stream the second-level check of window *n* and the
       first-level check of window *n*\ +1 fall due in one cycle, with no
       rule for which one writes the zero-bubble table or uses the single
       report port.
     - medium
     - Two report ports, ``win_chk1_*`` and ``win_chk2_*``, each with its
       window id. At most one redirect is acted on in a cycle, the older
       window's, so at most one table write is made.
     - bench run workload: back-to-back windows with mixed first- and
       second-level decisions, including redirects of *n* and *n*\ +1
       due together
   * - DR-07
     - Every training of a branch in a hot 16 KB region rewrites the same
       region entry and clears every zero-bubble entry that names it, so
       the table never keeps a loop that is trained every 20 cycles.
     - medium
     - Training reads the region entry first and writes it, and clears the
       entries that name it, only when the stored bits differ.
     - bench run training: sustained training within one region keeps the
       zero-bubble hit rate, and ``REGION_WRITES`` counts only changes
   * - DR-08
     - A redirect reads region entry *p* and writes a zero-bubble entry a
       cycle later, while a training rewrites *p* and clears the entries in
       between. The new entry keeps the old upper bits and is confirmed
       indefinitely, because a confirmation reads no region SRAM.
     - medium
     - A region write drops the zero-bubble write of every window that
       looked up the table before the write (*Meander-BTB interface*,
       "Zero-bubble table").
     - bench run training: a region rewrite against a redirect of the
       same pointer, at each cycle offset
   * - DR-09
     - Two branches of one block retire in consecutive cycles. The second
       is sent at *t*\ +1, before the bank's busy flag, raised at
       *t*\ +2, is seen at *t*\ +3, and one accepted request is lost.
     - medium
     - The top keeps one training in flight per bank and sends the next
       only after that bank's ``trn_done`` pulse.
     - bench run training: back-to-back trainings to one bank and one
       line, each accepted request taking effect as in the model
   * - DR-10
     - ``rst_n`` arrives 425 ps into cycle *k*, and ``trn_ready`` must be
       valid 386 ps into it, so a training transfer completes at edge
       *k*\ +1 into logic that is then reset. ``ahb_hreadyout`` can stay
       low through the first cycle of reset, where AHB-Lite wants it high.
     - medium
     - Each reset is registered at its pin and is its domain's reset.
       ``trn_ready`` low and ``ahb_hreadyout`` high are driven from that
       register. A transfer completed at the first edge that samples the
       reset low is accepted and discarded.
     - bench runs reset_core, reset_ahb and reset_both: each reset asserted in each cycle of a training
       transfer and of an AHB transfer
   * - DR-11
     - After reset the bank gates close at once, since no window, request
       or training is present. A bank then keeps its reset register at 0
       without a clock, takes its first lookup in reset, and sweeps only
       while windows flow.
     - medium
     - A bank's gate is held open while any stage of the reset pipeline is
       asserted and while ``sts_sweep`` is high, which resets to 1, and it
       closes only after 10 idle cycles.
     - bench runs reset_core, reset_ahb and reset_both: a front-end redirect in the first cycle after
       reset, and a stall during the sweep
   * - DR-12
     - With the region SRAMs between the check unit and the crossbar, they
       block M1 to M4 over 42 um of the 50 um band at the cut where 811 to
       1,073 wires must cross about 700 usable tracks.
     - medium
     - The region SRAMs sit at the west end of the band, where only the
       window and front-end wires pass. The responses of each pair of
       banks are selected on its own side, so one set of response wires
       crosses the center line.
     - placement and global route of the top: congestion and overflow at
       the region SRAMs and at the center line
   * - DR-13
     - Banks of 164 by 117 um are about 61% full before scan, taps, hold
       buffers, the clock tree and repair, and 66 to 77% after them,
       against 62% with the outline frozen.
     - medium
     - The first outline is 176 by 127 um a bank and 364 by 304 um for the
       die. It is fixed at RTL freeze from the placed area at 62%.
     - utilization script on the placed and the final bank database
   * - DR-14
     - ``fe_ready`` arrives 425 ps into the cycle. If it gated the lookups
       and the bank clock gates directly, it would have about 80 ps to
       reach gates 176 um away that are clocked 250 to 300 ps early.
     - medium
     - ``fe_ready`` is registered at its pin, a window is transferred only
       when ``fe_ready`` was high in the cycle before, and fetch keeps room
       for one more window after lowering it. Every gate enable comes from
       registers.
     - bench run redirects: ``fe_ready`` low at every cycle offset, and placed
       timing of the gate enables
   * - DR-15
     - An AHB access refused with ERROR during a core reset keeps its
       request raised, and the core performs it once it leaves reset.
     - medium
     - After an ERROR the AHB side lowers its request and waits for the
       acknowledge to be low. A core reset lasts at least 16 cycles, long
       enough for the low request to reach the core side.
     - bench runs reset_core, reset_ahb and reset_both: an AHB write during a core reset leaves the
       register unchanged
   * - DR-16
     - The four rows of bank SRAMs draw 24 mW each from strips 21.6 um
       high along the die edge. Whether the top stays within its 2% share
       of IR drop there depends on strap widths and pitches that are not
       yet fixed.
     - not shown
     - No fix until a drop is shown. Wider or denser M7 to M9 straps over
       the SRAM rows would be the remedy.
     - power grid and IR-drop run of the top, fed at the bump sites, which
       must show the drop near the SRAM rows
   * - DR-17
     - Block B of a window whose blocks share a bank misses the first
       level. Lookup 1 skips the second level, so no fill brings B into
       the first level, and B keeps a wrong prediction for as long as the
       window recurs.
     - high
     - Lookup 1 that loses the SRAM cycle this way and misses the first
       level enters a deferred second-level read, which fills the first
       level on a hit (*Meander-BTB interface*, "Bank timing").
     - bench run redirects: a taken branch in B of a same-bank window is
       redirected once the deferred read has filled the first level
   * - DR-18
     - A front-end redirect arrives in cycle *c*. At edge *c*\ +1 the issue
       register still holds the old-path window, and with ``fe_ready``
       high it would be transferred in cycle *c*\ +1, after fetch has
       turned to the new path.
     - high
     - No window is transferred in the cycle after a front-end redirect.
       The issue register takes the window from the redirect start at edge
       *c*\ +2.
     - bench run redirects: a front-end redirect in each cycle of a
       sustained stream, with no window in the following cycle
   * - DR-19
     - A flush that squashed the windows in flight would leave fetch
       holding windows that are neither reported nor redirected, and the
       stream would not restart.
     - high
     - Windows in flight at a flush are reported as agreeing, in order,
       and the stream continues from the last window's T2.
     - bench run flush: every window transferred before the flush is
       reported once, in order
   * - DR-20
     - A block misses the first level and its second level was not checked
       (lookup 1 of a same-bank window, an SRAM cycle taken by the sweep, a
       training or a deferred read, or the second level disabled). No
       outcome was defined for it, nor whether B waits for it.
     - medium
     - The block keeps its issued prediction and counts as agreeing, and
       B is checked normally.
     - bench run training: lookups that lose the SRAM cycle to training,
       and lookups during the sweep after reset

Release 1.2
-----------

The job of release 1.2 (spare cells, the counters in the RTL, the top's hold
repair, plain hand-off constraints and an assertion on the top's bank clock
gates) was reviewed in the same way before its work began. Its five faults,
numbered on from the table above, were fixed in the job. One risk was not
shown either way: spares beside the bank's first-level control stand next
to the bank's worst setup path, and the bank's layout with spares had to
show whether its margin holds.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-21
     - An assertion that an idle bank's clock stays quiet while its gate
       enable is low only restates the gate cell. The ``head_bank`` fault
       raises the enable itself, so the assertion never fires.
     - high
     - The assertion holds each bank's clock to the specification's reasons
       to open that gate, within the gate's lead.
     - ``make check-bad-assertions`` (CI) with
       ``tests/cases/assert_bank_gate_bad.patch``
   * - DR-22
     - A spare flip-flop kept off the clock tree is on no chain, so the
       floorplan check and ``make scan-shift`` fail at both levels, and a
       dont_touch flip-flop stops the tree builder.
     - high
     - The scan plan and both checks count spare flip-flops apart from the
       spare table and fail on any other. Spares are held by placement
       status. The specification says how a fix brings a spare into a
       chain.
     - floorplan check (CI), ``make scan-shift`` and their bad inputs,
       in the release run
   * - DR-23
     - The reference register of the port budgets is chosen from the
       corners of one session, so one name per mode can be right at one
       corner only.
     - medium
     - One hand-off SDC per mode and corner, where the corners choose
       different registers, each compared with the project's constraints.
     - ``make check-handoff-sdc``, ``runs/handoff_sdc.rst``
   * - DR-24
     - A 70 ps minimum from the bank's clock pin was compared with a
       93.7 ps share past the mean clock arrival. In the budget report's
       terms the need is 30 ps behind the responses and 35 ps behind
       ``trn_done`` and ``sts_sweep``.
     - medium
     - The need is stated in those terms, and each group's minimum is
       derived again from the new bank's view.
     - ``make partition-budgets``, ``runs/top_hold_repair.rst``
   * - DR-25
     - With the bench locked, a sign-off run of the 1.0.1 or 1.1 commit
       compares its unpatched bench with the locked one and fails.
     - medium
     - Old releases are rebuilt from their commits, and their sign-off
       stands in their release runs, 49 and 81.
     - README and *Meander-BTB releases*, "Release 1.2"

The risk of the spares beside the first-level control: the bank's setup
slack at sign-off is +11.5 ps with spares, against +7.9 ps in release
1.0.1 (run 82, the bank's timing groups on the working layout).

Release 1.2.1
-------------

The plan of release 1.2.1 (the bank clocks stopped while no lookup can be
sent, fixed in metal on release 1.2's spare cells) was reviewed in the same
way before its work began, by reading the requirements, the specification's
sections on clock gating and spare cells, and the project at release 1.2.
Its five faults, numbered on from the table above, were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-26
     - With the predictor disabled, windows are still transferred without
       a lookup, so a qualifier "a window can be transferred" keeps every
       bank clocked. With only the zero-bubble table disabled every window
       still makes a lookup, so a qualifier on the table enable stops a
       bank that then receives a request. The hold counts reload from the
       same term, so qualifying the gate input alone saves nothing.
     - high
     - The early term is qualified at its source with the lookup valid
       bit and the predictor bit, both registers, and it feeds the gate
       inputs and the hold count reloads alike. The table-disabled state
       keeps its clocks. The gate assertion takes a sent lookup as its
       reason, and a second assertion requires a bank's clock at the edge
       after a lookup to it.
     - ``make eco-assertions`` (12 bench tests and the states testbench
       on the patched RTL), ``make check-bad-eco-assertions``,
       ``make gate-states-compare``
   * - DR-27
     - The bank gates sit at the root of the banks' trees, about 380 ps
       ahead of the top's registers at SS, and the predictor enable lies
       about 130 um from the west gates. The spares are x1 and x2 RVT
       cells that may not be resized, so the first lookup after a stall
       can miss its edge.
     - high
     - The enable paths were timed on release 1.2's layout before spares
       were chosen (110.9 ps of slack at SS). The qualifier is one NOR3
       and one INVx2 in the spare group beside the lookup valid register,
       at the source of the early term; a group beside the loads or a
       NOR2 and NAND2 pair left the enables 37 to 56 ps short.
     - sign-off setup at SS on the four gate enables before and after,
       ``make eco-flat-timing``
   * - DR-28
     - The functional ECO stage would stop on spare flip-flops that the
       new netlist lacks, and past that it adds, removes, places and
       repairs cells, replaces fill and lets the router move other wires,
       so ``base_layers`` and ``layers`` fail and more masks change than
       the fix needs.
     - high
     - A stage of its own connects named spares in the released layout
       with no placement, repair or fill, and routes only the changed
       nets while every other wire is held as a special wire. Nets whose
       old wires reach M4 keep them and get a branch to their new pins.
     - the fix's frozen check; ``make mask-compare`` and its bad input
   * - DR-29
     - A used spare left in the spare table fails the spare check (tied,
       unloaded); dropped from it, it fails the placed item, since the
       table's generator lists every spare by name.
     - medium
     - The used spares leave the fixed top's table and stand in
       ``eco/used_spares.csv`` with what each now does; the spare check
       takes that list and checks the used spares as connected and the
       rest as before.
     - ``make meander_btb_eco-check-spares``, ``make check-bad-eco-spares``
   * - DR-30
     - The ECO's make rules were still release 1.1's: the hand-off SDC was
       a copy of the project's constraints, no spare table was handed
       over, and two bad inputs named release 1.1's chain and except list.
     - medium
     - The rules are written for this fix: the plain SDC of release 1.2's
       stage on the fix's extraction with its check, the spare table and
       the list of used spares among the hand-off views, and bad inputs
       taken from this change.
     - ``make signoff``, ``make check-handoff-sdc-eco`` and its bad input

Also raised and carried into the plan: no run simulated the patched
assertion, since the assertion runs copied the released RTL and the
sign-off bench runs without assertions; ``make eco-assertions`` runs it. A
spare flip-flop hung on a leaf behind a gate that a stall shuts would lose
its clock; the fix uses no flip-flop. The fix cannot change the idle ratio,
since the bank clocks already stop when ``fe_ready`` is low at idle, so its
gain is measured in the states that it targets.

Release 1.3
-----------

The plan of release 1.3 (a 1.25 GHz grade at 800 ps on new base layers,
the same layouts judged at 851 ps) was reviewed before its work began, by
reading the requirements, the architecture's section on the faster grade
and what it relies on, the grade's limits and the project at release
1.2.1: its specification, budgets, timing classes, release note and
sign-off configurations. The review looked for failures in ordinary
operation, at limits and at mode changes, and against the budgets. Its two
faults were checked against the sign-off command's notes on levels and the
project's budget figures, and the plan carries their fixes. The grade's
limits were found correct as written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-31
     - On one build, the sign-off command counts each bank copy at the
       top with the power of a bank run under ``build/signoff`` unless the
       top's macro names a report, and takes that run's verdict for its
       levels check; with both bank runs of one build there, it may take
       either (run 98 took the 800 ps run for the mission's top). At 1.25 GHz a bank
       draws about 49.2 mW (3.94 mW of cells, 19.68 mW of SRAM Liberty
       power and eight SRAM adders of 3.2 mW) against 46.2 mW, so the
       top's drop would be about 1.99% while the check counted 1.88%, and
       a drop up to about 2.1% would pass.
     - high
     - Each top's configuration names its own grade's bank report for
       its bank macro, and each grade's design description gives its
       bench and power runs its own period. The top's grid is denser from
       the first layout, and the drop is given at both clocks.
     - each top's sign-off reading its own grade's bank report (run 99's
       logs: each bank counts with the 48.62 mW of its own run at 800 ps
       and with the 45.99 mW at 851 ps), and the top's IR figure at
       1.25 GHz beside the 851 ps one (1.65% and 1.56%, run 99)
   * - DR-32
     - Budgets scaled from the 70% rule give the bank 240 ps at 800 ps
       where it has 255 ps at 851 ps: release 1.2's bank then fails its
       training input (``trn_target_lo`` to its port register, +14.8 to
       -0.2 ps) and its static ``scan_in`` in mode ``func`` (+11.4 to
       -3.6 ps), while the top's worst response share is 527 of its
       560 ps.
     - medium
     - The 800 ps budgets come from the measured shares: the bank keeps
       255 ps, the top takes the rest, and the bank's scan inputs get a
       token budget in ``func`` as the top's do. The 851 ps budgets stay.
     - the bank's sign-off at 800 ps (runs 93 and 99: bank ports +20.4
       and +22.6 ps at both periods), the partition budget check at both
       periods (run 99)

Also raised and carried into the plan: the idle ratio at 1.175 GHz leaves
room for about 2.4 mW more leakage at SS, about what 32% SLVT adds, so the
idle limit bounds SLVT before the share limit does. The early term
register of the bank gates takes ``fe_ready`` and ``fe_redirect_valid``
in one cycle, about 245 um from the pins to bank 1's gate, which closes
only when that register is clocked from the balanced tree and not from
the gates' early branch.
