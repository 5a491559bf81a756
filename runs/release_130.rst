Release 1.3 sign-off runs
=========================

Run 93: record
--------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of
commit 49c2c7d inside the project's folder, with an empty build folder.
Both levels were laid out from the RTL against 800 ps, and each
configuration judged the one build. The bank runs took 25 minutes side by
side and the top runs 37 minutes.

=====================  ==============  ===========  ==========  =========  ==========
Configuration          Verdict         Setup (ps)   Hold (ps)   IR drop    Power (mW)
=====================  ==============  ===========  ==========  =========  ==========
``btb_bank``           SIGNOFF PASS    +8.9         +12.1       0.78%      45.99
``btb_bank_1250``      SIGNOFF PASS    +8.9         +12.1       0.83%      48.62
``meander_btb``        SIGNOFF FAIL    +88.2        +2.0        1.54%      202.18
``meander_btb_1250``   SIGNOFF FAIL    +37.2        +2.0        1.62%      214.01
=====================  ==============  ===========  ==========  =========  ==========

Both tops failed the crossings check alone::

    FAIL  crossings    6 of 7 items passed, 146 s
            fail unlisted/func: 24 crossings with no [[crossing]] entry:
            u_ahb.req_addr[5] (ahb_clk) to u_xbar.ready_gate[3] (clk),
            u_ahb.req_wdata[0] (ahb_clk) to ...

The early term registers take the predictor bit that a CTRL write loads,
from the AHB side's held address, direction and write data, in the same
cycle as CTRL itself. Commit d79b4dd adds them to the held-bus crossing's
entry; the crossings check then passed alone on the same build (7 of 7).
The grade's top counted each bank copy with the 48.62 mW of the
``btb_bank_1250`` run (``note: each btb_bank counts with the 48.62 mW of its
own run``), the mission's top with the 45.99 mW of ``btb_bank``. The
recorded figures of all four configurations went to ``signoff.csv``
(commit 507b55d).

Own checks of run 93, on its layouts:

* ``make flat-timing``: PASS, both modes at SS and FF at 851 and 800 ps;
  setup +67.8 ps at 851 ps (bank 3's scan lockup to ``scan_out[8]``) and
  +18.2 ps at 800 ps (``u_bank0`` first-level selection), hold +3.8 ps
  at FF at both (``trn_data[63]`` to ``u_train.request[63]``).
* ``make checks-power``: PASS, idle to full 9.41% at 1.175 GHz (2.793 of
  29.670 mW) and 9.24% at 1.25 GHz (2.910 of 31.500 mW); leakage 0.899 mW
  in all, 0.135 mW at the top and 0.190 to 0.192 mW a bank copy.
* ``make partition-budgets``: PASS at both periods, 7 of 7 groups.
* ``make checks-vt``: SLVT 0% at both levels, LVT 12.1% of the bank's
  cells and 29.1% of the top's.
* ``make timing-classes``, ``make clock-tree``, ``make scan-shift`` (16
  and 17 chains), ``make reset-x`` (0 unknown control outputs at both
  levels), the spare checks at both levels,
  ``make assertions`` (12 of 12 bench tests, banks stopped in the four
  states, the redirect case among them) and ``make gate-states``: PASS.
  Their bad inputs failed as they must.
* ``make check-handoff-sdc``: PASS for both grades, in both modes at
  SS, TT and FF.
* ``make check-contract``: FAIL on the top's supply pins, its listed miss::

      FAIL pin_shapes meander_btb: 448 of 450 pins with the old shapes
      (1770 rectangles on M1, M2, M4, M6, M7, M8); first VDD: old M8 (0 7)
      (0.04 9), M8 (0 13.4) (0.04 15.4), ... new M7 (2.796 0)
      (3.404 0.032), M7 (2.796 251.068) (3.404 251.1), ...

  The bank's view and the top's 448 signal pins, their order and the
  outline pass. The LEF view's supply pins are the grid's strap ends at
  the die's edges, which the denser M8 pitch and the M7 straps over the
  banks moved.

Run 94: release
---------------

``make -j3 signoff SIGNOFF_FLAGS=--release THREADS=8`` in a clean clone
of the release candidate inside the project's folder, with an empty build
folder; the layouts and hand-off views were built from commit 5568fbb,
and the clone was brought to the release commit 507b55d, which adds the
crossings entry and the recorded figures and changes no input of a
layout, before the sign-off runs began.
The clone rebuilt the top's extraction, its hand-off views and its
hand-off SDC after the pull, since the crossings entry is in the top's
configuration, which that extraction's stamp reads; the layouts were not
rebuilt. Every configuration passed with the release bars, each figure
equal to run 93's:

=====================  ==============  ======  ======  ============================
Configuration          Verdict         Checks  Record  Levels
=====================  ==============  ======  ======  ============================
``btb_bank``           SIGNOFF PASS    30      28/28   n/a
``btb_bank_1250``      SIGNOFF PASS    30      28/28   n/a
``meander_btb``        SIGNOFF PASS    31      29/29   ``btb_bank`` says PASS
``meander_btb_1250``   SIGNOFF PASS    31      29/29   ``btb_bank_1250`` says PASS
=====================  ==============  ======  ======  ============================

The grade's top read ``build/signoff/btb_bank_1250/report.json`` for its
levels check and counted each bank with that run's 48.62 mW; the
mission's top read ``build/signoff/btb_bank/report.json`` and 45.99 mW.
Nothing was pending. The bank runs took 25 minutes side by side and the
top runs about 40 minutes.

CI
--

``.ci/run`` in a fresh clone of commit 507b55d with an empty HOME: 24 of
25 steps passed in 24 minutes. ``check-contract-committed`` failed on the
top's supply pins, the listed miss of the contract check; every other
step, the bench, mutants, flow at full size, flow gate, early runs,
equivalence, layout checks, assertions with the redirect case and every
bad input, passed.

Own checks of run 94, in the release run itself, on its layouts:

* ``make flat-timing``: PASS, both modes at SS and FF at 851 and 800 ps.
* ``make partition-budgets``: PASS at both periods.
* ``make scan-shift``: PASS, 16 chains (9,870 flip-flops) and 17 chains
  (44,132).
* ``make reset-x``: PASS, 0 unknown control outputs at both levels.
* ``make checks-power``: PASS, 9.41% at 1.175 GHz and 9.24% at 1.25 GHz.
* ``make checks-vt``, ``make timing-classes``, ``make clock-tree``, the
  spare checks of both levels, ``make assertions``, ``make gate-states``
  and ``make check-handoff-sdc`` for both grades: PASS, with the same
  figures as run 93, and every bad input failed as it must.
* ``make check-contract``: FAIL on the top's supply pins, as in run 93,
  the listed miss; the bank and the top's signal pins, order and outline
  pass. ``make signoff`` therefore ended with status 2.

The files that the run writes again (``runs/timing_classes.rst``,
``doc/partition_budgets.rst``, ``runs/clock_tree.rst``) equal those of
run 93.
