Release 1.3.1 sign-off runs
===========================

Release 1.3.1 changes two places of the top's RTL in training: a request
accepted at the flush edge F is counted in its hints or in
``TRAIN_DROPPED``, and a training reads and compares both region copies
before it skips its write. The bank's RTL and layout are those of
release 1.3. The top was laid out again from synthesis against 800 ps,
with the flow unchanged, and judged at both grades.

Cause and test
--------------

In ``btb_train`` the term that keeps a request out of the queue while a
flush takes effect (``~flush_active``) also gated the five event
registers. A request accepted at edge F sits in the pin register in the
cycle that holds the flush, so its hints and its drop were counted
nowhere, while a request accepted one edge earlier was counted. In
``btb_region`` the training read enabled copy 0 alone and compared it,
so an entry whose copy 1 held other bits from power-up was never written,
and block B expanded its targets through those bits.

The directed testbench (``tb/meander_btb_directed_tb.sv``, ``make
directed``) presents requests at edges F-1 and F, with the edge taken
from the control port's flush signals and counted again from the bus,
and loads the two region copies of one entry with different bits. On the
RTL before the change it failed the three cases and passed the five
control cases::

    ERROR 408.480 ns region_copy1_differs: corrected window next 2555a1234962 with VA[47:14] 2555a1234, expected 25a5a1234962 with VA[47:14] 25a5a1234
    FAIL region_copy1_differs
    ERROR 900.939 ns hint_at_flush_edge: HINT_MISPREDICT reads 0, expected 1
    FAIL hint_at_flush_edge
    ERROR 1497.189 ns reserved_at_flush_edge: TRAIN_DROPPED reads 0, expected 1
    FAIL reserved_at_flush_edge
    DIRECTED FAIL 3 of 8 cases

After the change, ``DIRECTED PASS 8 cases``. ``make check-bad-directed``
puts each fault back into a copy of its file and must see exactly its
cases fail. The locked bench passed 16 of 16 items with coverage on the
changed RTL (the sign-off command's lock, design, bench and coverage
checks alone).

Layout
------

The top's flow at 800 ps, the flow's own timing (SS setup, FF hold):

==========  ===========  ==========  ========  ===========================
Stage       Setup (ps)   Hold (ps)   Overflow  Router violations
==========  ===========  ==========  ========  ===========================
place       -6.2         -263.1      n/a       n/a
cts         -5.8         +5.1        n/a       n/a
grt         +2.1         +5.2        0         n/a
route       +11.8        +5.1        n/a       0
eco         +10.8        +3.7        n/a       0
==========  ===========  ==========  ========  ===========================

The ECO stage took 412 of 2,029 hold buffers out past their need and
routed 305 nets again; the slew repair of the scan enable tree changed no
net. The bank rebuilt from an empty build folder to the same views as
release 1.3's, so the committed bank views did not change; the top's
Liberty views and spare table did, and its LEF and pin table did not.

Run 101: checks alone on the working build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's slack, electrical and clocks checks alone, each
configuration with its own output folder, on the working build of commit
ef33739: PASS at both tops, setup +59.9 ps at 851 ps and +8.9 ps at
800 ps, hold +4.6 ps, electrical 13 of 13.

Run 102: record run of commit ef33739
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
ef33739 with an empty build folder. The layouts and hand-off views took
24 minutes, the bank runs 22 minutes side by side, the top runs 31
minutes and the own checks 31 minutes.

=====================  ==============  ===========  ==========  =========  ==========
Configuration          Verdict         Setup (ps)   Hold (ps)   IR drop    Power (mW)
=====================  ==============  ===========  ==========  =========  ==========
``btb_bank``           SIGNOFF PASS    +8.9         +12.1       0.78%      45.99
``btb_bank_1250``      SIGNOFF PASS    +8.9         +12.1       0.83%      48.62
``meander_btb``        SIGNOFF PASS    +59.9        +4.6        1.56%      202.06
``meander_btb_1250``   SIGNOFF PASS    +8.9         +4.6        1.65%      213.89
=====================  ==============  ===========  ==========  =========  ==========

Each bank passed 29 checks and each top 30. The top's mutants check kept
the survivors of release 1.3 (28 of 30, 19 of 20 in control logic)::

    note: survivor 6 (all): rtl/btb_train.sv:271: u_train.head_bank[0] stuck at 0 in 'head_bank == 2'(b)', ...
    note: survivor 7 (all): rtl/btb_csr.sv:94: '~rst_n' stuck at 1, in the logic of u_csr.ctl_predictor_next

The recorded figures went to ``signoff.csv`` (commit 53c0a5d). The bank's
equal release 1.3's. The top's clock reaches its registers at 454.2 ps
with 25.7 ps of skew (sign-off's clocks check), against 385.2 and 36.2 ps
in release 1.3. The tree is 69 ps deeper with the same settings, and
every slack above includes it (run 104 below).

Own checks of run 102, on its layouts:

* ``make flat-timing``: PASS, both modes at SS and FF at 851 and 800 ps;
  setup +64.7 ps at 851 ps (``u_bank1``'s scan lockup to ``scan_out[0]``)
  and +13.7 ps at 800 ps (``rst_n`` to ``u_xbar.ready_gate[3]``), hold
  +4.8 ps at FF at both (within ``u_issue``'s scan chain), +12.2 ps
  inside each copy.
* ``make checks-power``: PASS, idle to full 9.25% at 1.175 GHz (2.731 of
  29.520 mW) and 9.05% at 1.25 GHz (2.837 of 31.350 mW); leakage 0.898 mW
  in all, 0.134 mW at the top and 0.190 to 0.192 mW a bank copy.
* ``make partition-budgets``: PASS at both periods, 7 of 7 groups; the top
  gives at least 55.6 ps behind the responses (derived 40), 59.8 ps behind
  ``trn_done`` and 62.2 ps behind ``sts_sweep`` (derived 45).
* ``make checks-vt``: SLVT 0% at both levels, LVT 12.1% of the bank's
  28,129 cells and 28.3% of the top's 20,375.
* ``make scan-shift``: PASS, 16 chains (9,870 flip-flops) and 17 chains
  (44,132, of which 78 on chain 16).
* ``make check-contract``: PASS at both levels against release 1.1's
  views (450 of 450 top pins with the old shapes).
* ``make reset-x`` (0 unknown control outputs at both levels), ``make
  timing-classes``, ``make clock-tree``, the spare checks of both levels
  (608 and 475 spares), ``make assertions``, ``make gate-states`` and
  ``make check-handoff-sdc`` for both grades: PASS, and every bad input
  failed as it must. ``make signoff`` ended with no error.

The files that the run writes again (``runs/timing_classes.rst``,
``doc/partition_budgets.rst``, ``runs/clock_tree.rst``) were committed
with the recorded figures.

Run 103: release run of commit 53c0a5d
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of the release
commit 53c0a5d with an empty build folder. The layouts and hand-off views
took 24 minutes, the bank runs 22 minutes side by side, the top runs 33
minutes and the own checks 27 minutes. Every configuration passed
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
``btb_bank_1250`` run. Every figure equals run 102's.

Own checks of run 103, in the release run itself, on its layouts, with
the figures of run 102:

* ``make flat-timing``: PASS, both modes at SS and FF at 851 and 800 ps
  (setup +64.7 and +13.7 ps, hold +4.8 ps at FF).
* ``make partition-budgets``: PASS at both periods, 7 of 7 groups.
* ``make scan-shift``: PASS, 16 chains (9,870 flip-flops) and 17 chains
  (44,132).
* ``make reset-x``: PASS, 0 unknown control outputs at both levels.
* ``make checks-power``: PASS, 9.25% at 1.175 GHz and 9.05% at 1.25 GHz.
* ``make check-contract``: PASS at both levels against release 1.1's
  views.
* ``make checks-vt``, ``make timing-classes``, ``make clock-tree``, the
  spare checks of both levels, ``make assertions``, ``make gate-states``
  and ``make check-handoff-sdc`` for both grades: PASS, and every bad
  input failed as it must. ``make signoff`` ended with no error.

The files that the run writes again (``runs/timing_classes.rst``,
``doc/partition_budgets.rst``, ``runs/clock_tree.rst``) equal those
committed with the release commit; the clone had no change.

Run 104: release 1.3's top to its clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make meander_btb-cts THREADS=8`` in a clone of commit f35f547 with the
bank's build folder of this release (the same bank), to compare the tree
builder's reports of both tops:

=======  =============  =============  ======  ========  ====================
Top      Setup at cts   Clock buffers  Levels  Wire      ``clk`` latency
=======  =============  =============  ======  ========  ====================
1.3      +1.8 ps        305            14      13.3 mm   184.0 to 438.3 ps
1.3.1    -5.8 ps        298            12      13.0 mm   267.6 to 514.4 ps
=======  =============  =============  ======  ========  ====================

Both trees hold 4,596 sinks of ``clk``, balanced with the same settings.
The tree of release 1.3.1 starts about 80 ps later at every sink, the
bank clock pins with it, with fewer levels and buffers, so the delay
lies in its trunk. Why the builder chose that trunk for the new placement
was not found.

CI
--

``.ci/run`` in a fresh clone of commit ef33739 with an empty HOME: 27 of
27 steps passed in 19 minutes, beside the record run's layouts. The flow
gate took the bank's router count from the route stage, since its ECO
stage did not route, and the top's from the ECO stage; ``directed`` and
``check-bad-directed`` passed.

Release 1.3 against release 1.3.1
---------------------------------

Run 99 against run 102, slacks in ps:

==========================================  ====================  ====================
Item                                        1.3                   1.3.1
==========================================  ====================  ====================
top setup at 851, 800 ps                    +81.2, +30.2          +59.9, +8.9
top hold at FF                              +1.1                  +4.6
flat setup at 851, 800 ps                   +46.4, +18.2          +64.7, +13.7
flat hold at FF                             +4.7                  +4.8
synthesized top cells                       15,517                15,616
top cells placed, area                      20,161, 3,388.5 um2   20,375, 3,376.5 um2
top hold buffers                            1,503                 1,617
top wire length                             277,410 um            278,213 um
top clock insertion, skew                   385.2, 36.2 ps        454.2, 25.7 ps
top power, 851 and 800 ps                   202.21, 214.04 mW     202.06, 213.89 mW
idle to full, 1.175 and 1.25 GHz            9.54%, 9.35%          9.25%, 9.05%
top LVT share                               30.1%                 28.3%
==========================================  ====================  ====================

Not run: the directed testbench on the netlists. It runs on the RTL only.
