Release 1.3.2 sign-off runs
===========================

Release 1.3.2 changes one place of the top's RTL: setting the
second-level bit of ``CTRL`` opens every bank's clock gate for the hold
count. The bank's RTL and layout are those of release 1.3. The top was
laid out again from synthesis against 800 ps, with the flow unchanged,
and judged at both grades.

Cause and test
--------------

With the second level disabled, lookup 1 of a same-bank window that
misses the first level waits in the bank's deferred register. The gate
of each bank took its activity from a sent lookup, the bank's reset, its
sweep, a flush and its training, and held it for 12 cycles. A deferred
read that waits for the second level outlasts that hold once the window
stream stops, and the ``CTRL`` write that enables the second level again
was not an activity term. The read was then made only when the next
lookup to that bank opened the gate, and it took that lookup's SRAM
cycle, so that lookup reported no second-level check.

``btb_xbar`` now registers, for each bank, the bit against the banks'
copy of it (``l2_rise``), and the register is an activity term of the
bank's gate. The gate assertion in ``meander_btb`` takes the first cycle
in which the bit is set as a reason.

The directed testbench's case ``l2_enable_deferred_fill`` trains a
window X -> Y of one bank and Y's taken branch, moves Y's line out of the
first level, disables the second level, sends the one window X -> Y,
stops the stream for 60 cycles, enables the second level and waits 40
more, then fetches at Y. On the RTL before the change it failed and the
eight other cases passed::

    ERROR 1848.372 ns l2_enable_deferred_fill: window from 02468ace0290 reported agreeing on win_chk2 in cycle t+7: the deferred read did not fill its line
    FAIL l2_enable_deferred_fill
    DIRECTED FAIL 1 of 9 cases

After the change, ``DIRECTED PASS 9 cases`` with no assertion message:
the window at Y is redirected at A on ``win_chk1`` in cycle t+6. Edges in
bank 2 after edge *L*, at which the core domain sets the bit (from a
probe in a scratch copy of the testbench, not committed):

======================================  ==================  ==================
Event                                   Before the change   After the change
======================================  ==================  ==================
bank's second-level enable register     *L*\ +49            *L*\ +3
deferred read takes the SRAM            *L*\ +50            *L*\ +4
fill writes the first level             *L*\ +55            *L*\ +9
bank clock edges during the stall       none                *L*\ +3 to *L*\ +15
======================================  ==================  ==================

Before the change the read ran at *L*\ +50 because the lookup at Y,
transferred in cycle *L*\ +48, opened the gate, and it took that lookup's
SRAM cycle. ``make check-bad-directed`` takes the term out of a copy of
``btb_xbar`` by sed and must see exactly this case fail. The released
early-term fault of ``make check-bad-gate-assertions`` was rebased on the
changed crossbar, and still fails its assertion in its three states.

Layout
------

The top's flow at 800 ps, the flow's own timing (SS setup, FF hold):

==========  ===========  ==========  ========  ===========================
Stage       Setup (ps)   Hold (ps)   Overflow  Router violations
==========  ===========  ==========  ========  ===========================
place       -12.9        -263.1      n/a       n/a
cts         -0.1         +5.3        n/a       n/a
grt         +17.0        +5.2        0         n/a
route       +25.1        +5.2        n/a       0
eco         +25.1        +2.8        n/a       0
==========  ===========  ==========  ========  ===========================

The tree builder made 301 buffers over 12 levels and 13.1 mm of wire,
with ``clk`` at 190.4 to 437.6 ps, against release 1.3.1's 298 buffers,
12 levels and 267.6 to 514.4 ps. The ECO stage took 294 of 1,672 hold
buffers out past their need and routed 238 nets again; the slew repair
of the scan enable tree routed 2 nets again. The committed bank views did
not change; the top's Liberty views, spare table and pictures did, and
its LEF and pin table did not (commit 1a60c47).

Run 105: checks alone on the working build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's slack, electrical and clocks checks alone, each
configuration with its own output folder, on the working build: PASS at
both tops, setup +79.4 ps at 851 ps and +28.4 ps at 800 ps, hold +3.6 ps
at FF, electrical 13 of 13.

Run 106: record run of commit 1a60c47
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
1a60c47 on the build folder of run 105, whose bank was built from an
empty build folder at release 1.3.1. make wrote the hand-off SDC files
again first; the bank runs took 22 minutes side by side, the top runs 34
minutes and the own checks 27 minutes.

=====================  ==============  ===========  ==========  =========  ==========
Configuration          Verdict         Setup (ps)   Hold (ps)   IR drop    Power (mW)
=====================  ==============  ===========  ==========  =========  ==========
``btb_bank``           SIGNOFF PASS    +8.9         +12.1       0.78%      45.99
``btb_bank_1250``      SIGNOFF PASS    +8.9         +12.1       0.83%      48.62
``meander_btb``        SIGNOFF PASS    +79.4        +3.6        1.56%      202.03
``meander_btb_1250``   SIGNOFF PASS    +28.4        +3.6        1.65%      213.90
=====================  ==============  ===========  ==========  =========  ==========

Each bank passed 29 checks and each top 30. The top's mutants check kept
the survivors of release 1.3 (28 of 30, 19 of 20 in control logic)::

    note: survivor 6 (all): rtl/btb_train.sv:271: u_train.head_bank[0] stuck at 0 in 'head_bank == 2'(b)', ...
    note: survivor 7 (all): rtl/btb_csr.sv:94: '~rst_n' stuck at 1, in the logic of u_csr.ctl_predictor_next
    note: survivor 104 (control): rtl/bank_l1.sv:250: '~flush' stuck at 1, in the logic of u_bank1.u_l1.write_enable

The recorded figures went to ``signoff.csv`` (commit 79f5c43). The bank's
equal release 1.3's. The top's clock reaches its registers at 391.9 ps
with 27.1 ps of skew (sign-off's clocks check), against 454.2 and 25.7 ps
in release 1.3.1.

Own checks of run 106, on its layouts:

* ``make flat-timing``: PASS, both modes at SS and FF at 851 and 800 ps;
  setup +65.8 ps at 851 ps (``u_bank3``'s scan lockup to
  ``scan_out[8]``) and +18.2 ps at 800 ps (a first-level selection in
  ``u_bank1``), hold +5.0 ps at FF at both (within ``u_check``'s scan
  chain), +12.2 ps inside each copy.
* ``make checks-power``: PASS, idle to full 9.42% at 1.175 GHz (2.776 of
  29.460 mW) and 9.25% at 1.25 GHz (2.893 of 31.290 mW); leakage 0.893 mW
  in all, 0.129 mW at the top and 0.190 to 0.192 mW a bank copy.
* ``make partition-budgets``: PASS at both periods, 7 of 7 groups; the top
  gives at least 49.2 ps behind the responses (derived 35), 52.7 ps behind
  ``trn_done`` and 54.3 ps behind ``sts_sweep`` (derived 40).
* ``make checks-vt``: SLVT 0% at both levels, LVT 12.1% of the bank's
  28,129 cells and 27.3% of the top's 20,582.
* ``make scan-shift``: PASS, 16 chains (9,870 flip-flops) and 17 chains
  (44,136, of which 78 on chain 16).
* ``make assertions``: 12 of 12 bench tests on the RTL with no assertion
  message, and the states testbench with the banks stopped in reset,
  with the predictor disabled, in idle and in the redirect stall.
* ``make check-contract``, ``make reset-x`` (0 unknown control outputs at
  both levels), ``make timing-classes``, ``make clock-tree``, the spare
  checks of both levels (608 and 475 spares), ``make gate-states`` and
  ``make check-handoff-sdc`` for both grades: PASS, and every bad input
  failed as it must. ``make signoff`` ended with no error.

The files that the run writes again (``runs/timing_classes.rst``,
``doc/partition_budgets.rst``, ``runs/clock_tree.rst``) were committed
with the recorded figures.

Run 107: release run of commit 79f5c43
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of the release
commit 79f5c43 with an empty build folder. The clone built both levels
and their hand-off views from commit 1a60c47 in 23 minutes (``make
handoff THREADS=8``) and was then pulled to 79f5c43, which changes no
input of the layouts; the layouts equal run 106's (the same final DEF of
each level). The bank runs took 22 minutes side by side, the top runs 31
minutes and the own checks 33 minutes. Every configuration passed
with the release bars and nothing pending:

=====================  ==============  ======  ======  ============================
Configuration          Verdict         Checks  Record  Levels
=====================  ==============  ======  ======  ============================
``btb_bank``           SIGNOFF PASS    30      28/28   n/a
``btb_bank_1250``      SIGNOFF PASS    30      28/28   n/a
``meander_btb``        SIGNOFF PASS    31      29/29   ``btb_bank`` says PASS
``meander_btb_1250``   SIGNOFF PASS    31      29/29   ``btb_bank_1250`` says PASS
=====================  ==============  ======  ======  ============================

The mission's top counted each bank with the 45.99 mW of the
``btb_bank`` run and the grade's top with the 48.62 mW of the
``btb_bank_1250`` run. Every figure equals run 106's.

Own checks of run 107, in the release run itself, on its layouts, with
the figures of run 106:

* ``make flat-timing``: PASS, both modes at SS and FF at 851 and 800 ps
  (setup +65.8 and +18.2 ps, hold +5.0 ps at FF).
* ``make partition-budgets``: PASS at both periods, 7 of 7 groups.
* ``make scan-shift``: PASS, 16 chains (9,870 flip-flops) and 17 chains
  (44,136).
* ``make reset-x``: PASS, 0 unknown control outputs at both levels.
* ``make checks-power``: PASS, 9.42% at 1.175 GHz and 9.25% at 1.25 GHz.
* ``make check-contract``: PASS at both levels against release 1.1's
  views.
* ``make checks-vt``, ``make timing-classes``, ``make clock-tree``, the
  spare checks of both levels, ``make assertions``, ``make gate-states``
  and ``make check-handoff-sdc`` for both grades: PASS, and every bad
  input failed as it must. ``make signoff`` ended with no error.

The files that the run writes again (``runs/timing_classes.rst``,
``doc/partition_budgets.rst``, ``runs/clock_tree.rst``) equal those
committed with the release commit; the clone had no change.

CI
--

``.ci/run`` in a fresh clone of commit 1a60c47 with an empty HOME: 27 of
27 steps passed in 18 minutes. ``directed`` passed 9 of 9 cases, and
``check-bad-directed`` saw each of its three faults fail exactly its
cases. The top's mutants in CI kept the same survivors. The same run on
commit bfecbf7, after the release commit and the records, also passed 27
of 27 steps in 18 minutes.

Not run: the directed testbench on the netlists. It runs on the RTL only.
