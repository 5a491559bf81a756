Hold repair of the top brought to its need
==========================================

Release 1.0.1 gave every path through a bank output a minimum delay of
70 ps, so that the top keeps the bank's output minimums. Its top carried
3,980 hold buffers against 2,390 in release 1.0, and in the budget
report's terms it gave 93.7 ps behind the responses, 119.6 ps behind
``trn_done`` and 125.8 ps behind ``sts_sweep``. With the budgets' own rule
(the least share, less the larger of 20% and 10 ps, rounded down to 5 ps,
must reach the bank's minimum of 20 or 25 ps) the need is 30 ps behind the
responses and 35 ps behind the other two.

Repaired paths of release 1.0.1
-------------------------------

The top's databases of run 81 were read again in the router, at FF, with
the flow's own parasitics. The response path from ``u_bank2/rsp0_l1_hit``
to ``u_xbar.first_hit0`` met its minimum delay by 24.4 ps after the clock
tree stage, with two hold buffers that gave 27.7 ps, and the flat run of
run 81 later read 165.5 ps of hold slack on it, 71 ps more than after the
tree. The buffers in between came at the global routes:

::

   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1994 hold buffers.

The repair started with a worst hold slack of +4.1 ps, 0.9 ps short of
the 5 ps margin at 5 ends, and put in 196 buffers in its first pass
without moving that figure. The router's hold repair pads by default the
ends that meet hold narrowly, as well as those that miss, and every stage
of the flow padded them again. That, not the 70 ps, put in most of the
1,590 buffers, and it put them where a path was nearest its minimum, so on
the paths behind the bank outputs above all.

Three more causes lie in the minimum itself. It used the larger budget of
25 ps plus the 10 ps margin for all three groups, where the rule gives 30
ps for the responses. It took the bank's clock-to-output from the flat
run (38 ps), whereas a minimum delay through a bank output counts the
view's. And it added 5 ps for the view against the flat run.

Fixes
-----

* Hold repair of the top buffers only the ends that miss the margin
  (``tools/meander_btb_hold.tcl``), and the routed top gets a hold repair
  of its own (``route_repair``), since ends that met the margin on the
  global routes can fall below it on the routed wires.
* Each output group has its own minimum, derived from the new bank's view
  in the top (run 82): the largest share of the view's clock-to-output past
  the bank's mean clock arrival of 146.1 ps at FF is 59.1 ps for the
  responses, 57.5 ps for ``trn_done`` and 53.9 ps for ``sts_sweep``. The
  minimum is the need less the 8 ps of hold uncertainty plus that share,
  rounded up: 82, 85 and 81 ps (constraints of both modes, "bank output
  minimums").
* Without padding the inputs missed hold in the flat run by up to 11.1 ps
  at FF: the flat run counts the top's port budgets from a bank register,
  whose early clock comes about 14 ps before that of the register that the
  top's own session takes. The inputs are repaired with 15 ps more hold in
  hand (``input_hold_in_hand``).
* The ECO stage takes out every hold buffer whose path keeps 12 ps of hold
  slack at every corner without it (``trim_hold_buffers``), one at a time
  with the timing brought up to date. With a margin of 5 ps the top missed
  the minimum through ``u_bank2/rsp0_l2_line[12]`` by 2.5 ps at sign-off,
  because the flow's bank view reads the outputs about 5 ps faster than the
  hand-off view, so the margin is 12 ps.

Results
-------

Figures of run 83, the record run of release 1.2 from a clean clone (its
layouts equal those of run 82, the working build): the own flat run and
budget check on the sign-off extraction, and the hold buffers counted in
the top's final DEF.

==============================  =============  =============  ===========
Item                            Release 1.0    Release 1.0.1  Release 1.2
==============================  =============  =============  ===========
hold buffers at the top         2,390          3,980          2,126
their area                      194.0 um2      319.8 um2      175.1 um2
least delay behind responses    20.6 ps        93.7 ps        55.6 ps
behind ``trn_done``             36.9 ps        119.6 ps       58.5 ps
behind ``sts_sweep``            18.0 ps        125.8 ps       68.2 ps
groups that keep the budgets    5 of 7         7 of 7         7 of 7
flat hold at FF                 +8.5 ps        +8.9 ps        +4.4 ps
==============================  =============  =============  ===========

Release 1.0's figures come from a rebuild of commit 77d5052 with the
sign-off extraction and the budget check of release 1.0.1, which reproduced
its committed budget document exactly. The top's timing groups at sign-off
read +42.5 ps of setup and +4.3 ps of hold (run 83).

What stays
----------

The top still gives 20 to 33 ps more than the need behind the bank
outputs. The minimums are derived from the view's clock-to-output, which
reads the bank's own share about 20 ps above the flat run's (59.1 against
36.3 ps at most for the responses), so a path that meets its minimum in
the view gives the flat run's need plus that difference. A minimum for
each pin, or a view whose share agrees with the flat run, would take the
rest; neither was tried. Of the hold buffers left at the top, most are on
the scan links and the input ports, not behind the bank outputs.
