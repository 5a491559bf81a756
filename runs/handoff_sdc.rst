Plain hand-off constraints
==========================

The constraints of both levels take their port budgets from the sign-off
command's helper, which returns ``-clock CLOCK -reference_pin PIN`` for the
register whose clock arrival lies nearest the mean arrival at the level's
registers, at every corner of the timing session. A copy of those files
cannot be read without the command, and one register name for a mode can
be right at one corner only. The hand-off SDC is now written by
``flow/stages/handoff_sdc.tcl`` (``make <level>-handoff-sdc``). A router
session of one corner opens the final layout with the sign-off SPEF of that
corner (the top with the bank's hand-off Liberty views), reads the
constraints with the clock tree built and keeps the register that the
helper chose for each clock. The SDC is the constraints' own text without
the line that sources the helper, with each reference written out by name::

    set core {-clock clk -reference_pin {u_train.bank_pc[30]$_DFFE_PP_/CLK}}

Where the three corners choose the same registers the mode has one file,
``<level>.<mode>.sdc``, and otherwise one a corner,
``<level>.<mode>.<corner>.sdc``. The first line of each file names the make
target, the script, the constraints file and the corners that chose its
registers. No constraints file uses the helper for anything else.

This is the run on the layouts of release 1.1 (run 81's build): the final
layouts of ``btb_bank`` and ``meander_btb`` (the top of release 1.0.1, which
run 81 rebuilt and signed off beside the ECO's top), the SPEF of each corner
from the sign-off command's extraction and the bank's hand-off Liberty
views, copied into a working build folder. Make was told not to remake
those eleven files (``-o`` for each), so nothing was rebuilt. The
constraints are those of the release 1.2 working tree, whose changes since
release 1.1 touch only the top's minimum delays through the bank outputs.
The commands were::

    make THREADS=4 -o ... btb_bank-handoff-sdc meander_btb-handoff-sdc
    make THREADS=4 -o ... check-handoff-sdc
    make THREADS=4 -o ... check-bad-handoff-sdc

Writing the SDC took 16 router sessions (12 of one corner each and 4 that
write) in 20 s, the check 24 sessions in 34 s and the bad input 4 sessions
in 8 s.

Reference registers
-------------------

The corners chose different registers for ``clk`` at both levels and for
``ahb_clk`` at the top, in both modes, so every level and mode got one SDC
for each corner (twelve files). The router chose the same registers in
``func`` and ``shift``.

===============  ===========  ======  ============================================
Level            Clock        Corner  Reference register (clock pin)
===============  ===========  ======  ============================================
``btb_bank``     ``clk``      SS      ``u_l1.g_set[28].g_way[2].line[8]$_DFF_P_``
``btb_bank``     ``clk``      TT      ``u_l1.g_set[18].g_way[0].line[32]$_DFF_P_``
``btb_bank``     ``clk``      FF      ``u_l1.g_set[31].g_way[2].line[19]$_DFF_P_``
``meander_btb``  ``clk``      SS      ``u_train.bank_pc[30]$_DFFE_PP_``
``meander_btb``  ``clk``      TT      ``u_csr.count[379]$_SDFFE_PP0P_``
``meander_btb``  ``clk``      FF      ``u_check.write_tag[42]$_DFFE_PP_``
``meander_btb``  ``ahb_clk``  SS      ``u_ahb.read_data[13]$_DFFE_PP_``
``meander_btb``  ``ahb_clk``  TT      ``u_ahb.read_data[31]$_DFFE_PP_``
``meander_btb``  ``ahb_clk``  FF      ``u_ahb.read_data[19]$_DFFE_PP_``
===============  ===========  ======  ============================================

Port groups
-----------

``make check-handoff-sdc`` times each level with the project's constraints
and with the written SDC of the same mode and corner, in a session of its
own each, on the same layout and SPEF, and fails when the worst setup or
hold slack of any port group differs by more than 0.05 ps. Every group of
both levels, in both modes and at each corner, differs by 0.000 ps. The
tables give mode ``func``, in ps.

=============  ======  ==================  ===============  =================  ==============
Bank group     Corner  Setup, constraints  Setup, hand-off  Hold, constraints  Hold, hand-off
=============  ======  ==================  ===============  =================  ==============
lookups        SS      +26.04              +26.04           +27.65             +27.65
training       SS      +24.68              +24.68           +27.48             +27.48
control        SS      +50.96              +50.96           +10.11             +10.11
reset          SS      +53.31              +53.31           +35.48             +35.48
responses      SS      +41.87              +41.87           +68.78             +68.78
training done  SS      +47.09              +47.09           +88.09             +88.09
status         SS      +17.50              +17.50           +110.16            +110.16
lookups        TT      +93.54              +93.54           +21.19             +21.19
training       TT      +88.02              +88.02           +17.28             +17.28
control        TT      +103.60             +103.60          +9.28              +9.28
reset          TT      +105.58             +105.58          +25.03             +25.03
responses      TT      +100.86             +100.86          +47.31             +47.31
training done  TT      +107.37             +107.37          +71.48             +71.48
status         TT      +88.65              +88.65           +85.90             +85.90
lookups        FF      +127.63             +127.63          +20.74             +20.74
training       FF      +123.63             +123.63          +14.81             +14.81
control        FF      +134.96             +134.96          +8.19              +8.19
reset          FF      +137.02             +137.02          +22.50             +22.50
responses      FF      +139.67             +139.67          +37.10             +37.10
training done  FF      +136.36             +136.36          +55.27             +55.27
status         FF      +123.30             +123.30          +66.22             +66.22
=============  ======  ==================  ===============  =================  ==============

===========================  ======  ==================  ===============  =================  ==============
Top group                    Corner  Setup, constraints  Setup, hand-off  Hold, constraints  Hold, hand-off
===========================  ======  ==================  ===============  =================  ==============
``win_*``                    SS      +91.40              +91.40           +119.14            +119.14
``fe_*``, ``rst_n``          SS      +62.11              +62.11           +52.62             +52.62
``trn_valid``, ``trn_data``  SS      +29.68              +29.68           +45.87             +45.87
``trn_ready``                SS      +64.05              +64.05           +141.24            +141.24
AHB inputs                   SS      +299.80             +299.80          +27.28             +27.28
AHB outputs                  SS      +341.08             +341.08          +117.41            +117.41
``scan_in``                  SS      +396.59             +396.59          +31.19             +31.19
``scan_out``                 SS      +54.39              +54.39           +155.81            +155.81
``win_*``                    TT      +230.12             +230.12          +73.15             +73.15
``fe_*``, ``rst_n``          TT      +171.51             +171.51          +29.22             +29.22
``trn_valid``, ``trn_data``  TT      +142.95             +142.95          +23.36             +23.36
``trn_ready``                TT      +143.63             +143.63          +97.95             +97.95
AHB inputs                   TT      +402.22             +402.22          +13.62             +13.62
AHB outputs                  TT      +429.69             +429.69          +76.80             +76.80
``scan_in``                  TT      +508.73             +508.73          +19.41             +19.41
``scan_out``                 TT      +161.11             +161.11          +99.46             +99.46
``win_*``                    FF      +294.60             +294.60          +54.36             +54.36
``fe_*``, ``rst_n``          FF      +229.57             +229.57          +15.06             +15.06
``trn_valid``, ``trn_data``  FF      +202.41             +202.41          +13.03             +13.03
``trn_ready``                FF      +203.62             +203.62          +66.48             +66.48
AHB inputs                   FF      +458.38             +458.38          +8.86              +8.86
AHB outputs                  FF      +478.23             +478.23          +51.43             +51.43
``scan_in``                  FF      +569.58             +569.58          +9.68              +9.68
``scan_out``                 FF      +222.45             +222.45          +67.60             +67.60
===========================  ======  ==================  ===============  =================  ==============

The bad input, ``tests/cases/handoff_sdc_bad_reference.sed``, writes the
clock pin of ``flush_q`` (bank) or ``reset_n`` (top) as the reference of
``clk`` into a copy of the written SDC. Those registers are about 9 ps from
the mean arrival at SS. ``make check-bad-handoff-sdc`` sees every bank
group fail and every top group on ``clk`` fail, for example::

    FAIL control/SS     setup 58.080 against 50.962 ps, hold -0.949 against 10.106 ps
    FAIL training_ready/SS setup 91.743 against 64.054 ps, hold 133.447 against 141.235 ps

The AHB groups, on ``ahb_clk``, keep their figures.

How far the reference moves the budgets
---------------------------------------

The same sessions were run on two other sets of references, outside the
make targets. With the SS registers at all three corners, that is one SDC
for each mode, the groups move by up to 5.37 ps at TT (bank responses,
setup) and 14.35 ps at TT (top ``trn_ready``, setup), and by 1.04 and
7.81 ps at FF. Registers whose mean arrival is equally near the mean differ
in their early and late arrivals and in the clock path that they share
with the launching register. At SS in the bank, the router puts the
arrival at the chosen register between 288.41 and 339.14 ps and at the
sign-off timer's register (below) between 286.54 and 341.23 ps: their
means are 0.11 ps apart, their early and late arrivals about 2 ps.

The sign-off command's timing chose other registers for ``clk`` at every
corner and in both levels, and the same ones for ``ahb_clk``. Its choices
were read from the facts that its timing sessions of run 81 record:

===============  ======  =================================================
Level            Corner  Sign-off timing's register for ``clk``, ``func``
===============  ======  =================================================
``btb_bank``     SS      ``u_l1.g_set[4].g_way[1].line[5]$_DFF_P_``
``btb_bank``     TT      ``u_l1.g_set[27].g_way[0].line[9]$_DFF_P_``
``btb_bank``     FF      ``u_l1.pointer[53]$_DFFE_PP_``
``meander_btb``  SS      ``u_issue.lookup_mid[14]$_DFF_P_``
``meander_btb``  TT      ``u_issue.entry_mid[407]$_DFFE_PP_``
``meander_btb``  FF      ``u_issue.entry_next[445]$_DFFE_PP_``
===============  ======  =================================================

The two timers' arrivals at those two registers differ by less than
0.1 ps, but the helper counts different registers into the mean in each
(9,878 in the router and 9,886 in the sign-off timer for the bank at SS,
the latter with the 16 lockup latches), and thousands of registers lie
within 0.1 ps of the mean. In the bank the sign-off timer also chose other registers in
``shift`` than in ``func`` at SS and FF. With the sign-off timer's
registers in the written SDC, the router's group slacks move by up to
2.09, 2.25 and 2.85 ps in the bank at SS, TT and FF, and by 16.16 ps at
the top at SS (``trn_ready``, setup), 5.97 ps at TT and 0.70 ps at FF.
OpenSTA on its own, reading the hand-off netlist, chooses a third register
at SS in both levels; it reads the written SDC without the helper.

Not checked
-----------

The hand-off SDC holds the router's choice, and the check compares it with
the project's constraints in the router only, so it shows that the written
files reproduce the router's timing of the constraints. It does not show
that they reproduce the sign-off command's timing, which differs as above
by up to 16 ps at the top's ports. The ECO's top, the top of release 1.1,
was not run: its hand-off rules in ``eco/layout.mk`` still copy the
constraints. The bank's scan ports and ``scan_en`` belong to no group.
Mode ``shift`` of the top uses ``delete_from_list``, a command of OpenSTA
that other timers name differently. Neither ``make signoff`` nor CI runs
the check yet.
