Release run
===========

Run 37 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 77d5052, with ``build/`` linked to an empty
cache folder, at 8 threads. It took 3,763 s in all: 3 minutes for both
layouts and the hand-off views, 16 minutes for the bank's sign-off run, 38
for the top's, of which DRC took 35, and 6 for the own checks.

The verdict lines::

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS btb_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        19 of 19 items passed, 0 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS meander_btb: 31 passed; not applicable: frozen, antenna, faults
    PASS flat-timing: func shift at SS FF
    PASS scan shift through 16 chains, 9870 flip-flops, as planned
    PASS scan shift through 17 chains, 44101 flip-flops, as planned
    FIGURE unknown_control_outputs 0
    PASS idle_power_ratio 0.0865, idle 2.648 mW of full 30.610 mW, standard cells of the top and four banks (limit 0.15)

Both runs applied the release bars with no pending row. Every figure of
both levels' reports equals that of run 36 on commit 080dec7, which differs
from the release commit only in the run records, so the layouts came out
the same from a clean checkout twice. The record check compared them with
``signoff.csv``. The timing classes and partition budgets that the run
wrote again equal the committed files, and the rebuilt check found the
committed views equal to the built ones. The figures are those of run 36
(``clean_run.rst``): setup +7.9 ps in the bank and +28.9 ps at the top,
hold +7.1 and +8.9 ps, flat setup +11.2 ps and hold +8.5 ps, IR drop 0.75%
and 1.87%, DRC on 36 of 165 and 162 of 806 windows.
