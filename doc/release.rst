Meander-BTB release 1.0
=======================

Release 1.0 of Meander-BTB is commit 77d5052.
It holds the frozen RTL of ``meander_btb`` and ``btb_bank``, its reference
model and self-checking bench, the constraints of both modes, the flow that
builds both levels from synthesis to GDS with scan, clock trees, routing
and the ECO stage, the sign-off configurations, and the hand-off views that
``make handoff`` builds. The LEF and Liberty views and pin tables of both
levels are committed under ``views/``.

Sign-off
--------

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of the release commit with an empty build folder (*Runs*, run 37). It
rebuilt every layout and gave SIGNOFF PASS at both levels under the release
bars, with nothing pending, and the record check found its figures within
2% of those recorded by run 36. The own checks passed on its layouts.

=================================  =====================  =====================
Figure                             ``btb_bank``           ``meander_btb``
=================================  =====================  =====================
setup slack, SS                    +7.9 ps                +28.9 ps
hold slack, worst mode and corner  +7.1 ps (shift, SS)    +8.9 ps (FF)
static IR drop                     0.75% of 1%            1.87% of 2%
DRC windows checked                36 of 165              162 of 806
mutants, default draw              30/30, 20/20           27/30, 19/20
cells, synthesized                 22,332                 15,262
=================================  =====================  =====================

Flat timing over both levels gives +11.2 ps of setup at SS and +8.5 ps of
hold at FF, and +12.8 ps of hold inside each bank copy. The idle-to-full
standard-cell power of the whole design is 8.65% (2.648 of 30.610 mW at
SS). Every scan chain shifts as the scan plan gives, and no control output
is unknown after reset.

Changes since the sign-off before it
------------------------------------

* The zero-bubble round-robin pointer returns to 0 at the flush edge, and
  the interface fixes the outcome of a replacement at a flush and bounds
  the flush edge against the ``FLUSH`` write.
* The bank's port groups have minimum delays from the top's fastest paths,
  and its scan ports in mode ``shift`` the specification's budgets.
* The size limit is twice the planned size of the first synthesis, and the
  outline and round trips are held by goals.
* The bench drives a flush against replacements at every offset and writes
  and reads back every first-level row, and the scan check takes its
  expectation from the scan plan and synthesis.
* The hand-off views cover both levels, and the assembled GDS is read back.

Open weaknesses
---------------

Verification:

* Internal assertions are not possible. The sign-off command's design
  check refuses a bench that refers to signals inside the design, so the
  bench checks only ports. Extra clock pulses of an idle bank, a
  first-level write in the cycle of a flush and the exact cycle of the
  flush edge F inside the design are therefore unchecked. F is checked at
  the ports against its bound in *Meander-BTB interface*, "Sweep and
  flush".
* Mutants that survive the three draws (*Runs*, ``mutant_draws.rst``)
  include two that a test could catch but does not: the inverted clock of
  one first-level row gate, which shows only when its row is replaced
  while the evicted line is read in the cycle before, and one region bit of
  one read port in one set. Bit 27 of an event counter survives because the
  counters cannot be written and no run counts to 2^27.
* The scan shift and four-state reset simulations run without cell
  delays, so the lockup latches' half period is left to static timing.
  The scan check takes each chain's length from the flow's stitch log.
  The chain count, the balance and the flip-flop totals come from the scan
  settings and synthesis.
* The own power check measures ``u_bank0`` and counts it four times.

Timing and budgets:

* The top gives ``sts_sweep`` 18.0 ps of delay at FF against the bank
  budget's minimum of 25 ps. Nothing in the top's own analysis holds a
  bank output's minimum, so flat timing is the check of that path, where
  hold across the boundary is +45.7 ps or more.
* Of each copy's 262 response pins the top reads 198. The other 64 reach no
  timed end point.
* The top's layout was timed against the bank's views written before fill,
  the hand-off views after it. The LEF is the same and the Liberty tables
  differ slightly. That difference was not measured.
* The hand-off SPEF comes from the layout flow's extraction, which gives
  the bank 89.8 pF of net capacitance against 83.0 pF in the sign-off
  command's extraction.

Power and drop:

* The sign-off command's drop check takes its own power figure, which
  averages the standard cells over the whole workload run (62% of full
  load in a bank) and counts each SRAM twice (its Liberty power and 3 mW).
  In total it bounds the full-load power from above, but the drop under
  the cell rows alone at full load was not computed.
* SRAM power and timing rest on typical-only abstract views and are
  estimates.

Layout:

* DRC runs on the sample of windows that the sign-off command draws.
* The merged GDS keeps the bank's copies of the kit's cells and vias under
  names with a ``$1`` suffix. Each is shown equal to the cell of the same
  name.
* The SRAMs are empty cells in every GDS, and chip assembly must merge
  their layouts.
