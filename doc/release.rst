Meander-BTB release 1.0.1
=========================

Release 1.0.1 of Meander-BTB is commit 1c8fc84.
It holds the frozen RTL of ``meander_btb`` and ``btb_bank``, with the
assertions that this release adds, its reference model and self-checking
bench, the constraints of both modes, the flow that builds both levels from
synthesis to GDS with scan, clock trees, routing and the ECO stage, the
sign-off configurations, and the hand-off views that ``make handoff``
builds. The LEF and Liberty views and pin tables of both levels are
committed under ``views/``. Release 1.0 was commit 77d5052.

Sign-off
--------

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
-------------------------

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
-----------------------------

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
---------------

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
