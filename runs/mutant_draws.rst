Mutants in three draws
======================

Run 42 is the sign-off command's mutants check at both levels in three
draws, the default one, ``--seed 3`` and ``--seed 7``, on the bench with
two new tests. The bar is 85% of 30 mutants over all modules and 70% of 20
more in control logic. Each draw was run alone as
``signoff run signoff/<level>.toml --only mutants -j 4 --seed N`` (without
``--seed`` for the default draw) on commit ab9ed87 with the new tests. The
whole sign-off run takes the default draw only.

Run 35 left two survivors that a test could reach. One is the inverted
clock of the gate of one first-level row (bank 3, set 12, way 3), which
writes the row half a cycle early. It shows only when the row is replaced
while its old line is looked up in the cycle before the write. The other
holds one region bit of read port 1 at 0 in set 27 (bank, ``--seed 7``).
No run read that bit at 1 there in a way that the ports show.

The new tests are parts of existing runs, because the sign-off command
takes at most 12 bench runs and all 12 are used.

* The ``sets`` run now replaces every way of every first-level set of
  every bank while block A of a window reads the line that the fill evicts,
  in the cycle before the write. A line that the full set lacks is looked
  up alone in cycle *t*, and the line under the set's round-robin pointer
  in cycle *t*\ +5. That window must be reported on ``win_chk1`` in cycle
  *t*\ +11. An early write makes its block A miss, so the report moves to
  ``win_chk2``. The reference model counts each way for which this was
  seen, and the run fails unless all 512 ways are counted.
* The ``region`` run now reads every region bit of every first-level way,
  in both slots and through both lookups, at 1 and at 0. Each set gets two
  groups of four lines whose branches form a ring of eight window starts.
  In the first group slot 0 points at one region entry and slot 1 at its
  complement, and the second group, which replaces the first in every way,
  swaps them. Each start is looked up alone, and the corrected windows of
  its two redirects are transferred, so that their targets show the
  pointers read by block A and block B. The model counts the bits of every
  read whose pointer shows at the ports, and the run fails unless every bit
  of every way, slot and lookup was seen at both values.

Both mutants are caught, the first by the ``sets`` run and the second by
the ``region`` run. Run 43, the ``--seed 7`` draw of the bank on the bench
without these tests, repeated the figures of run 35 for that draw.

===============  ========  ===================  ===================  ===================
Level            Draw      Run 35, before its   Run 35 (all, ctrl)   Run 42 (all, ctrl)
                           tests (all, ctrl)
===============  ========  ===================  ===================  ===================
``meander_btb``  default   26/30, 18/20         27/30, 19/20         28/30, 18/20
``meander_btb``  seed 3    23/30, 17/20         28/30, 18/20         28/30, 18/20
``meander_btb``  seed 7    27/30, 18/20         29/30, 18/20         29/30, 18/20
``btb_bank``     default   30/30, 20/20         30/30, 20/20         30/30, 20/20
``btb_bank``     seed 3    26/30, 18/20         28/30, 18/20         28/30, 18/20
``btb_bank``     seed 7    28/30, 18/20         28/30, 18/20         29/30, 18/20
===============  ========  ===================  ===================  ===================

In the default draw at the top, one control mutant fewer was caught than
in run 35, although the bench's outcome did not change. Mutant 102 holds
the count enable of the ``AGREED`` counter on, so the counter adds an
increment of 0 in the extra cycles, which is equivalent. Run 37 proved it
so, but in this run the proof did not finish, and the mutant counts as a
survivor. The command also set aside one mutant of the default draw and
two of the ``--seed 3`` draw at the top. They change only an SRAM read that
no output uses, a gate's scan input or one SRAM address bit at every
access.

Every survivor of run 42 and why it survives:

=============  ========  ==================================================
Level          Draw      Survivor and reason
=============  ========  ==================================================
top            default   ``head_bank`` in the training unit's clock
                         enable: extra clock pulses of an idle bank, not
                         seen at the ports
top            default   bit 27 of an event counter: no run counts to 2^27,
                         and the counters cannot be written
top            default   count enable of ``AGREED`` held on: equivalent,
                         proved in run 37, undecided in this run
top            default   ``~flush`` in the first-level write enable:
                         equivalent at the ports, since the flush clears
                         the valid bit at the same edge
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
top            seed 7    ``deferred_take`` held at 1: the deferred
                         register's replacement when full, not reached
bank           seed 3    two mutants of a line's type field (a read of
                         port 1 and a row of set 14), which no port of the
                         top shows
bank           seed 3    ``grant_deferred`` inverted in the deferred
                         register's take: the register full while another
                         entry arrives, not reached
bank           seed 3    the training request registers' load held at 1:
                         probably equivalent, not proved
bank           seed 7    the type field of slot 1 through read port 1,
                         which no port of the top shows
bank           seed 7    an extra ``trn_done`` after a flush, while the top
                         accepts no training
bank           seed 7    the read registers loaded in reset with no lookup
=============  ========  ==================================================

Bit 27 of an event counter stays a survivor. A test of it needs counters
that can be written, which is an RTL change that follows this release. The
type-field mutants of the bank survive because the bank is tested through
the top, whose checks compare descriptors without the type.

The sign-off command's design check refuses a bench that reaches inside
the design, so the survivors that only internal signals show have no
assertion in the bench.

The new tests add 45 us of simulated time to the bench, mostly in the
``region`` run (from 10 to 50 us), while the ``sets`` run grows from 112 to
117 us. In run 44 the bench passes at both levels, and its 12 runs take
13.7 s together at the top and 12.5 s at the bank on the RTL, on a shared
machine.

The model and bench corrections for seeds other than the runs' own (a
training that races a lookup, a fill chosen at the flush edge, the flush
ring and the region blocks) came after these draws. The release runs take
the default draw again on the corrected bench.
