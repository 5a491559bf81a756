Power of the command and of the own check
=========================================

Run 21 sets the sign-off command's power check beside the own idle-to-full
check, on the same final layouts of both levels. The command read 46.2 mW
for the bank and, in the recorded whole run, 202.7 mW for the top. Neither
figure is standard-cell power at full load. Of the bank's 46.2 mW, 3.70 mW
are standard cells, 18.50 mW are the SRAMs' own Liberty power and 24.0 mW
are the 3 mW per SRAM that ``power.macro_mw`` adds on top of Liberty. The
top's 202.7 mW are about 17.9 mW of its own and four times the bank's 46.2 mW, which
the command takes from the bank's whole run. Standard cells of the whole
design come to 20.0 mW in the command's figures, averaged over the whole
workload run, against 30.6 mW at full load in the own check.

Both methods give the clock pins the simulated activity, so a gated or
stopped clock counts as it ran. The command's power session defines no
clock and takes only the ports' drivers and loads from the SDC. The own
check deletes the clocks before it reads the dump. A clock kept in the
session prices its ungated network at the clock's period even where the
dump shows it stopped. In the bank's idle span, where the top stops the
bank's clock, that reads 2.650 mW of standard cells and 26.3 mW of SRAMs
instead of 0.150 and 1.03 mW. Behind a clock gate the dump's activity holds
either way, since the gate's output is not priced as a clock (an ICG's
output in the bank's full span carries 7.7e8 transitions per second,
against 2.35e9 at its input). The command's figure is therefore not wrong
for a gated design.

The figures differ by span, parasitics and the SRAMs, not by corner. The
locked limits set ``[power] corner = "SS"``, so the command runs at SS like
the own check. Its span is the whole workload run (4,467 ns, 5,249 cycles):
power-up, warm-up, the full span, the idle span and the closing probes. The
own check measures the full span (2,400 cycles) and the idle span (1,200
cycles) apart. On the same parasitics the whole run reads 0.65 of full load
for the bank and 0.71 for the top, because the bank's clock stands still for
about 31% of that run (its clock pin toggles at 1.62e9 against 2.35e9 per
second). Extracted parasitics move full load by +2.6% in the bank and -1.9%
at the top. TT reads 23% (bank) and 26% (top) more than SS at full load,
and its leakage is about a twelfth of that at SS. Both methods annotate every pin, clock
pins included, and neither counts glitches. Their simulations have no
delays, and the bank's full-span dump holds no signal that changes twice
within one time step (0 of 38.7 million changes).

The command's method, run in the project's own session on the project's own
dump of the whole workload, gives 3.869 mW for the bank (+4.6%) and 5.034 mW
for the top (-2.6%). The register and clock groups agree within 5%. The rest
of the bank's difference lies in the first-level read multiplexers
(``OA332``, ``AND4``, ``AND5``), whose toggling follows the flop array's
random start values. Those differ between the command's simulation and the
project's.

Bank ``u_bank0``
----------------

Power in mW of standard cells unless marked. All runs use the final layout
of the bank in the top's RTL bench, measuring ``u_bank0``.

==================  =========  ==========  =========  =========  =========  =========  =========
Figure              Command    Same way,   Full,      Full,      Idle,      Full,      Idle,
                                own dump   extracted  own check  own check  TT         TT
==================  =========  ==========  =========  =========  =========  =========  =========
total               3.698      3.869       5.979      5.825      0.150      7.351      0.013
internal            1.932      2.124       3.300      3.296      0.000      4.086      0.000
switching           1.631      1.610       2.546      2.396      0.000      3.253      0.000
leakage             0.136      0.134       0.133      0.133      0.150      0.011      0.013
clock               1.828      1.730       2.562      2.532      0.019      3.268      0.001
sequential          0.838      0.798       1.212      1.201      0.040      1.488      0.003
combinational       1.032      1.341       2.205      2.092      0.091      2.595      0.008
SRAMs, Liberty      18.499     18.349      26.370     26.371     1.031      26.370     1.031
SRAMs, added        24.0       n/a         n/a        n/a        n/a        n/a        n/a
corner              SS         SS          SS         SS         SS         TT         TT
span                whole run  whole run   full       full       idle       full       idle
parasitics          extracted  extracted   extracted  estimated  estimated  extracted  extracted
annotated pins      142,135    142,598     142,598    142,598    142,598    142,598    142,598
==================  =========  ==========  =========  =========  =========  =========  =========

Every column annotates 100% of its pins. The idle span with extracted
parasitics reads 0.150 mW as well, since nothing toggles in it.

Top ``meander_btb``
-------------------

The banks are left out here. The command's run counted them at 0 mW (see
below), and the own check simulates them as RTL.

==================  =========  ==========  =========  =========  =========  =========  =========
Figure              Command    Same way,   Full,      Full,      Idle,      Full,      Idle,
                                own dump   extracted  own check  own check  TT         TT
==================  =========  ==========  =========  =========  =========  =========  =========
total               5.166      5.034       7.131      7.267      1.807      8.950      2.171
internal            3.033      2.981       4.313      4.314      0.860      5.437      1.095
switching           2.060      1.979       2.742      2.877      0.862      3.507      1.069
leakage             0.073      0.075       0.076      0.076      0.085      0.007      0.007
clock               2.450      2.462       3.001      3.093      1.615      3.850      2.022
sequential          1.699      1.669       2.648      2.652      0.130      3.334      0.144
combinational       1.017      0.903       1.482      1.521      0.061      1.766      0.006
SRAMs, Liberty      6.581      6.714       6.808      6.786      6.577      6.862      6.577
SRAMs, added        6.0        n/a         n/a        n/a        n/a        n/a        n/a
corner              SS         SS          SS         SS         SS         TT         TT
span                whole run  whole run   full       full       idle       full       idle
parasitics          extracted  extracted   extracted  estimated  estimated  extracted  extracted
annotated pins      78,911     79,359      79,359     79,359     79,359     79,359     79,359
==================  =========  ==========  =========  =========  =========  =========  =========

The top's clock runs in the idle span, so its root tree (1.6 mW) stays. A
clock kept in the session changes nothing at the top.

Whole design
------------

The top's standard cells and four times ``u_bank0``:

=====================  ===========  ===========  ===========  ===========
Corner, parasitics     Full (mW)    Idle (mW)    Ratio        Leakage (mW)
=====================  ===========  ===========  ===========  ===========
SS, estimated          30.567       2.407        7.87%        0.608
SS, extracted          31.047       2.371        7.64%        0.608
TT, estimated          37.770       2.269        6.01%        0.051
TT, extracted          38.354       2.223        5.80%        0.051
=====================  ===========  ===========  ===========  ===========

Leakage is that of the full span. It is 0.685 mW at SS in the idle span,
whose registers hold other states. The design has 133,296 standard cells
with timing views: 28,357 in each bank and 19,868 at the top. SRAM figures
rest on the kit's typical-only SRAM views and are estimates.

Which figure serves which target
--------------------------------

The idle-to-full ratio takes the own check's figures: standard cells only,
the full and the idle span of the sustained workload apart, at SS, with
every clock pin from the dump. The command gives one figure over the whole
run, which mixes both spans with power-up and probes, and it adds the SRAMs.
Extracted parasitics lower the ratio from 7.87% to 7.64%, so the estimate
from the placement that the check uses is the cautious one.

The IR drop at full load should count standard cells over the full span, at
SS with extracted parasitics, and 3 mW per SRAM: 5.98 + 24.0 = 30.0 mW per
bank, and 7.13 + 6.0 mW for the top's own cells and region SRAMs. The
command's 46.2 mW per bank is higher in total, but its standard cells are
62% of full load, so rails away from the SRAMs carry too little current.
The SRAMs count twice, since ``power.macro_mw`` adds 3 mW to Liberty's 2.3
mW (3.3 mW at full clock rate). Setting ``from_ns = "full_start_ns"`` and
``to_ns = "full_end_ns"`` in each level's ``[power]`` table would have the
command measure the full span, which the bench already marks.

Two more points. A top run with ``--only power`` finds no earlier bank run
unless that run hashed the bank's GDS, which a bank run with ``--only
power`` does not. The banks then count 0 mW and the report says that their
power is only what Liberty and ``power.macro_mw`` state. The recorded 202.7
mW came from whole runs, in which it was found. The own check's top figures
on this build are 7.267 and 1.807 mW, 3% and 5% under run 19's 7.500 and
1.911 mW. The bank's match run 19 (5.825 against 5.820, 0.150 against
0.150).

Commands
--------

Sign-off, at 20:44 and 20:59 UTC, with run folders
``build/signoff/btb_bank.power`` and ``build/signoff/meander_btb.power``::

    signoff run signoff/btb_bank.toml --only power -j 3 --out build/signoff/btb_bank.power
    signoff run signoff/meander_btb.toml --only power -j 3 --out build/signoff/meander_btb.power

Both printed ``PASS power``, with ``power_mw=46.197`` (905 s) and
``power_mw=17.748`` (142 s), and the notes::

    note: activity comes from a run without cell delays, so glitch power is left out
    note: the power of btb_bank, fakeram7_256x34 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The own runs go under ``build/checks/power_compare``. The RTL workload gives
the spans, then each level's netlist runs each span as gates, and a session
prices one case::

    make -f checks/power_compare.mk THREADS=1 LEVEL=btb_bank build/checks/power_compare/btb_bank/full.vcd
    make -f checks/power_compare.mk THREADS=1 LEVEL=btb_bank SPAN=whole CORNER=SS PARASITICS=extracted CLOCKS=deleted power

``SPAN`` was full, idle and whole, ``CORNER`` SS and TT, ``PARASITICS``
estimated and extracted, and ``CLOCKS`` deleted, with kept at SS, for both
levels (36 sessions). The extracted cases read the command's ``SS.spef``,
also at TT, because the kit has one extraction corner.

Not run: the IR check, whole sign-off runs, the command with a full-span
window, the own check's own targets (``make checks-power``), and banks other
than ``u_bank0``, which the own check counts four times.
