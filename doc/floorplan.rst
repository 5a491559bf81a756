Meander-BTB floorplan
=====================

Meander-BTB is laid out as one top level, ``meander_btb``, with four placed
copies of the bank partition ``btb_bank`` in a 2 x 2 array around a band
that runs the full width of the die. The band holds the top's logic, the
crossbar and the two region SRAMs. The reasons behind the sizes are given
in *Meander-BTB specification*, "Floorplan" and "Power grid and IR drop".

Unless a table says otherwise, positions and sizes are read from the final
DEF of each level (``build/btb_bank/final.def`` and
``build/meander_btb/final.def``), built by ``make finish`` from the current
RTL. Positions are in um from the lower left corner of the level's die.
Sign-off figures are named by their run in the run table (*Runs*).

.. image:: images/meander_btb_assembled.png
   :alt: Assembled layout of meander_btb with the contents of the four bank copies
   :width: 100%

Outline
-------

The outline is fixed at RTL freeze (*Meander-BTB specification*, "RTL
freeze and outline").

=========================  ===========================  =============
Item                       Size                         Area
=========================  ===========================  =============
die of ``meander_btb``     300.996 x 251.1 um           75,580 um2
die ratio                  1.199 to 1
bank partition             144.504 x 100.44 um          14,514 um2
bank core                  143.424 x 99.9 um            14,328 um2
top band                   300.996 x 50.22 um           15,116 um2
channel between banks      11.976 um wide
=========================  ===========================  =============

The die is two banks and the channel wide and two banks and the band high.
The band runs from y = 100.44 to y = 150.66 um, and its middle is at
y = 125.55 um.

Bank placement
--------------

Every copy turns its pin edge to the band. The bank abstract allows the
orientations because its LEF gives ``SYMMETRY X Y``.

===========  ==========  ===========  ==================  =====================
Instance     Corner      Orientation  Origin (um)         Pin edge in the top
===========  ==========  ===========  ==================  =====================
``u_bank0``  south-west  R0           (0, 0)              north, y = 100.44
``u_bank1``  south-east  MY           (156.48, 0)         north, y = 100.44
``u_bank2``  north-west  MX           (0, 150.66)         south, y = 150.66
``u_bank3``  north-east  R180         (156.48, 150.66)    south, y = 150.66
===========  ==========  ===========  ==================  =====================

The east copies stand 12 nm west of the die edge, so that their pins, which
the mirror moves, land on the same M5 tracks as those of the west copies.
The channel between the two banks of a row runs from x = 144.504 to
x = 156.48 um. It has no rows and carries no cell of the top.
``make meander_btb-check-utilization CHECK_STAGE=finish`` reads 11.98 um
with 0 cells in both rows, against the specification's 12 um.

Top band
--------

The band's units are placed by the placer within the band's rows. The flow
sets no region or fence for them. In the band only the region SRAMs, the
bank clock gates and the core reset register are fixed by the floorplan and
placement scripts. The order from west to east is shown below by the spread
of each unit's named cells (its registers and the cells that keep the unit's
name) in the final DEF. The 5% and 95% points leave out the few cells that
the placer pulls towards a far pin.

===================  ================================  ==============  ==============
Unit                 Contents                          x, 5% to 95%    x, median
===================  ================================  ==============  ==============
``btb_region``       two 256 x 34 SRAMs (fixed)        15.0 to 47.86   31.4
``btb_issue``        zero-bubble table, issue          49.0 to 118.2   81.2
                     register and its copies
``btb_check``        delay line, checks, redirects     60.5 to 132.8   96.9
``btb_xbar``         request fan-out, response         121.7 to 202.4  134.1
                     selection, bank clock gates
core reset register  fixed in the middle of the band   149.8           149.8
``btb_train``        training queue and dispatch       149.1 to 298.5  232.7
``btb_csr``          control registers and counters    275.1 to 292.1  284.3
``btb_ahb``          AHB-Lite slave                    280.4 to 297.7  295.3
===================  ================================  ==============  ==============

The die's centre line is at x = 150.5 um. The crossbar's response registers
lie just west of it, at x = 121 to 140 um, next to the check unit, and its
flush and gate control lies near x = 200 um. About 10,000 cells of logic
that synthesis flattened, and the buffers of repair and of the clock tree,
carry no unit name and are not counted in the table.

The region SRAMs block M1 to M4. Both are mirrored (MY), so their pins face
east towards the issue and check units.

=============================  ===========  ===================  ================
Instance                       Orientation  Origin (um)          Extent (um)
=============================  ===========  ===================  ================
``u_region.u_sram0.u_macro``   MY           (15.0, 104.496)      8.93 x 42.0
``u_region.u_sram1.u_macro``   MY           (38.93, 104.496)     8.93 x 42.0
=============================  ===========  ===================  ================

Each SRAM has 15 um of rows on its west side, enough for tapped rows, and
stands 4.06 um above the band's south edge.

Bank
----

From north to south a bank holds its port registers along the pin edge, the
first-level array with its read selection, the second-level compare and
select, and the block of eight SRAMs along the south edge. The flow sets no
region inside the bank either. In the final DEF, 90% of the first-level
array's cells lie between y = 39.7 and y = 93.7 um, and the response
registers between y = 87.5 and y = 99.6 um.

The SRAMs stand in two rows of four. In each row two pairs stand back to
back at x = 72.266 um, next to the bank's middle, and the two ways of a pair
face each other across a pin channel. The upper row stands 0.264 um, about
one cell row, above the lower one, because the two rows abutting broke the
M4 spacing of wide metal between them.

=====  ====================================  ===========  ====================
Way    Instance                              Orientation  Origin (um)
=====  ====================================  ===========  ====================
0      ``u_l2.g_way[0].u_sram.u_macro``      MY           (27.432, 0.288)
1      ``u_l2.g_way[1].u_sram.u_macro``      R0           (55.546, 0.288)
2      ``u_l2.g_way[2].u_sram.u_macro``      MY           (72.266, 0.288)
3      ``u_l2.g_way[3].u_sram.u_macro``      R0           (100.38, 0.288)
4      ``u_l2.g_way[4].u_sram.u_macro``      R180         (27.432, 22.152)
5      ``u_l2.g_way[5].u_sram.u_macro``      MX           (55.546, 22.152)
6      ``u_l2.g_way[6].u_sram.u_macro``      R180         (72.266, 22.152)
7      ``u_l2.g_way[7].u_sram.u_macro``      MX           (100.38, 22.152)
=====  ====================================  ===========  ====================

Every SRAM is 16.72 x 21.6 um, so the block covers x = 27.432 to
x = 117.1 um and y = 0.288 to y = 43.752 um.

===================  =======================  ===========  ==========================
Pin channel          x (um)                   Width        Cells in the channel
===================  =======================  ===========  ==========================
ways 0, 1, 4 and 5   44.152 to 55.546         11.394 um    123 um2 of 495 um2 (25%)
ways 2, 3, 6 and 7   88.986 to 100.38         11.394 um    133 um2 of 495 um2 (27%)
===================  =======================  ===========  ==========================

A channel carries the 552 signal pins of its four SRAMs on M3 and M5, and
its width is the track count that they need. The cells in the channel are
mostly the hold buffers of the SRAM inputs. The widths are read by
``make btb_bank-check-floorplan CHECK_STAGE=finish`` and the cell area from
the final DEF, between the SRAM rows' south and north edges.

Pins
----

The complete pin orders, bit by bit, are kept in the ``views/`` folder, one
table a level. They are generated from each level's final DEF and are not
edited by hand. The tables below summarize them.

Bank pins
~~~~~~~~~

Every signal pin of the bank is on its north edge, on M5, 0.192 um apart
(four M5 tracks), with two empty slots between groups. The clock takes the
track on the middle of the edge, x = 72.252 um. The groups are laid from the
middle outward in the order of the data flow, and each group is symmetric
about the middle, so that it covers the same span in every orientation. Only
the bit order is mirrored in the MY and R180 copies. The die width puts an
M5 track on the middle of the edge.

==========================  ====  =====  =======================  =======================
Group                       Pins  Layer  West span (um)           East span (um)
==========================  ====  =====  =======================  =======================
``clk``                     1     M5     72.252 (middle)
``rst_n``, ``scan_en``      2     M5     72.06                    72.444
control and status          4     M5     71.292 to 71.484         73.02 to 73.212
lookups 0 and 1             90    M5     62.268 to 70.716         73.788 to 82.236
training                    72    M5     54.972 to 61.692         82.812 to 89.532
responses 0 and 1           262   M5     29.436 to 54.396         90.108 to 115.068
scan in and out             32    M5     25.98 to 28.86           115.644 to 118.524
==========================  ====  =====  =======================  =======================

Lookup 0 and response 0 are on the west half and lookup 1 and response 1 on
the east half. ``ctl_flush`` and ``ctl_l2_enable`` are on the west side of
the middle and ``sts_sweep`` and ``trn_done`` on the east side. The training
request is split between both halves, and the scan ports stand in and out
side by side, chain by chain. In all, 463 signal pins cover 92.5 um of the
144.504 um edge. The supply pins are the bank's M6 straps (see "Power
grid").

Top pins
~~~~~~~~

The top's pins are on M4, on every third track (0.144 um apart), and each
edge's pins are centred on the middle of the band. The groups are those of
*Meander-BTB specification*, "Top port budgets", and are listed from south
to north. Spans are given in y.

=================  =====  ====  =====  ====================
Group              Edge   Pins  Layer  Span (um)
=================  =====  ====  =====  ====================
front end in       west   48    M4     110.412 to 117.18
core reset         west   1     M4     117.324
window checks      west   12    M4     117.468 to 119.052
window out         west   149   M4     119.196 to 140.652
core clock         west   1     M4     126.54
test in            east   18    M4     108.54 to 110.988
training           east   114   M4     111.132 to 127.404
AHB clock, reset   east   2     M4     127.548 to 127.692
AHB in             east   52    M4     127.836 to 135.18
AHB out            east   34    M4     135.324 to 140.076
test out           east   17    M4     140.22 to 142.524
=================  =====  ====  =====  ====================

On the west edge the front-end inputs come first (``fe_redirect_pc``,
``fe_redirect_valid``, ``fe_ready``), then ``rst_n``, the check reports
(``win_chk1_*``, ``win_chk2_*``), and the window (``win_valid``, ``win_id``,
``win_zbt_hit``, ``win_pc``, ``win_a_end``, ``win_mid_pc``, ``win_b_end``,
``win_next_pc``). On the east edge ``scan_in`` and ``scan_en`` come first,
then ``trn_valid``, ``trn_ready`` and ``trn_data``, ``ahb_clk`` and
``ahb_rst_n``, the AHB inputs from ``ahb_hsel`` to ``ahb_hwdata``, the AHB
outputs and ``scan_out``.

The west edge holds 211 pins and the east edge 237. ``clk`` sits inside the
window group, between ``win_pc`` and ``win_a_end``, near the middle of the
band, where the clock tree enters. ``make meander_btb-check-floorplan
CHECK_STAGE=finish`` finds 448 of 448 pins on their edge, and the same
check on the bank finds 463 of 463.

Power grid
----------

The grid of each level is built by its own script from the strap widths and
pitches below. A pitch is that of one rail, and the VDD and VSS straps of a
layer alternate.

======  ===================================  ==============================================
Layer   ``btb_bank``                         ``meander_btb``
======  ===================================  ==============================================
M1, M2  0.018 um rails on the cell rows      0.018 um rails on the band's rows
M4      SRAM supply bars                     region SRAM supply bars
M5      0.12 um every 5.4 um, joined to the  0.12 um every 5.4 um in the band, and 0.12 um
        SRAMs' M4 bars                       every 2.16 um over the region SRAMs
M6      0.288 um every 5.4 um, full width,   0.288 um every 10.8 um in the band, laid out
        the block's supply pins              from its middle, and every 5.4 um over the
                                             region SRAMs
M7      none                                 0.608 um every 5.4 um over the band,
                                             0.608 um every 2.7 um over the banks,
                                             landing on the banks' M6 pins and ending at
                                             their last via short of the die's south and
                                             north edges, and 0.544 um every 4.32 um over
                                             the region SRAMs
M8      none                                 2.0 um every 6.4 um, power only; the ends at
                                             the west and east edges are the view's
                                             supply pins, as in release 1.1
M9      none                                 2.6 um every 7.2 um, power only, fed at the
                                             bump sites
======  ===================================  ==============================================

The M7 straps cross the banks' M6 pin straps every 2.7 um for each rail,
with the middle of each bank between a VDD and a VSS strap. They are
0.608 um wide because the rule deck allows at most 0.64 um on M7 and no even
multiple of 32 nm.

Each rail has a bump site every 50 um in x and y, a 16 um pad on the M9
straps of its rail. The VDD columns are at x = 13.0 + 50 *k* um and the
VSS columns at x = 38.0 + 50 *k* um (*k* = 0 to 5), and the rows at
y = 25.55 + 50 *k* um (*k* = 0 to 4), so each rail has 30 sites. The grid
step writes the sites under ``build/meander_btb/reports/``, and the top's
sign-off configuration takes them as its supply sources.

The static drop is shared between the levels as 1% in the bank, counted
from its M6 pins, and 2% in the top, counted from the bump sites, with every
SRAM at 3 mW (3.2 mW at 1.25 GHz). The SRAM power is an estimate, because their views are
abstract and typical only.

======================  ======  ======================  =========================================
Configuration           Share   Worst drop              Source
======================  ======  ======================  =========================================
``btb_bank``            1%      0.78% of VDD,           sign-off IR check, record run 99, worst
                                0.74% of VSS            at a macro clock buffer and way 2's SRAM
``btb_bank_1250``       1%      0.83% of VDD,           same run
                                0.78% of VSS
``meander_btb``         2%      1.56% of VDD,           sign-off IR check, record run 99, worst
                                1.25% of VSS            in ``u_bank1`` and ``u_bank2``
``meander_btb_1250``    2%      1.65% of VDD,           same run
                                1.32% of VSS
======================  ======  ======================  =========================================

Clock
-----

``clk`` enters at the middle of the west edge (y = 126.54 um), and its tree
runs east along the band. ``ahb_clk`` enters on the east edge
(y = 127.548 um) and serves the AHB slave alone. The banks and the region
SRAMs stay on the tree while it is built, so that the tree builder balances
them with the top's registers and allows for the bank's insertion delay
that its timing view gives.

Each bank's clock comes from its own gate in the crossbar,
``u_xbar.gate[i].u_gate.u_cell`` for ``u_bank``\ *i*, which the placement
script fixes 1.3 um from that bank's clock pin. The gated clock thus has
only a short wire to the pin, and the gate's enable path ends at a known
place. The gating rules are given in *Meander-BTB specification*, "Clock
gating".

=====================================================  ============  ===============
Clock gates                                            ``btb_bank``  ``meander_btb``
=====================================================  ============  ===============
bank gates, one next to each bank clock pin            0             4
other gates behind the clock gate wrapper              128           15
gates inferred by synthesis on enables and valid bits  223           471
=====================================================  ============  ===============

The counts are the ICG cells of the final DEF of each level. The bank's 128
gates behind the wrapper are those of the first-level rows, one for each
set and way.

The bank's timing view (``build/btb_bank/abstract/btb_bank_<corner>.lib``)
gives an insertion delay from its clock pin to its registers of 242.3 ps to
309.1 ps at SS and 134.0 ps to 172.5 ps at FF, at the least clock slew of
its tables.

The clock arrival of each copy was measured flat, with the bank netlist
linked into each copy, by the flat timing check (``make flat-timing``) on
the layouts of the whole run from a clean checkout (*Runs*, run 36), in mode
``func``.

=========  ===========  ==========================  ===========  ==========================
Copy       Clock pin    Port registers, mean        Clock pin    Port registers, mean
           SS (ps)      (least to most), SS (ps)    FF (ps)      (least to most), FF (ps)
=========  ===========  ==========================  ===========  ==========================
u_bank0    212.8        486.6 (476.8 to 503.0)      114.7        262.3 (255.5 to 274.6)
u_bank1    210.4        484.2 (474.4 to 500.6)      119.6        267.3 (260.5 to 279.6)
u_bank2    211.8        485.7 (475.9 to 502.0)      114.2        261.9 (255.1 to 274.3)
u_bank3    210.0        483.9 (474.0 to 500.2)      119.1        266.8 (260.0 to 279.1)
=========  ===========  ==========================  ===========  ==========================

The 44,051 registers of ``clk`` in both levels are clocked at 496.6 ps at SS
and 272.2 ps at FF on average, counted from the ``clk`` pin, and the top's
4,571 at 487.0 ps and 272.6 ps. Each copy has 365 port registers, and the
clock takes 273.9 ps at SS and 147.7 ps at FF from the bank's pin to their
mean. The top's 363 registers on the other side of the bank ports are
clocked at 485.0 ps at SS and 272.2 ps at FF on average, so the banks' port
registers lie within 1.6 ps of them at SS and 4.9 to 10.2 ps before them at
FF. The copies' clock pins lie within 2.8 ps of each other at SS and 5.4 ps
at FF.

Utilization
-----------

======================  ======================================  ===========
Area                    Contents                                Utilization
======================  ======================================  ===========
bank core, 14,328 um2   6,105 um2 of cells (87 um2 of them      63.3%
                        spares), 70 um2 of taps and 2,889 um2
                        of SRAMs
top band, 15,116 um2    3,414 um2 of cells (68 um2 of them      27.9%
                        spares), 57 um2 of taps and 750 um2 of
                        region SRAMs
whole die, 75,580 um2   the band and the four banks             82.4%
channels between banks  no cells                                0%
bank SRAM pin channels  hold buffers of the SRAM inputs         25% and 27%
======================  ======================================  ===========

Without the spare cells the bank's core is 62.7% and the band 27.5% full.
The cell areas and the bank's figure are the sign-off command's placement
figures of run 83, the whole die's is read by ``make
meander_btb-check-floorplan CHECK_STAGE=finish``, and the channels between
banks by ``make meander_btb-check-utilization CHECK_STAGE=finish``. The
SRAM pin channels are those of "Bank" (release 1.0.1). Filler and decap
cells are left out of every figure. The bank's target is the
specification's 62%. The band was planned for about 32%, and the room left
over is kept for the repeaters of the crossbar and the hold buffers of the
short paths to the west pair.

Spare cells
-----------

The spare groups stand as *Meander-BTB specification*, "Spare cells",
plans them. Their places are those of each level's spare table
(``views/btb_bank/btb_bank.spares.csv`` and
``views/meander_btb/meander_btb.spares.csv``), which the hand-off writes
from the final DEF. In a bank the 32 groups stand 2.0 to 23.9 um from
their nearest neighbour, and at the top the 25 groups 6.4 to 25.2 um
(``make <level>-check-spares CHECK_STAGE=finish``, run 83).

Round trip per bank
-------------------

The first-level round trip runs from the top's issue register to its
first-level response register, and the second-level round trip to its
second-level response register. Both are fixed by the number of registers
on the way, and the bench measures them at the ports for each bank in its
sustained workload.

======  =====================  =====================
Bank    First level (cycles)   Second level (cycles)
======  =====================  =====================
0       4                      5
1       4                      5
2       4                      5
3       4                      5
======  =====================  =====================

The figures are the bench's ``l1_round_trip_bank``\ *N* and
``l2_round_trip_bank``\ *N* of the workload run in the whole runs of both
levels from a clean checkout, where the sign-off command's goals hold each
at exactly 4 and 5: run 36, and for release 1.3 run 93 at both grades,
851 ps and 800 ps, whose cycles are the same.

Flat timing per copy
--------------------

Every request and response between the top and a bank takes one whole
cycle, and the top's share of each crossing is sized for the east copies,
whose pins are furthest from the issue and check units. The west copies
(``u_bank0`` and ``u_bank2``) are the nearest to those units and the east
copies (``u_bank1`` and ``u_bank3``) the farthest. For training, which the
top sends from the east end of the band, the order is reversed.

The budgets of the bank ports are given in *Meander-BTB specification*,
"Bank port budgets". The document included below is generated from the
flat timing run of the sign-off layouts. For every port group it lists the
four copies one under the other, each with its worst path at SS (setup) and
at FF (hold), split into the top's share, the bank's share and the slack,
so that the nearest and the farthest copies of a group can be compared.
The requests are the lookup, training and control groups, and the
responses the response and status groups.

.. include:: partition_budgets.rst
