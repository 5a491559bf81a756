Bank gates fixed in metal
=========================

Run 85 is the working build of release 1.2.1 on release 1.2's layouts: the
enable paths timed before any spare was chosen, the fix's stage in several
forms, a whole sign-off run of the fix's configuration, the bank gate
states at gate level and the mask comparison.

Budget before the choice
------------------------

The flow's timing of release 1.2's final layout at SS (its own extraction)
gave the four bank gate enables 110.9 to 146.5 ps of slack. The gates sit
at the root of the banks' trees, so their clock arrives about 150 ps after
the edge, and the top's registers about 537 ps after it. The early term
reaches the gates' loads at 654 ps. Every qualifier must fit in that
margin, since the spares are x1 and x2 RVT cells that may not be resized.

::

   u_csr.ctrl[0]$_SDFFE_PP1P_/QN    max 659.6 ps   (predictor enable)
   u_issue.lookup_valid$_SDFFE_PP0P_/QN   max 644.2 ps
   u_issue.fe_ready_clock$_SDFF_PP0_/QN   max 653.4 ps
   _19193_/B, _19174_/A, rebuffer746/A    max 654 ps   (the early term's loads)

Each form of the fix was routed by the stage and timed the same way:

=======================================  ==========================  =============
Form                                     Spares                      Worst enable
=======================================  ==========================  =============
NOR2 of fetch ready and lookup valid,    ``band_09`` NOR2, NAND2     -42.1 ps
NAND2 with the predictor enable from
its inverter ``rebuffer671``
NOR3 of the three inverted outputs,      ``band_11`` NOR3, INVx2     -55.6 ps
INVx2, group beside the loads
NOR3 and INVx2, group beside the         ``band_09`` NOR3, INVx2     +20.3 ps
lookup valid register, nets routed
again whole
the same, the two nets that reach M4     ``band_09`` NOR3, INVx2     +27.7 ps
keeping their old wires
NOR3 and NAND2 with the redirect pin     ``band_09`` NOR3, NAND2     -16.1 ps
register as a fourth term
=======================================  ==========================  =============

The group beside the loads is 40 um from the lookup valid register, and
its long input costs more than the shorter output gains. The fourth term
closes the redirect case below, but NAND2x1 drives the three loads about
36 ps slower than INVx2, and no form with an inverting stage after the
NOR3 was found within the spares. The fix therefore takes the three terms
of the plan, and the redirect case stays open.

The stage
---------

``flow/stages/metal_eco.tcl`` reads release 1.2's final DEF and runs the
change ``eco/bank_gate_ready.tcl``: ``spare_band_09_nor3`` takes the
inverted outputs of ``fe_ready_clock``, ``lookup_valid`` and
``ctrl[0]``, ``spare_band_09_inv0`` drives the three loads of the
fetch-ready register's output, and that register keeps its scan input
load. Six nets change. Every other net is made special with its shapes as
special wires, so the router moves none of them, and the changed nets are
routed on M2 and M3. Two of them had a trunk on M4: the predictor enable's
output, and the fetch-ready output, whose wires now serve the three loads.
They keep their old wires, less four dead ends on V1, M2 and V2 that served
the register's output and scan input, and get a branch routed from the
new pin to the nearest kept M3 wire. The branch's pin lies on its net's
held wires, so the router reports nine violations between each net and
its own branch, and the stage stops on any other. ``scripts/metal_eco_splice.py``
writes the kept wires, the branches and the rerouted nets into the
released DEF, merging a branch's segment where it draws a kept M3 wire
again. The router's check of the spliced layout then finds no violation.
The stage takes 20 seconds.

::

   eco: fe_ready_gate_sent_n keeps 20 shapes of the wires of _01961_, drops 4, and branches to spare_band_09_inv0/Y
   eco: _00229_ keeps 17 shapes of the wires of _00229_, drops 0, and branches to spare_band_09_nor3/C
   eco: 6 nets changed: _00229_ _01875_ _01961_ fe_ready_gate_sent fe_ready_gate_sent_n spare_band_09_low
   eco: the router's check finds no violation in the spliced layout

Sign-off of the working build
-----------------------------

A whole run of ``signoff/meander_btb_eco.toml`` on the working build
passed 29 checks, among them frozen (21 of 21, cells added, removed,
resized and moved 0, nets rerouted 6), equiv, rtl, slack, lvs, routing,
drc, bench (16 of 16), gatesim (24 of 24) and mutants (29 of 30, 19 of 20
control). It failed ``rebuilt``, because the fix's committed views were
not written yet, ``levels``, because no bank run had judged that build's
bank GDS, and ``record``, which has no row before a record run.

The enables' sign-off setup at SS and hold at FF in mode ``func``:

==============  ======================  ======================
Gate enable     Setup SS, 1.2 -> 1.2.1  Hold FF, 1.2 -> 1.2.1
==============  ======================  ======================
bank 0          +110.4 -> +37.7 ps      +271.8 -> +282.9 ps
bank 1          +132.9 -> +32.6 ps      +236.4 -> +236.4 ps
bank 2          +134.1 -> +48.1 ps      +266.7 -> +273.9 ps
bank 3          +147.7 -> +49.9 ps      +220.3 -> +220.3 ps
hold count      +107.3 -> +97.3 ps      +100.7 -> +100.7 ps
==============  ======================  ======================

The enable of bank 1 is the top's worst setup path at SS (+32.6 ps, where
release 1.2's worst was +42.5 ps); hold is unchanged at +4.3 ps.

Masks
-----

``make mask-compare`` on the two assembled GDS files:

::

   changed V1 drawing (21/0): 14 shapes only in released, 15 only in ECO, XOR 0.009396 um2
   changed M2 drawing (20/0): 47 shapes only in released, 86 only in ECO, XOR 1.168632 um2
   changed V2 drawing (25/0): 10 shapes only in released, 36 only in ECO, XOR 0.014904 um2
   changed M3 drawing (30/0): 20 shapes only in released, 57 only in ECO, XOR 0.535428 um2
   rearranged M4 drawing (40/0): 2 shapes only in released, 1 only in ECO, same flattened geometry
   masks changed: V1 M2 V2 M3

M1 is written differently (the new vias' M1 enclosures lie inside the
cells' pins) and M4 is merged differently, with the same geometry. The
sign-off frozen check counts the new vias on M1, so its ``layers`` hold V3
and up; the comparison holds M1 as well. With the nets routed again whole,
V3 and M4 changed too, which led to the kept wires.

Bank gate states
----------------

``make gate-states-compare``, standard cells at SS, spans of 300 cycles:

::

   reset_wait      300  300  300  300 ->    0    0    0    0     2.144 -> 2.056    11.470 -> 0.555    13.614 -> 2.611    -11.003   -80.8%
   full            300  300  300  300 ->  300  300  300  300     6.060 -> 6.040    17.970 -> 17.970   24.030 -> 24.010    -0.020    -0.1%
   predictor_off   300  300  300  300 ->    0    0    0    0     5.230 -> 5.140    14.088 -> 0.581    19.318 -> 5.721    -13.597   -70.4%
   zbt_off         300  300  300  300 ->  300  300  300  300     6.070 -> 6.050    17.950 -> 17.950   24.020 -> 24.000    -0.020    -0.1%
   idle              0    0    0    0 ->    0    0    0    0     2.076 -> 2.056     0.553 -> 0.553     2.630 -> 2.610     -0.020    -0.8%

With the predictor disabled the top still spends 5.14 mW, against 2.06 in
idle: the issue unit's crossbar copy loads every window, since the lookup
is sent only when the predictor bit is set but the copy's enable does not
take it.

The redirect case
-----------------

``make eco-redirect-stall`` brings a front-end redirect in the one cycle
of a stall in which fetch is ready. The early term is high in the cycle
after the redirect, though no lookup is sent, so every bank is clocked for
the hold count:

::

   EDGES redirect_stall banks 56
   STATES FAIL 1 failed expectation(s)
   56 gate assertion messages

It stays a listed miss of release 1.2.1.
