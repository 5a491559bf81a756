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
                        from 1.6 to 2 um (run 13)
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
straps and the top's new clock gates: 0.99% on VDD and 0.89% on VSS, both
at the region SRAMs, with setup at +26.6 ps and hold at +8.7 ps.
