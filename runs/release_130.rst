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

The top's supply pins and the second cut
----------------------------------------

Runs 93 and 94 signed off commit 507b55d, whose top missed the contract
with release 1.1 on its supply pins. The layout was made again with the
pins of release 1.1, and release 1.3 is cut again from it.

Run 95: the top's grid with release 1.1's pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit f2635e1 in the working build: the M8 straps at 6.4 um again and
the M7 straps over the banks ending at their last via short of the die's
south and north edges (424 straps, 424 pin shapes removed). The top was
laid out again from synthesis; the bank's grid stage wrote the same
database as before, so the bank was not laid out again. The flow gave
+31.6 ps of setup at 800 ps and +4.3 ps of hold. The contract check
passed on the new LEF view (450 of 450 pins with release 1.1's shapes,
1338 rectangles on M1, M2, M4, M6 and M8). The sign-off command's checks
alone, each with its own output folder:

================================  ==============================================
Check                             Result
================================  ==============================================
ir, ``meander_btb``               PASS, 1.56% VDD (9.84 mV at ``u_bank1``), 1.25% VSS
ir, ``meander_btb_1250``          PASS, 1.65% VDD (10.40 mV at ``u_bank1``), 1.32% VSS
slack, ``meander_btb``            PASS, setup +78.3 ps, hold +1.1 ps (FF, ``u_bank2``
                                  response to ``u_xbar.first_slots0[12]``)
slack, ``meander_btb_1250``       PASS, setup +27.3 ps (``rst_n`` to
                                  ``u_xbar.ready_gate[3]``), hold +1.1 ps
grid, lvs, drc (``meander_btb``)  PASS (drc on the command's 162 windows)
================================  ==============================================

Run 96: record run of commit f2635e1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
f2635e1 inside the project's folder, with an empty build folder. Both
banks gave SIGNOFF PASS (29 checks each), with the figures of run 93.
Both tops failed the electrical check::

    FAIL  electrical   11 of 13 items passed, 401 s
            fail slew/func/SS: 5 pins over; worst
            u_check.stage_valid[3]$_SDFF_PP0_/SE 0.331 ns (at most 0.32),
            u_check.ev_redirect_l1$_SDFF_PP0_/SE 0.3309 ns (at most 0.32)
            fail slew/shift/SS: 5 pins over; ...

Every other check that had ended passed (25 of each top's checks); the
run was stopped before the tops' mutants check and the own checks, since
the layout had to change. The five pins hang on a BUFx3 of the scan
enable tree that drives 20 pins over 140 um. Both modes hold ``scan_en``
at a constant, and the timer gives a net that carries a constant no slew:
the flow's design repairs read these pins at 85 ps, where sign-off's
electrical check, which judges the tree's real slew, read 331 ps. Run 93's
layout had passed the same check with its own placement of that tree.

Run 97: slew repair at the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 305e1a5 in the working build: the ECO stage releases the constant
on ``scan_en``, repairs the routed wires' slew with 5% in hand (the flow's
extraction read the worst pin at 326 ps, 5 ps under sign-off's), routes
the three changed nets again and restores the constant. It added one
buffer and resized one cell. The bank's ECO stage wrote the same
database. The flow gave +31.6 ps and +4.8 ps of hold. The sign-off
command's electrical and slack checks alone passed on both tops: no pin
over its slew limit (worst 251 ps at SS), setup +81.2 ps at 851 ps and
+30.2 ps at 800 ps, hold +1.1 ps at FF.

The machine that held runs 95 to 97 and their build folders was replaced
before the record run; every later run builds from the committed files.

Run 98: record run of commit 305e1a5, stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
305e1a5 inside the project's folder, with an empty build folder. Both
banks gave SIGNOFF PASS (29 checks each) with the figures of run 93, and
each top had passed 26 checks, electrical among them (13 of 13), when the
run was stopped. The mission's top had counted each bank copy with the
power of the grade's bank run::

    PASS  power        4 of 4 items passed, 692 s
            note: each btb_bank counts with the 48.62 mW of its own run

Both bank runs judge the same GDS and RTL, and the mission's
configuration named no report, so the command chose between the two
under ``build/signoff`` and took the 800 ps run's; in run 93 it had
taken the 851 ps run's 45.99 mW. The recorded power of the
mission's top would have counted 2.6 mW a bank copy too many. Commit
04424ef names ``build/signoff/btb_bank/report.json`` in the mission's
configuration, as the grade's names its own, and the generator of the
grade's configuration swaps that path, which leaves the generated
configuration unchanged (``make check-grade-configs``).

CI on commit 305e1a5, in a fresh clone with an empty HOME: 25 of 25
steps passed in 26 minutes, ``check-contract-committed`` among them.

Run 99: record run of commit 04424ef
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j3 signoff SIGNOFF_FLAGS=--record`` in the clean clone of run 98,
brought to commit 04424ef, with run 98's build folder. The stamps rebuilt
the mission's top's extraction, hand-off views and hand-off SDC, since
that extraction's stamp reads the top's configuration; no layout was
rebuilt. The bank runs took 32 minutes side by side, the top runs 58
minutes and the own checks 27 minutes.

=====================  ==============  ===========  ==========  =========  ==========
Configuration          Verdict         Setup (ps)   Hold (ps)   IR drop    Power (mW)
=====================  ==============  ===========  ==========  =========  ==========
``btb_bank``           SIGNOFF PASS    +8.9         +12.1       0.78%      45.99
``btb_bank_1250``      SIGNOFF PASS    +8.9         +12.1       0.83%      48.62
``meander_btb``        SIGNOFF PASS    +81.2        +1.1        1.56%      202.21
``meander_btb_1250``   SIGNOFF PASS    +30.2        +1.1        1.65%      214.04
=====================  ==============  ===========  ==========  =========  ==========

Each bank passed 29 checks and each top 30, the levels check among them.
The mission's top counted each bank copy with the 45.99 mW of the
``btb_bank`` run (``note: each btb_bank counts with the 45.99 mW of its own
run``), the grade's top with the 48.62 mW of ``btb_bank_1250``. The
recorded figures went to ``signoff.csv`` (commit f35f547); the bank's are
run 93's, and the top's moved with its new layout: 3,388.5 um2 of cells
(3,384.0), 277,410 um of wire (276,210), 20,161 cells placed (20,377),
1,503 hold buffers (1,550). The top's clock reaches its registers at
385.2 ps with 36.2 ps of skew (sign-off's clocks check; 409 ps and
24.3 ps in run 93).

Own checks of run 99, on its layouts:

* ``make flat-timing``: PASS, both modes at SS and FF at 851 and 800 ps;
  setup +46.4 ps at 851 ps (``u_bank1``'s scan lockup to ``scan_out[0]``)
  and +18.2 ps at 800 ps (``u_bank1`` first-level selection), hold +4.7 ps
  at FF at both (``u_check`` to a scan input of ``u_issue``), +12.2 ps
  inside each copy.
* ``make checks-power``: PASS, idle to full 9.54% at 1.175 GHz (2.832 of
  29.700 mW) and 9.35% at 1.25 GHz (2.949 of 31.540 mW); leakage 0.904 mW
  in all, 0.140 mW at the top and 0.190 to 0.192 mW a bank copy.
* ``make partition-budgets``: PASS at both periods, 7 of 7 groups; the top
  gives at least 50.2 ps behind the responses (derived 40).
* ``make checks-vt``: SLVT 0% at both levels, LVT 12.1% of the bank's
  cells and 30.1% of the top's.
* ``make check-contract``: PASS at both levels, 0 items failed against
  release 1.1's views.
* ``make timing-classes``, ``make clock-tree``, ``make scan-shift`` (16
  and 17 chains), ``make reset-x`` (0 unknown control outputs at both
  levels), the spare checks at both levels, ``make assertions``, ``make
  gate-states`` and ``make check-handoff-sdc`` for both grades: PASS, and
  every bad input failed as it must. The files that the run writes again
  (``runs/timing_classes.rst``, ``doc/partition_budgets.rst``,
  ``runs/clock_tree.rst``) take the top's new figures.

Run 100: release run of commit f35f547
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j3 signoff SIGNOFF_FLAGS=--release`` in a clean clone of the
release commit f35f547 inside the project's folder. Its build folder was
laid out in that clone from commit 305e1a5 with an empty build folder
(``make handoff``), and the clone was brought to 04424ef, which rebuilt
the mission's top's extraction and hand-off views, and then to f35f547,
which adds the recorded figures and changes no input of a layout, before
the sign-off runs began. Every configuration passed with the release
bars and nothing pending:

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
``btb_bank_1250`` run. The bank runs took 36 minutes side by side and the
top runs 56 minutes; CI of commit 8304e98 ran beside the last 10
minutes of the bank runs and the first 20 of the top runs.

Own checks of run 100, in the release run itself, on its layouts, with
the figures of run 99:

* ``make flat-timing``: PASS, both modes at SS and FF at 851 and 800 ps
  (setup +46.4 and +18.2 ps, hold +4.7 ps at FF).
* ``make partition-budgets``: PASS at both periods, 7 of 7 groups.
* ``make scan-shift``: PASS, 16 chains (9,870 flip-flops) and 17 chains
  (44,132).
* ``make reset-x``: PASS, 0 unknown control outputs at both levels.
* ``make checks-power``: PASS, 9.54% at 1.175 GHz and 9.35% at 1.25 GHz.
* ``make check-contract``: PASS at both levels against release 1.1's
  views.
* ``make checks-vt``, ``make timing-classes``, ``make clock-tree``, the
  spare checks of both levels, ``make assertions``, ``make gate-states``
  and ``make check-handoff-sdc`` for both grades: PASS, and every bad
  input failed as it must. ``make signoff`` ended with no error.

The files that the run writes again (``runs/timing_classes.rst``,
``doc/partition_budgets.rst``, ``runs/clock_tree.rst``) equal those of
run 99, committed after the release commit; the clone had no other
change.

CI
~~

``.ci/run`` in a fresh clone of commit 8304e98, which follows the release
commit with run records and documents only, with an empty HOME: 25 of 25
steps passed in 30 minutes, ``check-contract-committed`` among them.
