Release 1.2
===========

Release 1.2 lays both levels out again with spare cells, takes the
loadable counters into the RTL and brings the top's hold repair near its
need. Three runs decided it.

Run 82 was the working build, in which the layouts were made and judged
stage by stage: the bank's sign-off groups (placement, structure, equiv,
rtl, crossings, electrical, slack, exceptions, constrained, clocks, sdc)
with spares, the top's groups after each change of its hold repair, and the
flat run and budget check on the sign-off extraction. The top's last
layout before the ECO stage took hold buffers past their need read +2.6 ps
of hold at sign-off and -11.1 ps flat, on input ports:

::

   FAIL hold/func/FF   -11.1 ps, fe_redirect_pc[43] to u_issue.fe_pc[43]$_DFFE_PP_/D

The flat run takes the port budgets from a bank register whose early clock
comes about 14 ps before the top's own reference, so the inputs got 15 ps
more hold in hand. The first ECO stage that trimmed buffers to a 5 ps
margin then missed a bank output's minimum at sign-off:

::

   fail hold/func/FF: -0.002485 ns (at least 0), u_bank2/rsp0_l2_line[12] to u_xbar.second_slots0[12]$_DFFE_PP_/D

and the trim margin became 12 ps (*Runs*, ``top_hold_repair.rst``). The
flat check also counted the 306 spare flip-flop clock pins as unclocked
registers until it took them apart from the spare tables.

Run 83 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
339bd41 with an empty build folder, 8 threads, 65 minutes. It gave SIGNOFF
PASS at ``btb_bank`` (29 passed) and ``meander_btb`` (30 passed), wrote
``runs/signoff.csv``, and the own checks passed:

::

   SIGNOFF PASS btb_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS meander_btb: 30 passed; not applicable: frozen, antenna, faults, record
   PASS flat-timing: func shift at SS FF
   PASS scan shift through 16 chains, 9870 flip-flops, as planned, 64 spare flip-flops apart
   PASS scan shift through 17 chains, 44129 flip-flops, as planned, 306 spare flip-flops apart
   PASS idle_power_ratio 0.0848, idle 2.618 mW of full 30.880 mW, standard cells of the top and the four bank copies (limit 0.15)
   PASS min_output_delay responses: least 55.6 ps in u_bank2, derived 40 ps, constraints 20 ps (highest of both modes 20 ps)
   PASS contract meander_btb, ... against views/release_1.1/meander_btb.lef and views/release_1.1/meander_btb.pins.csv: 0 item(s) failed
   PASS count 608 spares in 32 groups of 19 members (channel0, channel1, east, north, west), 2.12% of 28707 placed cells ...

The committed views, spare tables included, equalled the built ones
(rebuilt 6 of 6 at each level). The reset simulation gave 0 unknown
control outputs at both levels. Its hand-off SDC was still chosen in the
router's sessions; the commits after it choose it in OpenROAD.

Run 84 is the release run, ``make signoff SIGNOFF_FLAGS=--release`` in a
fresh clone of the release commit aafc586 with an empty build folder.
It took 85 minutes at 8 threads, with CI of the same commit running beside
it. Both levels pass with the release bars and nothing pending, each
recorded figure within its bound, and the own checks, the hand-off
constraints' check and its bad input among them, pass:

::

   SIGNOFF PASS btb_bank: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS meander_btb: 31 passed; not applicable: frozen, antenna, faults
   PASS check-handoff-sdc: btb_bank meander_btb in func shift at SS TT FF
   handoff_sdc fails on tests/cases/handoff_sdc_bad_reference.sed for btb_bank as it must

The clone changed only the partition budgets and the timing classes, which
``make signoff`` writes again; they equal those that run 83 wrote, which
the commit after the release commit holds.

====================================  ====================  ====================
Item                                  Run 83                Run 84
====================================  ====================  ====================
bank setup and hold slack             +11.5, +13.3 ps       +11.5, +13.3 ps
top setup and hold slack              +42.5, +4.3 ps        +42.5, +4.3 ps
flat setup SS and hold FF             +38.4, +4.4 ps        +38.4, +4.4 ps
top cells placed, cell area           20,718, 3,414.4 um2   20,718, 3,414.4 um2
top wire length                       279,664 um            279,664 um
idle to full power                    8.48%                 8.48%
top mutants, all and control          29/30, 19/20          29/30, 19/20
====================================  ====================  ====================

Not checked: DRC ran on the sign-off command's sample of windows; the scan
and reset simulations run without cell delays; no fix has used a spare.
