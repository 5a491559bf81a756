First whole sign-off runs
=========================

Run 9 was the first whole run of the bank after the reference model's two
readings of the interface, on commit a39e441. Every check passed except
record, which failed only because ``signoff/pending`` still held the row
``btb_bank:record`` when the run read it. Gate-level simulation passed on
both netlists from every start state, and structure passed with the lockup
latches and the unread inputs listed.

Run 10 was the first whole run of the top, on commit 01ec1d2 with the
structure and equivalence entries not yet written. It failed six checks:

======================  ===================================================
Check                   Cause and fix
======================  ===================================================
structure               16 lockup latches and 29 unread AHB inputs
                        (``htrans[0]``, ``hwdata[31:4]``) were not listed;
                        now listed with reasons
equiv, rtl              64 scan inputs of the banks are rewired by the
                        chains; with ``scan_en`` at 0 no bank reads them,
                        so the comparison holds them at 0
ir                      3.9% on each rail at the banks' centres against the
                        top's 2% share; the M8 and M9 straps were widened
                        from 1.6 to 2 um, and more (see below)
levels                  the bank's run was older than an RTL change
record                  no row yet
======================  ===================================================

The lines of run 10 that failed::

    FAIL  ir           0 of 2 items passed, 426 s
            fail drop/VDD: 3.9056 % (at most 2), 24.6 mV at u_bank0 (72.252, 50.454)
    FAIL  rtl          5 of 6 items passed, 538 s
            fail macros: 64 of 822 macro inputs differ from the RTL: u_bank3/scan_in[0], ...
    FAIL  structure    4 of 6 items passed, 25 s

Run 10 passed the rest, among them gate-level simulation, DRC on 162 of
the die's 806 windows, LVS, crossings and mutants. Its setup slack was
+25.2 ps at SS and its hold slack +8.5 ps at FF.

Run 13 repeated only the IR and slack checks on the top after the wider
M8 and M9 straps, and read 0.99%. That figure is void: the bank's whole run
was emptying its folder at the time, so the top's check found no power for
the four banks. Run 16 repeats it with the bank's power in place.

IR drop of the top
------------------

The top's share of the drop is 2%. The worst point of each rail is the
middle of a bank, where the check draws the current of each of the bank's
M6 pin straps. Those straps are 0.288 um wide, so most of the drop lay in
them between the top's M7 straps and their middle, which a trial with M6
at almost no resistance showed (0.66% in place of 2.55%).

==============================================  =========  =========
Grid of the top                                 VDD        VSS
==============================================  =========  =========
M7 0.544 um / 10.8 um, M8 and M9 1.6 um         3.91%      3.91%
M8 and M9 2.0 um                                3.47%      3.51%
M9 2.2 um, M7 1.6 um, pads fed over 16 um       2.55%      2.57%
M7 0.8 um / 5.4 um                              1.40%      1.92%
M7 0.608 um / 5.4 um, banks' middles between    1.87%      1.84%
==============================================  =========  =========

The first two rows are sign-off runs 10 and 16, the others trial runs of
the same IR script on layouts of the flow. Whole run 17 took the 0.8 um M7
straps and failed only DRC, on rule M7.W.2 (118 markers: M7 at most 640 nm
wide). Rule M7.W.3 also bars widths that are even multiples of 32 nm, so the
straps are now 0.608 um, and whole run 18 judges that grid. Feeding each pad as points every 2 um along each strap under it,
in place of one point a strap, follows the pad's contact with the strap.
The M7 straps at 5.4 um take the same share of M7 tracks as 1.6 um straps
at 10.8 um, and the top still routed with no violation.

Runs 15 to 18
-------------

Run 15, on the bank with the ECO stage, passed every check::

    SIGNOFF PASS btb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Run 16, on the top with its new clock gates, failed IR (3.47% and 3.51%)
and the SDC check, which wants a budget above 0 at every port, where the
scan outputs had none in mode func; they now have a token 10 ps. Run 17
failed DRC on M7.W.2 only, as above. Run 18 passed every check::

    PASS  ir           2 of 2 items passed, 477 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS meander_btb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +34.2 ps at SS, hold +9.7 ps at FF, and IR 1.87% (VDD) and
1.84% (VSS), worst at the middles of ``u_bank1`` and ``u_bank2``. DRC ran on
162 of the die's 806 windows, as the command draws them.
