Mutants in three draws
======================

Run 35 is the sign-off command's mutants check at both levels in three
draws, the default one, ``--seed 3`` and ``--seed 7``, before and after the
bench's new tests. The bar is 85% of 30 mutants over all modules and 70% of
20 more in control logic.

Before the new tests, the second draw caught 23 of 30 at the top, below
the bar. The survivors were mostly a zero-bubble ring that the workload
never ran back to back, first-level rows that were never replaced, and the
bench's habit of stopping the window stream before a flush when the table
was nearly full. The RTL change that returns the zero-bubble pointer to 0
at a flush first broke the ``sets`` run, since the model kept the old
pointer, and the model was corrected with the interface.

The new tests are parts of existing runs, because the sign-off command
takes at most 12 bench runs and all 12 are used. The ``flush`` run drives a
16-window ring on the 12-entry table, so that every window replaces an
entry in turn, with the flush landing at 24 offsets against the writes, and
a hitting ring with the flush at 12 offsets. The ``sets`` run fills, retrains
and refills every first-level row (set and way) of every bank and replaces
ways through each set's round-robin pointer. The ``redirects`` run crosses
4 KB and 16 KB boundaries, and the ``training`` run trains each bank after
its clock has stopped.

===============  ========  ===================  ===================
Level            Draw      Before (all, ctrl)   After (all, ctrl)
===============  ========  ===================  ===================
``meander_btb``  default   26/30, 18/20         27/30, 19/20
``meander_btb``  seed 3    23/30, 17/20         28/30, 18/20
``meander_btb``  seed 7    27/30, 18/20         29/30, 18/20
``btb_bank``     default   30/30, 20/20         30/30, 20/20
``btb_bank``     seed 3    26/30, 18/20         28/30, 18/20
``btb_bank``     seed 7    28/30, 18/20         28/30, 18/20
===============  ========  ===================  ===================

The surviving mutants after the new tests, and why each survives:

=============  ========  ==================================================
Level          Draw      Survivor and reason
=============  ========  ==================================================
top            default   ``head_bank`` in the training unit's clock
                         enable: extra clock pulses of an idle bank, not
                         seen at the ports
top            default   inverted clock of one first-level row gate (bank
                         3, set 12, way 3): the row is never replaced while
                         the evicted line is read in the cycle before the
                         write
top            default   bit 27 of an event counter: no run counts to 2^27,
                         and the counters cannot be written
top            default   ``~flush`` in the first-level write enable:
                         equivalent, since the flush clears the valid bit
                         at the same edge
top            seed 3    the sweep's set order: equivalent at the ports
top            seed 3    the bank gates' hold term: gates stay open, power
                         only
top            seed 3    the write registers' load enable: equivalent
top            seed 3    reset of the AHB acknowledge: changes only the wait
                         states of an access cut by a core reset, which the
                         interface leaves open
top            seed 7    inverted clock of region SRAM 1: needs two
                         back-to-back redirect reads, which the squash rule
                         makes rare, not reached
top            seed 7    ``lookup_stale``: the interface leaves the cycle of
                         a region write open
top            seed 7    ``deferred_take``: the deferred register's
                         replacement when full during training, not reached
bank           seed 3    two mutants of a line's type field, which no check
                         reads; ``grant_deferred``, not reached; the
                         request registers' load held at 1, probably
                         equivalent
bank           seed 7    the type field; an extra ``trn_done`` after a
                         flush, while the top accepts no training; read
                         registers loaded with no lookup; one region bit of
                         read port 1 at set 27, reachable but not drawn
=============  ========  ==================================================

The sign-off command's design check refuses a bench that reaches inside
the design (a probe on ``dut.u_csr`` failed it), so the survivors that only
internal signals show have no assertion in the bench. Each draw was run as
``signoff run signoff/<level>.toml --only mutants -j 6 --seed N`` on the
bench of commit 6d4f4d6, and on that bench without its new tests. The
whole sign-off run takes the default draw only.
