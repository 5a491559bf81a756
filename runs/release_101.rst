Release 1.0.1 runs
==================

Run 48 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
5de4986, with ``build/`` linked to an empty cache folder, at 8 threads, on a
machine shared with other work. It took 86 minutes: the layouts of both
levels, a run of each level's parasitics alone for the hand-off views, the
bank's whole run, the top's whole run, whose DRC and mutants checks ended
39 and 42 minutes into it, and the own checks.

The verdict lines::

    SIGNOFF PASS btb_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS meander_btb: 30 passed; not applicable: frozen, antenna, faults, record
    PASS flat-timing: func shift at SS FF
    PASS scan shift through 16 chains, 9870 flip-flops, as planned
    PASS scan shift through 17 chains, 44101 flip-flops, as planned
    FIGURE unknown_control_outputs 0
    PASS idle_power_ratio 0.0860, idle 2.635 mW of full 30.650 mW, standard cells of the top and the four bank copies (limit 0.15)
    PASS min_output_delay responses: least 93.7 ps in u_bank2, derived 70 ps, constraints 20 ps (highest of both modes 20 ps)
    PASS min_output_delay status: least 125.8 ps in u_bank0, derived 100 ps, constraints 25 ps (highest of both modes 25 ps)

With ``--record`` the command compares nothing and writes its figures to
``signoff.csv``. The bank's figures equal those of release 1.0. The top's
moved with its minimum delays on the bank outputs:

====================================  ==============  ==============
Figure of ``meander_btb``             run 37 (1.0)    run 48
====================================  ==============  ==============
setup slack                           +28.9 ps        +28.1 ps
hold slack                            +8.9 ps         +8.9 ps
standard-cell area                    3,296.6 um2     3,458.7 um2
wire length                           266,991 um      269,246 um
exceptions                            19              21
excepted end points                   1,888           2,812
power (sign-off, SRAMs included)      202.56 mW       202.72 mW
mutants, default draw                 27/30, 19/20    28/30, 19/20
====================================  ==============  ==============

The rebuilt check found the committed views, written from the layouts built
in a working folder, equal to those of the clean checkout. Flat timing gives
+10.6 ps of setup at SS and +8.9 ps of hold at FF, with +12.8 ps of hold
inside each bank copy.

Run 49 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of the
release commit 1c8fc84, with an empty build folder, at 8 threads. It took
76 minutes. Both levels passed under the release bars with no pending row,
and the record check found every figure within its bound of run 48::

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
    PASS idle_power_ratio 0.0860, idle 2.635 mW of full 30.650 mW, standard cells of the top and the four bank copies (limit 0.15)

Its slack, area and own-check figures equal those of run 48, and so do the
partition budgets and timing classes that it wrote again: the clone had no
change after the run.
