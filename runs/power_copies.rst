Power of each bank copy
=======================

Until run 37 the own idle-to-full check measured the bank level on
``u_bank0`` alone and counted it four times in the whole design's figure.
The copies do not see the same traffic. The interleave on address bits 6:5,
the windows whose two lookups fall in one bank and the training writes all
differ between them, so one copy's figure stood in for three others that
were never measured.

The check now dumps the four copies from the same gate-level run of the
workload, one run for the full span and one for the idle span, with the
bank's final netlist in each copy and the top as RTL, as before. A power
session for each copy reads that copy's scope from the dump, so every copy
is priced from its own activity at SS with parasitics estimated from the
placement. The top's session is unchanged. The whole design's figure adds
the top's own cells and the four copies, and it cannot be evaluated when a
copy is missing or measured twice. The limit still applies to the whole
design, and each copy is still held to it alone as the bank was. The bad
input ``tests/cases/power_missing_copy`` holds the logs of the top and of
three copies, and the check fails on it with ``no measurement of
u_bank2``, and with ``u_bank1 is measured twice`` when ``u_bank1`` is
given again.

Run 39 is ``make -j4 THREADS=1 checks-power`` on the final layouts of the
release run (run 37), with its earlier power outputs under ``build/checks``
removed first. It took 213 s. Its lines::

         unit        full mW   idle mW      ratio   leak mW  share
         u_bank0       5.800     0.149      2.57%     0.149   100%
         u_bank1       5.370     0.148      2.76%     0.148   100%
         u_bank2       6.000     0.147      2.45%     0.147   100%
         u_bank3       5.850     0.147      2.51%     0.147   100%
         banks        23.020     0.591      2.57%     0.591   100%
         top           7.410     2.052     27.69%     0.097     5%
         whole        30.430     2.643      8.69%     0.688    26%
         leakage and its share are those of the idle span
    PASS idle_power_ratio 0.0869, idle 2.643 mW of full 30.430 mW, standard cells of the top and the four bank copies (limit 0.15)

Every session annotated all 142,268 pins of its copy from the dump. The
copies' full-load figures follow the lookups that each one answers over the
full span's 2,400 cycles, counted from the same dump by a script that is
not kept in the project: 800 in ``u_bank1``,
1,199 in ``u_bank0``, 1,200 in ``u_bank3`` and 1,599 in ``u_bank2``. The
difference lies mostly in the registers (1.35 mW in ``u_bank1`` against
1.74 mW in ``u_bank2``). No bank clock rises in the idle span, so each
copy's idle power is its leakage. ``u_bank0`` reads 5.800 and 0.149 mW, as
it did in run 37, and an earlier run of the same check gave the same
figures.

=======================  ====================  ====================
Figure                   ``u_bank0`` x 4       four copies
                         (run 37)              (run 39)
=======================  ====================  ====================
banks, full load         23.200 mW             23.020 mW
banks, idle              0.596 mW              0.591 mW
top, full load and idle  7.410 and 2.052 mW    7.410 and 2.052 mW
whole, full load         30.610 mW             30.430 mW
whole, idle              2.648 mW              2.643 mW
idle to full             8.65%                 8.69%
=======================  ====================  ====================

The whole design's ratio moves by 0.04 points, and the copies' full-load
figures lie between 7% under and 3% over ``u_bank0``'s. The dump of the
four copies takes 0.94 GB for the full span, against 0.21 GB for one copy.

Not run: the copies with extracted parasitics or at TT
(``checks/power_compare.mk`` takes ``COPY`` for that), the sign-off
command's power and drop checks, which take their own figures, and the
drop with each copy's own current.
