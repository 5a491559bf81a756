Bench and model for loadable counters
=====================================

Release 1.1 makes the twelve event counters loadable. The model and the
bench follow the change as two patches, ``eco/counter_load_model.patch`` and
``eco/counter_load_bench.patch``, which ``make eco-sources`` applies with the
RTL patch to the copy under ``build/eco``. The released bench and model stay
as they are. The checks ran on the patched design with a scratch copy of the
top's configuration, whose design description is the patched design's and
whose unread inputs no longer list ``ahb_hwdata[31:4]``.

The released bench wrote a random value to every counter and expected 0. On
the patched design its ``ahb`` run failed at that check (run 50)::

    ERROR 1416564 ns cycle 1664: CNT_WINDOWS reads 914544458, expected 0 to 0

Model
-----

The model loads a counter with the written value at the edge that the bench
gives, drops the events that the counter would add at that edge and counts
the later ones. It compares reads modulo 2^32, so a count may pass the wrap.
A short log of recent counter events lets the bench give the edge after the
write has completed.

Bench
-----

The bench keeps its 12 runs. Two of them are extended.

==============  ==============================================================
Run             Added
==============  ==============================================================
``ahb``         every counter loaded with a random value and with its
                complement, and read back, so that every written bit is 1 and
                0 once; every counter loaded 2 to 16 events short of the wrap
                and carried through it by the run's windows, redirects and
                trainings (with all four hints, two dropped requests and one
                new region), so that every bit rises and falls; 12 loads of
                ``WINDOWS``, ``ZBT_HITS`` and ``AGREED`` while the stream runs,
                each read once the stream has stopped and checked exactly
                against the model; all counters loaded, then cleared by a
                core reset, during which two counter writes end in ERROR and
                are not performed
``reset_core``  a counter write cut by a core reset at each of 26 cycles of the
                transfer, followed by a read in the first cycle after the
                reset; the counter then counts from 0 in every case
==============  ==============================================================

A write's load edge is the ``clk`` edge before F, which the bench follows as
it does for a flush. When a ``clk`` edge falls on the ``ahb_clk`` edge that
starts the count, the model takes either edge. At least 6 of the 12 loads in
the running stream must meet an event at their edge. After an AHB access the
``ahb`` run now waits for a rising edge before a redirect, since a redirect
set between edges was never applied and the stream then went on from the
held window.

The ``ahb`` run grew from 3 to 5 us of simulated time and ``reset_core``
from 16 to 21 us. The twelve runs took 214 us against 207 us before, and
from 7 to 13 s together, depending on the machine's load (run 52).

Counting edge
-------------

The interface said that a counter adds the events of each cycle at the edge
that ends it, and that a write loses the events of the cycle that ends at
its load edge. The design adds a window or report of cycle *t* at edge
*t* + 2. A bench that took the interface's edge failed the ``ahb`` run by
one event on every load in the running stream (run 51)::

    ERROR 3695314 ns cycle 4342: CNT_WINDOWS reads 4294967285, expected 4294967284 to 4294967284
    ERROR 3747814 ns cycle 4404: CNT_ZBT_HITS reads 4294967272, expected 4294967271 to 4294967271
    ERROR 3805314 ns cycle 4471: CNT_AGREED reads 4294967292, expected 4294967291 to 4294967291

The model therefore counts with ``COUNT_DELAY`` = 2, and the write loses the
events of cycle *L* - 2 for load edge *L*. The write still wins over the
events that reach the counter at its edge. The RTL stays as it is, and the
interface's "Control registers" now gives edge *t* + 2, the lost cycle
*L* - 2 and the events of cycle *L* - 1 on that are added to the loaded
value. The interface gives no edge for a read against the AHB timing, so
reads while the stream runs are checked against the range of counts from
the read's start to its end.

Results
-------

The patched design passed lock, design, bench and coverage (run 52). Every
run passed, and coverage reached 894 of 894 lines and 396 of 396 branches.

===========  ================  ===================  ==========================
Draw         Release 1.0       Patched design       Run
===========  ================  ===================  ==========================
default      27/30, 19/20      28/30, 19/20         run 53
seed 3       28/30, 18/20      28/30, 18/20         run 54
seed 7       29/30, 18/20      29/30, 18/20         run 55
===========  ================  ===================  ==========================

Each draw is ``--only mutants -j 4`` with its seed. The default draw again
holds ``u_csr.count[123]`` stuck at 0, bit 27 of ``REDIRECTS_L1``, which
survived release 1.0. The ``ahb`` run now catches it. No other counter bit
was drawn. A scratch copy of the patched RTL with one selectable stuck bit
held each of the 32 bits of each of the 12 counters at 0 and at 1, and the
``ahb`` run alone caught all 768 (run 58). The other mutants drawn in the
counters' logic were caught: ``load[11]`` held at 1 (default draw),
``count_enable[9]`` held at 0 (seed 3) and ``load[8]`` held at 0 (seed 7).

The survivors are those of release 1.0 with the counter bit gone. Their
reasons are those of the release's record, "Mutants in three draws", since
the change touches none of their logic.

=======  ==================================================  ===================================
Draw     Survivor                                            Reason
=======  ==================================================  ===================================
default  ``head_bank`` in the training unit's clock enable   extra clock pulses of an idle bank,
                                                             not seen at the ports
default  inverted clock of one first-level row gate (bank    the row is never replaced while the
         3, set 12, way 3)                                   evicted line is read in the cycle
                                                             before the write
default  ``~flush`` in the first-level write enable          equivalent, since the flush clears
                                                             the valid bit at the same edge
seed 3   the sweep's set order (``write_set[0]`` inverted)   equivalent at the ports
seed 3   ``|gate_enable`` in the crossbar's hold gate        gates stay open, power only
seed 3   ``accept`` held at 1 in the first-level write       equivalent
         registers
seed 3   reset of the AHB acknowledge in ``btb_csr``         changes only the wait states of an
                                                             access cut by a core reset, which
                                                             the interface leaves open
seed 7   inverted clock of region SRAM 1                     needs two back-to-back redirect
                                                             reads, which the squash rule makes
                                                             rare
seed 7   ``lookup_stale``                                    the interface leaves the cycle of a
                                                             region write open
seed 7   ``deferred_take``                                   the deferred register's replacement
                                                             when full during training, not
                                                             reached
=======  ==================================================  ===================================

The released bench and model still pass on the released RTL, 12 of 12 runs
(run 56). The new bench fails on the released RTL, whose writes clear
(run 57)::

    ERROR 1464064 ns cycle 1720: CNT_WINDOWS reads 0, expected 914544458 to 914544458

Not run: the bench on the patched netlist (gatesim), which needs the patched
synthesis, and every check that needs the patched layout.
