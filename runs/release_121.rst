Release 1.2.1
=============

Release 1.2.1 fixes the bank clock gates of release 1.2 in metal alone.
Three runs decided it, after the working build of run 85
(*Runs*, ``eco_bank_gates.rst``).

Run 86 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
79a0aa1 with an empty build folder, 8 threads. The bank and the released
top passed; the fixed top's run stopped in every check that reads the
patched sources:

::

   SIGNOFF PASS btb_bank: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS meander_btb: 29 passed; not applicable: lock, frozen, antenna, faults, record
   SIGNOFF FAIL meander_btb_eco (not signed off): 17 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, levels, goals; not applicable: lock, antenna, faults, record
           error run: the design's files: there is no file build/eco/rtl/btb_sync.sv

The fixed top's configuration reads the patched RTL copy and its
synthesis, and no prerequisite of ``make signoff`` built them, since the
functional ECO of release 1.1 built them on the way to its layout and the
fix in metal does not. Commit 4941e23 adds ``eco-synth`` to the
prerequisites. In the same build, updated to that commit, ``make
eco-synth`` and ``signoff run signoff/meander_btb_eco.toml --record``
passed and wrote the fixed top's 27 figures to ``signoff.csv``; the bank's
and the released top's rows equal run 83's:

::

   SIGNOFF PASS meander_btb_eco: 30 passed; not applicable: lock, antenna, faults, record
   figures: setup_slack_ns=0.03264 hold_slack_ns=0.004348 ... nets_rerouted=6 cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0

The lock check was not applicable, since that clone stood outside the
project's folder, where the locked limits are not found. The own checks of
the run passed (the fixed top's from the first, failed run's layout and
extraction, which the second run repeats):

::

   PASS flat-timing: func shift at SS FF      (fixed top: setup/func/SS 32.9 ps, u_issue.lookup_valid$_SDFFE_PP0P_/QN to u_xbar.gate[1].u_gate.u_cell/ENA; hold/func/FF 4.4 ps)
   PASS min_output_delay responses: least 55.6 ps in u_bank2, derived 40 ps   (7 of 7 groups at both tops)
   FIGURE scan_chains 17 of 17 pass
   FIGURE unknown_control_outputs 0
   FIGURE idle_power_ratio 0.0845, full 30.860 mW, idle 2.608 mW (released top 0.0848, 30.880, 2.618)
   12 of 12 bench tests pass on the patched RTL with no assertion message
   PASS states testbench, banks stopped in reset_wait,predictor_off,idle
   PASS spares 0 item(s) failed                (2 used, 473 available)
   masks changed: V1 M2 V2 M3

CI, ``.ci/run`` in a fresh clone of 4941e23 with an empty HOME, passed 28
of 28 steps in 28 minutes.

Run 87, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
the release commit 1d1d09d inside the project's folder with an empty build
folder, built every level again and gave SIGNOFF PASS under the release
bars with nothing pending at ``btb_bank`` (30 checks, record 28 of 28),
``meander_btb`` (31 checks, lock, levels, record 29 of 29) and
``meander_btb_eco`` (32 checks, lock, frozen 21 of 21, levels, goals 26 of
26, record 29 of 29), in 90 minutes to the last verdict. The own checks that had ended when the release was landed passed, each
figure equal to run 86's: flat timing of both tops in both modes at SS and
FF (fixed top +32.9 ps SS, +4.4 ps FF; released top +38.4 ps, +4.4 ps), the
partition budgets (7 of 7 at each top), scan shift (16 of 16 in the bank,
17 of 17 at each top), the four-state reset (0 unknown control outputs at
each level), the released top's power ratio (8.48%), the contract check and
the spare check of the bank and the released top. The fixed top's power
ratio, assertion runs, spare check, contract check, mask comparison, the
bank gate states and the hand-off constraints' checks were still running
and were not judged in run 87; they passed in run 86.

::

   SIGNOFF PASS btb_bank: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS meander_btb: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS meander_btb_eco: 32 passed; not applicable: antenna, faults

Not checked: the scan shift and reset simulations run without cell
delays, and DRC runs on the sign-off command's sample of windows, as in
release 1.2. The redirect case of *Runs*, ``eco_bank_gates.rst`` stays a
listed miss, run by ``make eco-redirect-stall`` outside CI and ``make
signoff``.
