Bank output minimums held by the top
====================================

The bank's constraints assume that the top adds at least 25 ps of delay
behind ``trn_done`` and ``sts_sweep``, and 20 ps behind the responses,
counted from the mean clock arrival at the bank's registers. In release 1.0
the top gave 18.0 ps behind ``sts_sweep`` in ``u_bank1`` and 20.6 ps behind
``rsp0_l2_line[11]`` in ``u_bank2`` at FF. The top's own analysis holds its
capture registers against the bank's timing view, which knows nothing of
the budget, so nothing kept these minimums. Flat hold on the two paths was
+45.7 ps and +42.6 ps.

Fix
---

Lowering the bank's output minimums to the derived figures had been tried
in runs 29 to 31, and the top rebuilt against that bank failed flat timing.
The top now holds the minimums instead. Its constraints give every path
from a bank output a minimum delay of 70 ps, and its hold repair closes it.
The view launches an output at the bank's clock pin, so the figure is the
largest budget (25 ps), plus the bank's own clock-to-output past its mean
arrival at FF (38.1 ps at most, over the 1.0 flat run), plus the 10 ps
margin of the derivation, less the 8 ps of hold uncertainty that the
check adds again, plus 5 ps for the view, which reads these paths about
3 ps faster than flat timing. On the 1.0 layout 16 end points missed it,
by up to 25.2 ps.

Flat timing leaves the minimum out, because the bank's own paths stand in
its place there. The partition budget report now fails a group whose
minimum in either mode lies above the figure that the flat run derives,
and ``make check-bad-partition-budgets`` sees it fail on the 1.0 figures
(``tests/cases/partition_budgets_release``) for the responses and the
status group.

Results
-------

Run 38 is the top rebuilt with the new constraints (the bank unchanged),
the sign-off command's timing group on it (``--only timing``) and the own
flat timing and budget report on its layout with the bank's whole run of
release 1.0.

=====================================  ==============  ==============
Figure                                 1.0 (run 37)    run 38
=====================================  ==============  ==============
top sign-off setup (SS)                +28.9 ps        +28.1 ps
top sign-off hold (FF)                 +8.9 ps         +8.9 ps
top flow setup at finish               +24.4 ps        +23.6 ps
top hold buffers                       2,390           3,980
top standard-cell area (flow)          62,160 um2      62,322 um2
flat setup, func SS                    +11.2 ps        +10.6 ps
flat hold, func FF                     +8.5 ps         +8.9 ps
flat hold inside each copy, func FF    +12.8 ps        +12.8 ps
least share behind the responses       20.6 ps         93.7 ps
least share behind ``trn_done``        36.9 ps         119.6 ps
least share behind ``sts_sweep``       18.0 ps         125.8 ps
=====================================  ==============  ==============

Synthesis and placement came out equal to the release's, so the tree is the
same. The top's hold repair took every path from a bank output well past
the minimum: the responses' shares moved by about 80 ps each, and the top
took 1,590 more hold buffers. The repair at the tree and global-route
stages raises every end point near its margin, not only those that miss,
and 532 end points fell under it at the tree stage against 345 before.
The cost is 162 um2 of area (0.26%) and about 0.8 ps of setup.

The input groups keep their minimums without help from the top: lookups
33.9 ps, training 29.6 ps, control 27.6 ps and reset 37.9 ps at the least,
which derive 20, 15, 15 and 25 ps against constraints of 20, 10, 15 and
15 ps. Control has no margin left beyond the derivation's own.

Not checked here: the whole sign-off runs, which follow in the release runs.
