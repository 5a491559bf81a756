Runs
====

Each row is a run that decided something. Slack is at SS for setup and FF
for hold in mode ``func``. "flow" means the flow's own timing report; "sign-off"
means the sign-off command's checks on the extracted layout. Area is the
standard-cell area that the flow reports.

====  ===========  ==========  =========  ==========  =========  ==========  =========  ===========  =========================
Run   Level        Stage       WNS (ps)   TNS (ps)    Hold (ps)  Overflow    DRC        Area (um2)   Record
====  ===========  ==========  =========  ==========  =========  ==========  =========  ===========  =========================
1     btb_bank     place       +14.6      0           +0.7       n/a         n/a        8,428        ``bank_outline.rst``
2     btb_bank     sign-off    +22.2      0           +4.0       n/a         0          8,910        ``bank_clock_slew.rst``
3     meander_btb  place       -86.7      -370.6      n/a        n/a         n/a        n/a          ``top_place.rst``
4     meander_btb  place       -4.8       -4.8        -6.4       0           n/a        n/a          ``top_place.rst``
5     btb_bank     sign-off    +2.0       0           +12.3      n/a         0          8,999        ``bank_outline.rst``
6     meander_btb  route       +37.2      0           +7.4       5 edges     0          n/a          ``top_place.rst``
7     meander_btb  bench       n/a        n/a         n/a        n/a         n/a        n/a          ``corrected_window.rst``
8     btb_bank     power       n/a        n/a         n/a        n/a         n/a        n/a          this table
9     btb_bank     sign-off    +2.0       0           +12.3      0           0          6,039        ``whole_signoff.rst``
10    meander_btb  sign-off    +25.2      0           +8.5       0           0          3,302        ``whole_signoff.rst``
11    btb_bank     route       -2.8       -2.8        +4.6       0           0          n/a          ``bank_eco.rst``
12    btb_bank     sign-off    +3.8       0           +4.1       n/a         n/a        n/a          ``bank_eco.rst``
13    meander_btb  sign-off    +26.6      0           +8.7       n/a         n/a        n/a          ``whole_signoff.rst``
14    both         power       n/a        n/a         n/a        n/a         n/a        n/a          ``idle_power.rst``
15    btb_bank     sign-off    +3.8       0           +4.1       0           0          6,040        ``whole_signoff.rst``
16    meander_btb  sign-off    +26.6      0           +8.7       0           0          3,370        ``whole_signoff.rst``
17    meander_btb  sign-off    +39.1      0           +3.9       0           118        3,356        ``whole_signoff.rst``
18    meander_btb  sign-off    +34.2      0           +9.7       0           0          3,315        ``whole_signoff.rst``
19    both         power       n/a        n/a         n/a        n/a         n/a        n/a          ``idle_power.rst``
20    both         flat        +19.3      0           +9.7       n/a         n/a        n/a          this table
21    both         power       n/a        n/a         n/a        n/a         n/a        n/a          ``power_compare.rst``
22    btb_bank     sign-off    +3.8       0           +4.1       n/a         n/a        n/a          ``bank_min_delays.rst``
23    meander_btb  sign-off    +38.5      0           +5.9       n/a         n/a        n/a          ``bank_min_delays.rst``
24    both         flat        +19.3      0           +6.3       n/a         n/a        n/a          ``bank_min_delays.rst``
25    btb_bank     sign-off    n/a        n/a         -7.9       n/a         n/a        n/a          ``bank_min_delays.rst``
26    btb_bank     sign-off    +7.9       0           +7.1       n/a         n/a        n/a          ``bank_min_delays.rst``
27    meander_btb  sign-off    +28.9      0           +8.9       n/a         n/a        n/a          ``bank_min_delays.rst``
28    both         flat        +11.2      0           +8.5       n/a         n/a        n/a          ``bank_min_delays.rst``
29    btb_bank     sign-off    +8.2       0           +12.9      n/a         n/a        n/a          ``bank_min_delays.rst``
30    meander_btb  sign-off    +36.4      0           +7.3       n/a         n/a        n/a          ``bank_min_delays.rst``
31    both         flat        -8.6       n/a         -12.1      n/a         n/a        n/a          ``bank_min_delays.rst``
32    btb_bank     sign-off    +7.9       0           +7.1       n/a         n/a        n/a          ``bank_min_delays.rst``
33    meander_btb  sign-off    +28.9      0           +8.9       n/a         n/a        n/a          ``bank_min_delays.rst``
34    both         flat        +11.2      0           +8.5       n/a         n/a        n/a          ``bank_min_delays.rst``
35    both         mutants     n/a        n/a         n/a        n/a         n/a        n/a          ``mutant_draws.rst``
36    btb_bank     sign-off    +7.9       0           +7.1       0           0          6,019        ``clean_run.rst``
36    meander_btb  sign-off    +28.9      0           +8.9       0           0          3,297        ``clean_run.rst``
36    both         flat        +11.2      0           +8.5       n/a         n/a        n/a          ``clean_run.rst``
37    btb_bank     sign-off    +7.9       0           +7.1       0           0          6,019        ``release_run.rst``
37    meander_btb  sign-off    +28.9      0           +8.9       0           0          3,297        ``release_run.rst``
37    both         flat        +11.2      0           +8.5       n/a         n/a        n/a          ``release_run.rst``
38    meander_btb  sign-off    +28.1      0           +8.9       n/a         n/a        n/a          ``top_output_minimums.rst``
38    both         flat        +10.6      0           +8.9       n/a         n/a        n/a          ``top_output_minimums.rst``
39    both         power       n/a        n/a         n/a        n/a         n/a        n/a          ``power_copies.rst``
40    meander_btb  sign-off    +28.9      0           +8.9       n/a         n/a        n/a          integration notes
41    meander_btb  sign-off    +28.9      0           +8.9       n/a         n/a        n/a          integration notes
42    both         mutants     n/a        n/a         n/a        n/a         n/a        n/a          ``mutant_draws.rst``
43    btb_bank     mutants     n/a        n/a         n/a        n/a         n/a        n/a          ``mutant_draws.rst``
44    both         bench       n/a        n/a         n/a        n/a         n/a        n/a          ``mutant_draws.rst``
45    both         sign-off    n/a        n/a         n/a        n/a         n/a        n/a          this table
46    btb_bank     sign-off    +7.9       0           +7.1       0           0          6,019        this table
46    meander_btb  sign-off    +28.1      0           +8.9       0           0          3,459        this table
47    both         sign-off    n/a        n/a         n/a        n/a         n/a        n/a          this table
48    btb_bank     sign-off    +7.9       0           +7.1       0           0          6,019        ``release_101.rst``
48    meander_btb  sign-off    +28.1      0           +8.9       0           0          3,459        ``release_101.rst``
48    both         flat        +10.6      0           +8.9       n/a         n/a        n/a          ``release_101.rst``
49    btb_bank     sign-off    +7.9       0           +7.1       0           0          6,019        ``release_101.rst``
49    meander_btb  sign-off    +28.1      0           +8.9       0           0          3,459        ``release_101.rst``
49    both         flat        +10.6      0           +8.9       n/a         n/a        n/a          ``release_101.rst``
74    ECO top      sign-off    +25.0      0           +9.4       0           0          n/a          ``eco_counters.rst``
79    ECO top      sign-off    +25.0      0           +9.4       0           0          3,505        this table
80    ECO top      DRC         n/a        n/a         n/a        n/a         0          n/a          this table
81    btb_bank     sign-off    +7.9       0           +7.1       0           0          6,019        ``release_110.rst``
81    meander_btb  sign-off    +28.1      0           +8.9       0           0          3,459        ``release_110.rst``
81    ECO top      sign-off    +25.0      0           +9.4       0           0          3,505        ``release_110.rst``
81    both         flat        +10.6      0           +8.9       n/a         n/a        n/a          ``release_110.rst``
81    ECO, banks   flat        +11.2      0           +7.8       n/a         n/a        n/a          ``release_110.rst``
82    btb_bank     sign-off    +11.5      0           +13.3      0           n/a        6,105        ``release_120.rst``
82    meander_btb  sign-off    +35.0      0           +2.6       0           n/a        3,409        ``top_hold_repair.rst``
82    meander_btb  sign-off    +42.5      0           +4.3       0           0          3,414        ``top_hold_repair.rst``
82    both         flat        +38.4      0           +4.4       n/a         n/a        n/a          ``top_hold_repair.rst``
83    btb_bank     sign-off    +11.5      0           +13.3      0           0          6,105        ``release_120.rst``
83    meander_btb  sign-off    +42.5      0           +4.3       0           0          3,414        ``release_120.rst``
83    both         flat        +38.4      0           +4.4       n/a         n/a        n/a          ``release_120.rst``
84    btb_bank     sign-off    +11.5      0           +13.3      0           0          6,105        ``release_120.rst``
84    meander_btb  sign-off    +42.5      0           +4.3       0           0          3,414        ``release_120.rst``
84    both         flat        +38.4      0           +4.4       n/a         n/a        n/a          ``release_120.rst``
85    fixed top    route       +27.7      0           +5.2       0           0          n/a          ``eco_bank_gates.rst``
85    fixed top    sign-off    +32.6      0           +4.3       0           0          3,414        ``eco_bank_gates.rst``
86    btb_bank     sign-off    +11.5      0           +13.3      0           0          6,105        ``release_121.rst``
86    meander_btb  sign-off    +42.5      0           +4.3       0           0          3,414        ``release_121.rst``
86    fixed top    sign-off    +32.6      0           +4.3       0           0          3,414        ``release_121.rst``
86    fixed top,   flat        +32.9      0           +4.4       n/a         n/a        n/a          ``release_121.rst``
      banks
87    btb_bank     sign-off    +11.5      0           +13.3      0           0          6,105        ``release_121.rst``
87    meander_btb  sign-off    +42.5      0           +4.3       0           0          3,414        ``release_121.rst``
87    fixed top    sign-off    +32.6      0           +4.3       0           0          3,414        ``release_121.rst``
88    btb_bank     route       +6.3       0           +14.0      0           0          9,100        ``grade_1250.rst``
88    meander_btb  route       -0.4       -0.4        +5.5       0           0          n/a          ``grade_1250.rst``
88    both         flat        +2.4       0           +4.5       n/a         n/a        n/a          ``grade_1250.rst``
89    meander_btb  finish      -1.8       -2.0        +5.3       0           0          n/a          ``grade_1250.rst``
90    btb_bank     finish      +5.3       0           +12.9      0           0          n/a          ``grade_1250.rst``
90    meander_btb  finish      +13.3      0           +4.3       0           0          n/a          ``grade_1250.rst``
90    both         flat        +6.6       0           +4.8       n/a         n/a        n/a          ``grade_1250.rst``
91    btb_bank     finish      -21.6      -148.8      +12.3      0           0          n/a          ``grade_1250.rst``
92    btb_bank     finish      +5.7       0           +12.3      0           0          n/a          ``grade_1250.rst``
92    meander_btb  finish      +32.8      0           +4.0       0           0          n/a          ``grade_1250.rst``
93    btb_bank     sign-off    +8.9       0           +12.1      0           0          6,034        ``release_130.rst``
93    meander_btb  sign-off    +88.2      0           +2.0       0           0          3,384        ``release_130.rst``
93    top, 800 ps  sign-off    +37.2      0           +2.0       0           0          3,384        ``release_130.rst``
93    both         flat        +18.2      0           +3.8       n/a         n/a        n/a          ``release_130.rst``
94    btb_bank     sign-off    +8.9       0           +12.1      0           0          6,034        ``release_130.rst``
94    meander_btb  sign-off    +88.2      0           +2.0       0           0          3,384        ``release_130.rst``
94    top, 800 ps  sign-off    +37.2      0           +2.0       0           0          3,384        ``release_130.rst``
95    meander_btb  sign-off    +78.3      0           +1.1       n/a         0          n/a          ``release_130.rst``
95    top, 800 ps  sign-off    +27.3      0           +1.1       n/a         n/a        n/a          ``release_130.rst``
96    btb_bank     sign-off    +8.9       0           +12.1      0           0          6,034        ``release_130.rst``
96    meander_btb  sign-off    n/a        n/a         n/a        n/a         n/a        n/a          ``release_130.rst``
97    meander_btb  sign-off    +81.2      0           +1.1       n/a         n/a        n/a          ``release_130.rst``
97    top, 800 ps  sign-off    +30.2      0           +1.1       n/a         n/a        n/a          ``release_130.rst``
98    btb_bank     sign-off    +8.9       0           +12.1      0           0          6,034        ``release_130.rst``
99    btb_bank     sign-off    +8.9       0           +12.1      0           0          6,034        ``release_130.rst``
99    meander_btb  sign-off    +81.2      0           +1.1       0           0          3,389        ``release_130.rst``
99    top, 800 ps  sign-off    +30.2      0           +1.1       0           0          3,389        ``release_130.rst``
99    both         flat        +18.2      0           +4.7       n/a         n/a        n/a          ``release_130.rst``
100   btb_bank     sign-off    +8.9       0           +12.1      0           0          6,034        ``release_130.rst``
100   meander_btb  sign-off    +81.2      0           +1.1       0           0          3,389        ``release_130.rst``
100   top, 800 ps  sign-off    +30.2      0           +1.1       0           0          3,389        ``release_130.rst``
100   both         flat        +18.2      0           +4.7       n/a         n/a        n/a          ``release_130.rst``
101   meander_btb  sign-off    +59.9      0           +4.6       n/a         n/a        n/a          ``release_131.rst``
101   top, 800 ps  sign-off    +8.9       0           +4.6       n/a         n/a        n/a          ``release_131.rst``
102   btb_bank     sign-off    +8.9       0           +12.1      0           0          6,034        ``release_131.rst``
102   meander_btb  sign-off    +59.9      0           +4.6       0           0          3,377        ``release_131.rst``
102   top, 800 ps  sign-off    +8.9       0           +4.6       0           0          3,377        ``release_131.rst``
102   both         flat        +13.7      0           +4.8       n/a         n/a        n/a          ``release_131.rst``
103   btb_bank     sign-off    +8.9       0           +12.1      0           0          6,034        ``release_131.rst``
103   meander_btb  sign-off    +59.9      0           +4.6       0           0          3,377        ``release_131.rst``
103   top, 800 ps  sign-off    +8.9       0           +4.6       0           0          3,377        ``release_131.rst``
103   both         flat        +13.7      0           +4.8       n/a         n/a        n/a          ``release_131.rst``
104   meander_btb  cts         +1.8       0           +5.3       n/a         n/a        n/a          ``release_131.rst``
105   meander_btb  sign-off    +79.4      0           +3.6       n/a         n/a        n/a          ``release_132.rst``
105   top, 800 ps  sign-off    +28.4      0           +3.6       n/a         n/a        n/a          ``release_132.rst``
106   btb_bank     sign-off    +8.9       0           +12.1      0           0          6,034        ``release_132.rst``
106   meander_btb  sign-off    +79.4      0           +3.6       0           0          3,374        ``release_132.rst``
106   top, 800 ps  sign-off    +28.4      0           +3.6       0           0          3,374        ``release_132.rst``
106   both         flat        +18.2      0           +5.0       n/a         n/a        n/a          ``release_132.rst``
107   btb_bank     sign-off    +8.9       0           +12.1      0           0          6,034        ``release_132.rst``
107   meander_btb  sign-off    +79.4      0           +3.6       0           0          3,374        ``release_132.rst``
107   top, 800 ps  sign-off    +28.4      0           +3.6       0           0          3,374        ``release_132.rst``
107   both         flat        +18.2      0           +5.0       n/a         n/a        n/a          ``release_132.rst``
====  ===========  ==========  =========  ==========  =========  ==========  =========  ===========  =========================

Run 2 and run 5 are the sign-off command's layout checks only (slack,
electrical, clocks, and in run 5 also placement, macros, grid and routing),
not whole sign-off runs. The hold figure of run 4 is from placement with
ideal clocks. The overflow of run 6 counts edges over the capacity that the
routing adjustment leaves; detailed routing finished with no violation.

Run 8 is the own idle-to-full power check on the placed bank netlist
(``u_bank0``) with the workload's full and idle spans at SS. It read 23.1%
against the 15% limit (0.682 of 2.949 mW, SRAMs excluded). In the idle span
flip-flop internal power is 0.456 mW and clock internal power 0.134 mW,
against 0.974 and 0.211 mW at full load, with 0.09 mW of leakage, which
points to the bank clock running through the idle span. The cause was the
measurement, which priced every clock pin at the SDC's period
(``idle_power.rst``).

Runs 15 and 18 are the whole sign-off runs that pass, on the bank and on
the top; ``signoff.csv`` holds their figures, written by the sign-off
command with ``--record``. Run 13's IR figure is void, since the bank's
power was missing. Run 19 is the own power check on the final netlists:
8.2% for the whole design (2.511 of 30.780 mW), 2.6% for a bank. Run 20 is
the own flat timing check on the layouts of runs 15 and 18, in both modes
at SS and FF; its hold figure is at FF, where the worst end is a top
register's scan input, and setup is worst inside ``u_bank3``.

Runs 22 to 34 are the sign-off command's slack, electrical and clocks
checks (for the bank also sdc) and the own flat timing check, not whole
runs. Runs 22 to 24 read the layouts of the main line before the bank's
minimum delays, runs 26 to 28 and 32 to 34 the same layouts built twice
with them, and runs 29 to 31 a build with lower output minimums that failed
flat timing on the top's ports. The bank's hold figure of runs 26 and 32 is
in mode ``shift`` at SS. In mode ``func`` it is +9.5 ps at FF. The flat
figures of runs 28 and 34 are +11.2 ps of setup inside ``u_bank0`` at SS
and +8.5 ps of hold at a top scan input at FF, and hold inside each copy is
+12.8 ps at FF.

Run 36 is the whole run from a clean checkout, ``make signoff`` with
``--record`` on commit 080dec7: both levels pass the sign-off command, and
flat timing, scan shift, reset and power pass on their layouts. Its three
rows are the bank's run, the top's run and the own flat timing. Its
figures are those of ``signoff.csv``. Area there is the sign-off command's
standard-cell area.

Run 37 is the release run, ``make signoff`` with ``--release`` on commit
77d5052 from a clean checkout. Its figures equal those of run 36.

Run 38 is the top rebuilt with a minimum delay on every path from a bank
output, the sign-off command's timing group on it and the own flat timing
and partition budget report on its layout with the bank of run 37. It is
not a whole run.

Run 39 is the own idle-to-full power check with every bank copy measured
from its own activity, on the layouts of run 37.

Runs 40 and 41 are the sign-off command's timing group on the top of run 37,
with the bank's views written before fill (40) and with the bank's hand-off
views written from the sign-off extraction (41). The worst slack of every
mode and corner is the same in both. *Meander-BTB integration*,
"Hand-off views", gives the table.

Run 42 is the sign-off command's mutants check in three draws at both
levels on the bench with the tests of the two reachable survivors, run 43
the bank's ``--seed 7`` draw on the bench without them, and run 44 the
bench check at both levels with those tests.

Run 45 is the sign-off command's design, bench, equiv and rtl checks at
both levels on the RTL with its three assertions: all pass, no assertion
fires, and both synthesized netlists are byte-identical to those without
the assertions. Run 46 is ``make signoff`` in a working build, not a clean
checkout, with the top holding the bank's output minimums and the hand-off
views from the sign-off extraction. The bank failed only its gate-level
simulation, 0 of 24 runs, because the flush-edge assertion fired before the
first reset from the random and all-ones starts. The top passed every
check but levels, which reads the bank's verdict, and record, whose area,
exception and excepted end point figures moved with the new minimums. Flat
timing, scan shift, reset and power passed (8.60% idle to full). Run 47 is
the gate-level simulation, design, rtl and equiv checks at both levels with
the assertions judging from the first reset on: all pass, 24 of 24 runs at
each level.

Run 48 is the whole run from a clean checkout, ``make signoff`` with
``--record`` on commit 5de4986: both levels pass the sign-off command, and
flat timing, scan shift, reset, power and the partition budgets pass on
their layouts. Its figures are those of ``signoff.csv``.

Run 49 is the release run, ``make signoff`` with ``--release`` on commit
1c8fc84 from a clean checkout. Both levels pass with the release bars, and
its figures equal those of run 48.

Runs 50 to 58 (``eco_bench.rst``) and 60 to 78 (``eco_counters.rst``) are
checks of the loadable counters of release 1.1, made as a functional ECO:
the patched bench and its mutant draws, and the ECO's layout with the
sign-off command's groups on its own configuration. Run 74 is the ECO's
whole run with ``--record`` in a working folder, which passes, and runs 75
to 77 the own checks on its layout. No run of the ECO comes from a clean
checkout yet.

Run 79 is the ECO's whole run with ``--record`` in the working build, with
its hand-off views built and committed and the banks timed by their
hand-off views. Every figure equals run 74, so ``signoff.csv`` did not
change. It passed 30 checks and failed ``levels``, which read the bank
verdict of an older bank run (the one that failed its gate-level
simulation before the assertions judged from the first reset). Run 80 is
the ECO's DRC alone at ``--seed 2``: 162 other sampled windows, clean.

Run 81 is the release run of release 1.1, ``make signoff`` with
``--release`` on commit ec4ca04 from a clean checkout with an empty build
folder. The bank, the released top and the ECO's top pass with the release
bars, each figure within its bound of ``signoff.csv``, and the own checks
pass on both tops.

Run 82 is the working build of release 1.2: the bank's and the top's
sign-off groups on each candidate layout, without DRC and LVS, and the own
flat run and budget check on the sign-off extraction. Its first top row is
the layout before the inputs kept more hold in hand, whose flat hold missed
by 11.1 ps at FF; the second is the layout whose hold buffers the ECO stage
trimmed with a 12 ps margin.

Run 83 is the record run of release 1.2, ``make signoff`` with
``--record`` on commit 339bd41 from a clean checkout with an empty build
folder: both levels pass, and the own checks pass on their layouts. Its
figures are those of ``signoff.csv``.

Run 84 is the release run of release 1.2, ``make signoff`` with
``--release`` on commit aafc586 from a clean checkout with an empty build
folder. Both levels pass with the release bars, its figures equal those of
run 83, and the own checks pass on its layouts.

Run 85 is the working build of release 1.2.1: the fix's stage in five
forms on release 1.2's final layout, judged by the flow's timing with its
own extraction (the first row, the form kept), and a whole sign-off run of
the fix's configuration on the form kept, which failed only ``rebuilt``,
``levels`` and ``record`` (*Runs*, ``eco_bank_gates.rst``).

Run 86 is the record run of release 1.2.1, ``make signoff`` with
``--record`` on commit 79a0aa1 from a clean checkout with an empty build
folder, and the fixed top's run again with ``--record`` in the same build
on commit 4941e23, after ``make eco-synth``: every level passes, and the
own checks pass on their layouts. Its figures are those of
``signoff.csv``.

Run 87 is the release run of release 1.2.1, ``make signoff`` with
``--release`` on commit 1d1d09d from a clean checkout with an empty build
folder: every level passes with the release bars, each figure within its
bound of ``signoff.csv``. Its own checks had passed as far as they had run
when the release was landed.

Runs 88 to 92 are timed at 800 ps, the 1.25 GHz grade's period: the flow's
own timing at the stage named, and in the flat rows the sign-off command's
extraction read by ``make timing-classes``. Run 88 is release 1.2's RTL
in a build of its own.

Run 93 is the record run of the first cut of release 1.3 from a clean checkout: each
level's sign-off row holds at both grades but for setup, and the "top,
800 ps" row is ``meander_btb_1250``; the flat row is at 800 ps.

Run 94 is the release run of the first cut of release 1.3, ``make signoff`` with
``--release`` on commit 507b55d from a clean checkout with an empty build
folder: every configuration passes with the release bars, each figure
equal to run 93's.

Runs 95 to 97 are the sign-off command's checks alone on working builds
of the top laid out again with release 1.1's supply pins: in run 95 ir,
slack, grid, lvs and drc, in run 97 electrical and slack after the scan
enable tree's repair at the ECO stage. Run 96 is a record run of commit
f2635e1 that failed both tops' electrical check on that tree's slew; its
banks passed. Run 98 is a record run of commit 305e1a5, stopped after
both banks passed and each top had passed 26 checks, since the mission's
top counted the banks with the grade's bank run's power. Run 99 is the
record run of the second cut of release 1.3 (commit 04424ef): every
configuration passes; its flat row is at 800 ps. Run 100 is the release
run of commit f35f547 from a clean checkout: every configuration passes
with the release bars, each figure equal to run 99's, and so do its own
checks.

Run 101 is the sign-off command's slack, electrical and clocks checks
alone on the working build of release 1.3.1's top, laid out again with
the changed training logic. Run 102 is the record run of release 1.3.1
(commit ef33739) from a clean checkout; its flat row is at 800 ps. Run
103 is the release run of commit 53c0a5d from a clean checkout. Run 104
builds release 1.3's top again to its clock tree stage, to compare the
two trees; its row is the flow's own timing at that stage.

Run 105 is the sign-off command's slack, electrical and clocks checks
alone on the working build of release 1.3.2's top, laid out again with
the gate term of the second-level bit. Run 106 is the record run of
release 1.3.2 (commit 1a60c47) on that build; its flat row is at 800 ps.
Run 107 is the release run of commit 79f5c43 from a clean checkout with
an empty build folder.
