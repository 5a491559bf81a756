Whole run from a clean checkout
===============================

Run 36 is ``make signoff`` in a fresh clone of commit 080dec7 with
``build/`` linked to an empty cache folder, at 8 threads. It built both
levels from synthesis to GDS, the bank's views and the hand-off views, ran
the whole sign-off command at each level and then the own checks. The first
call, with ``SIGNOFF_FLAGS="--release --record"``, stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``, so the record was written in this run with
``--record`` alone, and the release run follows on the commit that holds
it. The layouts were built once, in the first call, in 5 minutes. The
sign-off runs and own checks took 3,430 s: 17 minutes for the bank, 38 for
the top, of which DRC took 35, and 2 for the own checks.

The verdict lines::

    SIGNOFF PASS btb_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS meander_btb: 30 passed; not applicable: frozen, antenna, faults, record
    PASS flat-timing: func shift at SS FF
    PASS scan shift through 16 chains, 9870 flip-flops, as planned
    PASS scan shift through 17 chains, 44101 flip-flops, as planned
    FIGURE unknown_control_outputs 0
    PASS idle_power_ratio 0.0865, idle 2.648 mW of full 30.610 mW, standard cells of the top and four banks (limit 0.15)

Record is not applicable in a run that writes it. The bank's levels check
has no hardened block below it.

=================================  =====================  =====================
Figure                             ``btb_bank``           ``meander_btb``
=================================  =====================  =====================
setup slack, worst mode, SS        +7.9 ps (func)         +28.9 ps
hold slack, worst mode and corner  +7.1 ps (shift, SS)    +8.9 ps
hold slack, func, FF               +9.5 ps                +8.9 ps
static IR drop (VDD)               0.75%                  1.87%
power (the command's figure)       46.16 mW               202.56 mW
DRC windows checked                36 of 165              162 of 806
router violations, DRC, LVS        0, pass, pass          0, pass, pass
mutants, all and control           30/30, 20/20           27/30, 19/20
lines and branches covered         100%, 100%             100%, 100%
cells (synthesized)                22,332                 15,262
die area                           14,514 um2             75,580 um2
=================================  =====================  =====================

Flat timing over both levels: setup +11.2 ps at SS in mode ``func``
(inside ``u_bank0``, ``u_l1.choice_select[13]`` to ``u_l1.write_line[36]``),
hold +8.5 ps at FF (top ``scan_in[1]``), hold inside each bank copy
+12.8 ps at FF and across each boundary +42.6 to +59.0 ps. The bank clock
pins arrive 2.8 ps apart at SS and 5.4 ps at FF. The reports of the timing
classes and of the partition budgets, written again by this run, equal the
committed ones. The command's figures are in ``signoff.csv``.

The hand-off views were built in the same clone, and the rebuilt check
found the committed LEF and Liberty views and pin tables equal to them at
both levels.
