Plain hand-off constraints
==========================

The constraints of both levels take their port budgets from the sign-off
command's SDC procedures, whose at_mean_arrival returns ``-clock CLOCK -reference_pin PIN`` for the
register whose clock arrival lies nearest the mean arrival at the level's
registers, at every corner of the timing session. A copy of those files
cannot be read without the command, and one register name for a mode can
be right at one corner only. The hand-off SDC is written by
``flow/stages/handoff_sdc.tcl`` (``make <level>-handoff-sdc``) as the
constraints' own text without the line that sources those procedures, with each
reference written out by name::

    set core {-clock clk -reference_pin {u_issue.entry_mid[340]$_DFFE_PP_/CLK}}

The sign-off command times each mode and corner in an OpenROAD session of
its own, so the registers are now chosen in the same kind of session
(``STA_SESSION`` in ``tools/tools.mk``, one thread). It reads the level's
Liberty files for the corner, with the top's banks by their hand-off
Liberty views, the kit's and the level's LEF, the netlist that the sign-off
extraction writes (``build/signoff/<level>.parasitics/layout/final.v``),
links it and reads that corner's sign-off SPEF. It then sets
``clock_tree_built``, sources the constraints, propagates the clocks and
reads the SPEF again, since the sign-off command's notes say that a load set after
its call is timed wrongly until then. Where SS, TT and FF choose the same
registers the mode has one file, ``<level>.<mode>.sdc``, and otherwise one
a corner, ``<level>.<mode>.<corner>.sdc``. The router sessions that chose
the registers before picked other registers than the sign-off timing at
every corner of both levels.

The register libraries are read from the extraction run's own copies under
``build/signoff/<level>.parasitics/liberty/``, whose clock gates'
``GCLK`` fall arcs carry no ``when`` condition. With the kit's own
register library the choices in mode ``func`` were the same, but in mode
``shift``, where ``scan_en`` is held at 1, every corner of both levels chose
another register for ``clk``, at the top at SS even ``reset_n$_DFF_P_``, the
register that the bad input below uses as a far one. The fabric clock's
choice moved too.

This is the run on the release 1.2 candidate layouts of 2026-12-24 18:51
UTC: the final layout of ``btb_bank`` of 18:08 and of ``meander_btb`` of
18:51, with the sign-off command's extraction of each (``signoff run
--only parasitics``, 18:14 and 18:51), the netlist, SPEF and register
libraries of those runs and the bank's hand-off Liberty views and LEF,
copied into a working build folder. Make was told not to remake the six
SPEF files and the four bank views (``-o`` for each), so nothing was
rebuilt. The commands were::

    make -j4 THREADS=4 -o ... btb_bank-handoff-sdc meander_btb-handoff-sdc
    make -k -j4 THREADS=4 -o ... check-handoff-sdc
    make THREADS=4 -o ... check-bad-handoff-sdc

Writing the SDC took 16 sessions (12 of one corner each and 4 that write)
in 2 min 20 s, the check 24 sessions in 5 min 14 s and the bad input 4
sessions in 3 min 19 s.

Reference registers
-------------------

The corners chose different registers for both clocks at both levels, so
every level and mode got one SDC for each corner (twelve files). Each mode
chose the same registers as the other. Every written register equals the
one in the constraints as the sign-off timing of the same extraction run
read them (``timing/<mode>/<corner>/effective.sdc``), in both modes and at
every corner.

===============  ===========  ======  ============================================  ==========
Level            Clock        Corner  Reference register (clock pin)                Sign-off's
===============  ===========  ======  ============================================  ==========
``btb_bank``     ``clk``      SS      ``u_l1.g_set[0].g_way[1].line[24]$_DFF_P_``   equal
``btb_bank``     ``clk``      TT      ``u_l1.g_set[9].g_way[2].line[42]$_DFF_P_``   equal
``btb_bank``     ``clk``      FF      ``u_l1.g_set[11].g_way[0].line[33]$_DFF_P_``  equal
``meander_btb``  ``clk``      SS      ``u_issue.entry_mid[340]$_DFFE_PP_``          equal
``meander_btb``  ``clk``      TT      ``u_issue.entry_mid[309]$_DFFE_PP_``          equal
``meander_btb``  ``clk``      FF      ``u_issue.entry_tag[523]$_DFFE_PP_``          equal
``meander_btb``  ``ahb_clk``  SS      ``u_ahb.req_wdata[8]$_DFFE_PP_``              equal
``meander_btb``  ``ahb_clk``  TT      ``u_ahb.req_wdata[20]$_DFFE_PP_``             equal
``meander_btb``  ``ahb_clk``  FF      ``u_ahb.req_wdata[28]$_DFFE_PP_``             equal
===============  ===========  ======  ============================================  ==========

Port groups
-----------

``make check-handoff-sdc`` times each level with the project's constraints
and with the written SDC of the same mode and corner, in an OpenROAD
session of its own each, read as above, with on-chip variation and the
recovery, removal and gated clock checks on. It fails when the worst setup
or hold slack of any port group differs by more than 0.05 ps, or when a
written reference is not the one in the sign-off timing's
``effective.sdc`` of that mode and corner. Every group of both levels, in
both modes and at each corner, differs by 0.000 ps, and all 36 references
agree. The tables give mode ``func``, in ps.

=============  ======  ==================  ===============  =================  ==============
Bank group     Corner  Setup, constraints  Setup, hand-off  Hold, constraints  Hold, hand-off
=============  ======  ==================  ===============  =================  ==============
lookups        SS      +19.34              +19.34           +36.44             +36.44
training       SS      +14.86              +14.86           +35.48             +35.48
control        SS      +26.10              +26.10           +35.66             +35.66
reset          SS      +37.87              +37.87           +46.02             +46.02
responses      SS      +64.94              +64.94           +109.32            +109.32
training done  SS      +72.48              +72.48           +143.71            +143.71
status         SS      +81.27              +81.27           +135.12            +135.12
lookups        TT      +89.82              +89.82           +25.36             +25.36
training       TT      +86.43              +86.43           +24.64             +24.64
control        TT      +93.91              +93.91           +26.89             +26.89
reset          TT      +99.37              +99.37           +35.88             +35.88
responses      TT      +121.19             +121.19          +78.63             +78.63
training done  TT      +124.08             +124.08          +106.82            +106.82
status         TT      +130.46             +130.46          +99.95             +99.95
lookups        FF      +126.34             +126.34          +22.15             +22.15
training       FF      +123.90             +123.90          +19.82             +19.82
control        FF      +129.33             +129.33          +21.74             +21.74
reset          FF      +132.55             +132.55          +29.70             +29.70
responses      FF      +152.72             +152.72          +60.29             +60.29
training done  FF      +153.52             +153.52          +84.11             +84.11
status         FF      +157.33             +157.33          +79.11             +79.11
=============  ======  ==================  ===============  =================  ==============

===========================  ======  ==================  ===============  =================  ==============
Top group                    Corner  Setup, constraints  Setup, hand-off  Hold, constraints  Hold, hand-off
===========================  ======  ==================  ===============  =================  ==============
``win_*``                    SS      +126.32             +126.32          +158.03            +158.03
``fe_*``, ``rst_n``          SS      +69.06              +69.06           +57.78             +57.78
``trn_valid``, ``trn_data``  SS      +51.55              +51.55           +50.80             +50.80
``trn_ready``                SS      +108.07             +108.07          +194.27            +194.27
AHB inputs                   SS      +276.58             +276.58          +52.35             +52.35
AHB outputs                  SS      +372.93             +372.93          +131.55            +131.55
``scan_in``                  SS      +402.14             +402.14          +56.91             +56.91
``scan_out``                 SS      +136.00             +136.00          +134.33            +134.33
``win_*``                    TT      +240.66             +240.66          +104.02            +104.02
``fe_*``, ``rst_n``          TT      +175.18             +175.18          +36.17             +36.17
``trn_valid``, ``trn_data``  TT      +151.83             +151.83          +34.84             +34.84
``trn_ready``                TT      +183.18             +183.18          +131.26            +131.26
AHB inputs                   TT      +385.25             +385.25          +29.53             +29.53
AHB outputs                  TT      +450.29             +450.29          +84.73             +84.73
``scan_in``                  TT      +509.94             +509.94          +34.24             +34.24
``scan_out``                 TT      +215.40             +215.40          +84.92             +84.92
``win_*``                    FF      +304.60             +304.60          +73.64             +73.64
``fe_*``, ``rst_n``          FF      +231.19             +231.19          +23.18             +23.18
``trn_valid``, ``trn_data``  FF      +206.15             +206.15          +24.61             +24.61
``trn_ready``                FF      +224.84             +224.84          +94.26             +94.26
AHB inputs                   FF      +444.39             +444.39          +20.23             +20.23
AHB outputs                  FF      +493.42             +493.42          +57.98             +57.98
``scan_in``                  FF      +568.25             +568.25          +20.54             +20.54
``scan_out``                 FF      +261.26             +261.26          +57.42             +57.42
===========================  ======  ==================  ===============  =================  ==============

The bad input, ``tests/cases/handoff_sdc_bad_reference.sed``, writes the
clock pin of ``flush_q`` (bank) or ``reset_n`` (top) as the reference of
``clk`` into a copy of the written SDC. ``make check-bad-handoff-sdc`` sees
every bank group and every top group on ``clk`` fail at SS, and the
reference fail against the sign-off timing's, for example::

    FAIL control/SS     setup 29.695 against 26.100 ps, hold 30.270 against 35.661 ps
    FAIL signoff/outside/SS flush_q$_SDFF_PP0_/CLK, sign-off's u_l1.g_set[0].g_way[1].line[24]$_DFF_P_/CLK (1 in build/signoff/btb_bank.parasitics/timing/func/SS/effective.sdc)
    FAIL training_ready/SS setup 109.512 against 108.067 ps, hold 190.070 against 194.270 ps
    FAIL signoff/core/SS reset_n$_DFF_P_/CLK, sign-off's u_issue.entry_mid[340]$_DFFE_PP_/CLK (1 in build/signoff/meander_btb.parasitics/timing/func/SS/effective.sdc)

The AHB groups, on ``ahb_clk``, keep their figures.

Not checked
-----------

The check shows that the written files reproduce the sign-off timing's
choice of registers and the project's constraints' port slacks in
OpenROAD sessions read as the sign-off timing reads the level. It does not
time the written files in the sign-off command itself, and it compares no
slack with the command's own reports. The sessions read the netlist and
not the extraction run's database, and leave out the command's own
handling of pin latencies and supply port loads, which these constraints
do not use. The choice rests on the extraction run's register libraries:
with the kit's, mode ``shift`` gets other registers (above). The ECO's top,
the top of release 1.1, was not run: its hand-off rules in
``eco/layout.mk`` still copy the constraints. The bank's scan ports and
``scan_en`` belong to no group. Mode ``shift`` of the top uses
``delete_from_list``, a command of OpenSTA that other timers name
differently. The check needs the sign-off extraction of both levels, so it
runs in ``make signoff`` and not in CI.
