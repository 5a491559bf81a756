Meander-BTB specification
=========================

Meander-BTB is the branch target buffer of one core of a 64-core server
chip. In every core cycle it can transfer to the fetch unit a window of two
32-byte fetch blocks, predicted by a 12-entry zero-bubble table in the top.
Four bank partitions check each window against a first level held in
flip-flops and a second level held in SRAM, and the top then confirms the
window or redirects fetch. Retire trains the banks through a 112-bit port,
and an AHB-Lite port holds the enables, a flush command and event counters.

The block is built in ASAP7 as one top level, ``meander_btb``, and four
placed copies of one hardened partition, ``btb_bank`` (instances
``u_bank0`` to ``u_bank3``). It holds about 105,000 cells and 34 SRAM
macros, the planned size of "Size".

Targets
-------

=============================  ==============================================
Item                           Target
=============================  ==============================================
core clock ``clk``             851 ps (1.175 GHz), and 800 ps (1.25 GHz) for
                               the faster grade on the same layouts
AHB clock ``ahb_clk``          1.25 ns (800 MHz), asynchronous to ``clk``
scan shift                     10 ns (100 MHz) on both clocks
corners                        setup and hold at SS, 0.63 V, 100 C, hold
                               also at FF, 0.77 V, 0 C, with 5% OCV
clock uncertainty              setup 25 ps, hold 8 ps
modes                          ``func`` and ``shift``, full scan
first-level round trip         4 cycles for every bank
second-level round trip        5 cycles for every bank
zero-bubble loop               1 cycle
sustained throughput           2.0 first-level answers a cycle
SLVT cells                     at most 32% of cells, LVT unrestricted
idle power                     standard cells at most 15% of full load
partition utilization          62%
channels between partitions    at most 12 um
static IR drop                 at most 3% a rail, with 3 mW for each SRAM
                               (3.2 mW at 1.25 GHz)
metal layers                   banks M1 to M6, top M1 to M7, M8 and M9 for
                               power only
=============================  ==============================================

The round trips run from the top's issue register to its response register
and cannot grow, because the redirect slots of the fetch pipeline are built
around them. Idle means that the front end is stalled with the fetch queue
full and that AHB is quiet.

Units
-----

==================  =====  ====================================================
Unit                Level  Contents
==================  =====  ====================================================
``btb_issue``       top    zero-bubble table, issue register and its copies,
                           next-start selection
``btb_xbar``        top    request fan-out to the banks, response selection,
                           bank clock gates
``btb_check``       top    window delay line, checks, redirects, zero-bubble
                           writes
``btb_region``      top    region table in two SRAMs
``btb_train``       top    training queue, region pointer, dispatch to banks
``btb_ahb``         top    AHB-Lite slave on ``ahb_clk``
``btb_csr``         top    control registers and counters on ``clk``
``bank_l1``         bank   first-level lines, tags, valid bits, replacement
                           state, row clock gates
``bank_l2``         bank   second-level SRAM ways, compare and select
``bank_train``      bank   training read, merge and write-back
``bank_sweep``      bank   second-level sweep
==================  =====  ====================================================

SRAMs, clock gates and synchronizers stand behind the wrappers
``btb_sram_128x64``, ``btb_sram_256x34``, ``btb_clock_gate`` and
``btb_sync``.

Addresses and lines
-------------------

A fetch block is 32 bytes of eight 4-byte instructions on a 48-bit virtual
address, so a block is named by VA[47:5] and an instruction within it by
VA[4:2]. The banks are interleaved on VA[6:5]. Consecutive blocks therefore
lie in different banks, and the two lookups of a sequential window never
meet in one bank. They meet only when block A is taken to a block with the
same bank bits.

Both levels store 64-bit lines indexed by block address. A line holds a
10-bit partial tag and two 27-bit branch slots. A slot holds a valid bit,
the branch's offset in its block, its type (conditional, direct, call,
return, indirect), an 8-bit region pointer and the low 12 target bits,
VA[13:2]. The upper 34 target bits, VA[47:14], are kept once per region in
the region table, which is what makes a slot small enough for two to share
a line with the tag. The bit layout is given in *Meander-BTB interface*,
"Addresses and lines".

Each level folds the address bits above its own set index into its 10-bit
tag by an exclusive-or of 10-bit fields. The first level (32 sets, VA[11:7])
folds VA[47:12], and the second level (128 sets, VA[13:7]) folds VA[47:14].
The bank and set bits are implied by the partition and the row, so they are
not stored. Because the tags differ between the levels, a fill from the
second level into the first writes the second-level line with the
first-level tag. A fold lets two blocks alias. An aliased hit gives a wrong
prediction, which the core corrects when the branch executes, and it cannot
corrupt the stored state.

Prediction and windows
----------------------

The predicted branch of a block is its valid slot with the lowest offset at
or above the entry offset. When there is none the block falls through to
the next block. Training places a branch in the slot that already holds its
offset, so two valid slots never share an offset and the rule always has a
single answer. A block with more than two branches keeps two of them (see
*Meander-BTB interface*, "Prediction of a block" and "Training").

A window starts at S. Block A is S's block, block B starts at T1, A's
predicted target, and the next window starts at T2, B's predicted target.
The exit offset of a block is the offset of its predicted branch, or 7 when
it falls through. The window carries both exit offsets (``win_a_end``,
``win_b_end``) so that fetch can drop the instructions after a taken branch,
and the check compares them, so a branch that has moved within its block is
corrected. A window that misses the zero-bubble table is sequential.

A zero-bubble entry is tagged with the whole start S[47:2] and holds T1, T2
and the descriptors of A and B. A descriptor has a taken bit, the slot
number, the exit offset, the region pointer and target_lo, 25 bits. An entry
is therefore 46 + 46 + 46 + 2 x 25 = 188 bits, and the table 2,256
flip-flops. The window rules are given in *Meander-BTB interface*,
"Windows".

Pipeline
--------

A window is loaded into the issue register at edge 0 and transferred in
cycle 0, and its two lookups cross to the banks in the same cycle. The
stages below are the same for every bank.

=====  ==============================================  ==============================================
Edge   Top                                             Bank
=====  ==============================================  ==============================================
0      issue register takes S, T1 and T2 (zero-bubble
       hit or sequential)
1                                                      request registers take lookup 0 (block A),
                                                       lookup 1 (block B) and training
2                                                      the set that each first-level read port
                                                       selects is registered, and the SRAMs are
                                                       clocked for the access that has the SRAM cycle
3                                                      first-level tag compare and way select enter
                                                       the response registers, and the second-level
                                                       compare and select is registered next to the
                                                       SRAMs
4      first-level response registers                  second-level result enters the response
       (round trip 4)                                  registers
5      second-level response registers (round trip
       5), first-level check registered and the
       region SRAM clocked for its redirect
6      first-level report on ``win_chk1_*``, a
       corrected window in the issue register,
       second-level check registered
7      second-level report on ``win_chk2_*``
=====  ==============================================  ==============================================

The round trips are equal for every bank because the number of registers
on the way is the same for all four. Every bank port is registered next to
its pin, each crossing between the top and a bank takes one whole cycle,
and the four banks are copies of one layout. The top's share of a crossing
is sized for the east pair of banks, whose pins are about 200 um of wire
from the issue and check units. The west pair's shorter wires reach the
same registers at the same edges. No stage waits for a particular bank, so
the testbench sees the round trips as the report cycles *t*\ +6 and
*t*\ +7 of a window transferred in cycle *t*, whatever its banks
(*Meander-BTB interface*, "Windows").

Inside the bank, cycle 1 holds the first-level set selection of each read
port, 32 sets to one, on 64 x ``L1_WAYS`` bits. It also carries the SRAM
address from the request registers at the north edge to the SRAM row at the
south edge. In cycle 2 the SRAM read takes 218 ps in its typical view, plus
10% because no other corner is given, so about 240 ps. The 8-way tag compare
and the line select then have the rest of the cycle. Cycle 3 moves the
registered second-level result about 100 um north to the response
registers.

In a sustained stream with fetch always ready, a window is transferred in
every cycle and each of its lookups returns a first-level answer, which
gives the throughput of the targets. Redirects do not lower this,
because a corrected window is transferred in the cycle in which it is
loaded. The only cycles without a window are those after ``fe_ready`` was
low and the cycle after a front-end redirect.

Zero-bubble loop
----------------

The loop runs in one cycle from the issue register through the 12-way
compare of the next start, the selection of T1, T2 and the descriptors, and
the next-start priority back into the issue register. The next start is T2
of the window in the register, or the start of a front-end redirect. The
priority is front-end redirect, then the oldest internal redirect, then
stall (the window is held), then zero-bubble hit, then sequential. The loop
is about 18 gate levels and takes SLVT cells where it needs them.

The issue register has separate copies for the loop, the crossbar and the
window outputs, so that no copy carries more than one of these loads. No
input reaches the loop, the crossbar or a clock gate enable in the cycle in
which it arrives. ``fe_ready``, ``fe_redirect_valid`` and
``fe_redirect_pc`` are registered at their pins, and a window is
transferred in a cycle only when ``fe_ready`` was high in the cycle before.
Fetch must therefore keep room for one more window after it lowers
``fe_ready``.

Checks and redirects
--------------------

A check compares the lines that the banks return with the window that was
issued, which waits in the delay line of ``btb_check``. A block is compared
by its descriptor, so confirming a window reads no region SRAM. A region
SRAM is read to expand the target of a redirect, and by training in cycles
with no redirect read. The first-level result decides a block that hits
there, and a second-level result decides only a block that missed the
first level.

A window is decided block A first. A redirect at A cancels every result of
B in the same window, at both levels, and B is acted on only once A has
agreed. A redirect squashes every younger window, and at most one redirect
is acted on in a cycle, the oldest. In a sustained stream the second-level
check of window *n* and the first-level check of window *n*\ +1 fall due in
the same cycle. For that reason first-level checks leave on ``win_chk1_*``
and second-level checks on ``win_chk2_*``, each with its window's id. The
rules are given in *Meander-BTB interface*, "Checks".

The corrected window restarts at the redirected window's start and equals
the zero-bubble entry that the redirect writes. A corrected window bypasses
the table, so if it started at the redirected block with a fall-through
block B, a loop of one or two blocks would be redirected at B on every
pass and never reach its table entry. Restarting at S costs the refetch of
block A after a redirect at B, and lets the next window after the
corrected one find the table.

A block that misses the first level and whose second level was not checked
keeps its issued prediction and counts as agreeing, and block B is then
checked normally. This happens for lookup 1 of a window whose blocks share a
bank, for a lookup that lost the SRAM cycle to the sweep, a training or a
deferred read, and while the second level is disabled. There is no line to
compare in that case, and a redirect to a fall-through would discard a
prediction that may be right.

Lookup 1 of a same-bank window never gets the SRAM cycle. Because the first
level is filled only from second-level hits, block B of such a window would
never reach the first level and would keep a wrong prediction for as long
as the window recurs. The bank therefore queues the block of such a lookup
that misses the first level for a deferred second-level read, which fills
the first level on a hit and reports nothing at the ports. A later window
then finds B in the first level and checks it (*Meander-BTB interface*,
"Bank timing").

A front-end redirect squashes every window transferred up to its cycle and
wins over an internal redirect in the same cycle. In the cycle after it the
issue register still holds the old-path window, so no window is
transferred in that cycle, and the window from the redirect start is loaded
at the following edge (*Meander-BTB interface*, "Front-end redirect").

The region table has two SRAMs with the same contents, one for redirects
of block A and one for block B. In a cycle with two checks due, each SRAM
is read at the pointer of the oldest redirect of its block, and the choice
between A and B of the older or the younger window is made after the read.
That choice thus stays off the SRAM address path.

Zero-bubble writes
------------------

Only a redirected window writes the table, and only when its redirect is
acted on, so at most one entry is written in a cycle and the older window
wins. An entry whose blocks both fall through is cleared instead of
written. No entry is written while the predictor or the table is disabled,
during a flush or a sweep, or when a region write came between the window's
look-up and its write. The entry chosen, the contents written and the cycle
from which a write is seen are given in *Meander-BTB interface*,
"Zero-bubble table".

Fills
-----

A lookup or a deferred read that misses the first level and hits the
second writes the line into the first level. A fill is dropped when the set
already holds that tag, when the fill one cycle ahead has the same set and
tag, while a training holds its set, and while a sweep runs. The lookups of
the next few cycles read the set before the first fill lands, which is why
duplicate fills are expected and dropped. A first-level invalidation has
priority over a fill on the single write port, and a fill that loses is
dropped. Together these keep the first level free of two ways with one tag
and of lines older than the second level's. The cycles and the way choice
are given in *Meander-BTB interface*, "Bank timing".

The first-level line array has two read ports and one write port.
Training never writes first-level line data.

Training
--------

Retire presents one 112-bit request at a time with ``trn_valid`` and
``trn_ready``. The request carries the branch's address VA[47:2], its target
VA[47:2], its type, an operation (update or remove) and four hints that are
only counted. Every bit has a stated use, and reserved bits must be 0
(*Meander-BTB interface*, "Training").

The top queues two requests. For an update it computes the region pointer
of the target, reads that region entry and writes it only when the stored
bits differ. The request then goes to bank VA[6:5] with the pointer and
target_lo. A remove skips the region step. The top keeps one training in
flight for each bank and sends the next one to a bank after that bank's
``trn_done`` pulse, so that no request reaches a bank that is still busy
with the one before.

In the bank a training reads the second-level set, merges the branch into
the hitting way or allocates a way, and writes the line back in a later
SRAM cycle. Each of the two SRAM cycles is taken from the lookup of that
cycle, which then reports its second-level check as not made. Any
first-level way of the set whose tag matches is found by a tag-only match
on the tags and valid bits and is invalidated, and fills to the set are
blocked while the training runs. The merge rules and cycles are given in
*Meander-BTB interface*, "Training" and "Bank timing". The outcome where
two requests meet on one line or resource is given in its section
"Requests that meet".

Region table
------------

The region table holds 256 entries of target VA[47:14] in two 256 x 34
SRAMs. A target's pointer is a hash of its VA[47:14] that folds 8-bit fields
by exclusive-or (*Meander-BTB interface*, "Addresses and lines"). All
targets in one 16 KB region share a pointer. Two regions whose hashes are
equal share an entry, and the later training rewrites it.

An update reads the entry from both SRAMs first, in a cycle in which no
redirect reads the table, and writes both only when the bits stored in
either differ. Repeated
trainings within a hot region thus leave the entry, and the zero-bubble
entries that name it, alone. A write clears every zero-bubble entry whose
taken block names the pointer. It also drops the zero-bubble write of every
window that looked up the zero-bubble table before the write, so that no
entry is written with upper target bits that were replaced after its window
read them. The table is not cleared at reset, because a line can name an
entry only after a training has written or checked it.

Sweep and flush
---------------

After a core reset and after a flush each bank writes empty lines into all
128 second-level sets, all eight ways at once and one set a cycle. The
sweep has the first claim on the SRAM cycle. While it runs the bank reports
no second-level check, ``sts_sweep`` is high and ``trn_ready`` is low.

A flush clears the zero-bubble table and all first-level valid bits,
returns the table's round-robin pointer to 0, drops queued and in-flight
training, and starts the sweep in every bank. The pointer is reset so that
the table after the flush does not depend on replacements made between the
command and the edge at which the flush acts, which the ports cannot show. No
zero-bubble write, fill or training write-back is made until the last sweep
has ended, and ``FLUSH.busy`` covers that span. Windows in flight at the
flush are reported as agreeing without their bank results, and the window
stream continues from the last window's T2. Fetch already holds those
windows and waits for their reports, so squashing them would leave it with
windows that no report or redirect resolves. The rules are given in
*Meander-BTB interface*, "Sweep and flush".

Control port
------------

The AHB-Lite slave ``btb_ahb`` runs on ``ahb_clk`` and takes one transfer
at a time. The registers and counters are kept on ``clk`` in ``btb_csr``.
Each access crosses to the core domain by a four-phase request and
acknowledge through two-stage synchronizers, and the address, write data and
read data are held stable while the level that announces them is high. The
AHB side inserts wait states until the acknowledge returns. It gives an
ERROR response while the core domain is in reset, for an unmapped address
and for a size other than a word. After an ERROR it lowers its request and
waits for the acknowledge to be low, so that an access refused during a
core reset is never performed later. The registers are given in
*Meander-BTB interface*, "Control registers".

Clocks
------

=============  ===========  ========  ==========================================
Clock          Port         Period    Use
=============  ===========  ========  ==========================================
``clk``        ``clk``      851 ps    core domain, every bank register; 800 ps
                                       in the 1.25 GHz grade
``ahb_clk``    ``ahb_clk``  1.25 ns   AHB slave, asynchronous to ``clk``
shift          both         10 ns     scan shift in mode ``shift``
=============  ===========  ========  ==========================================

The ``clk`` tree enters at the west edge and runs east along the top band.
Each bank's clock pin is fed from a gate in the top placed next to that
pin. The SRAMs are clocked from the register tree, not from a tree of their
own. The top's tree allows for the bank's insertion delay as the bank's
timing view gives it, so that the bank's registers are clocked with the
top's, and flat timing checks the result. The ``ahb_clk`` tree enters at
the east edge and serves ``btb_ahb`` alone. The two clocks meet only in the
control port, whose request, acknowledge and core reset pass two-stage
synchronizers.

Clock gating
------------

The standard-cell idle limit is met by gating high in the tree. Every gate
is an ICG cell behind ``btb_clock_gate``, and its test enable is
``scan_en``. Every enable is built from registers, so that no input of the
cycle reaches a gate.

A bank's gate stops the bank when the window stream is stopped, the bank
holds no request and no training, and no reset or flush is in progress. A
deferred read that waits while the second level is disabled does not keep
the gate open, because the bank can make it only once the second level is
enabled again.
The longest work that a bank does after its last request is the fill of a
deferred read. A window transferred in cycle *t* reaches the request
register at edge *t*\ +1. With the second level enabled, its deferred read
takes the SRAM at edge *t*\ +4, or at *t*\ +5 when a training takes edge
*t*\ +4, and the fill is written at edge *t*\ +10 at the latest. With the
second level disabled, the deferred read waits in its bank until the
second-level bit of ``CTRL`` is set again at edge *L*. The bank takes the
enable at edge *L*\ +3 and the read takes the SRAM at edge *L*\ +4, or at
*L*\ +5 when a training takes edge *L*\ +4, so the fill is written at edge
*L*\ +10 at the latest. The top cannot see the deferred register, so the
setting of the bit opens every bank's gate. It reaches the hold count
through the banks' copy of the bit and one register, and counts from cycle
*L*\ +2. The top therefore closes a bank's gate for edge *e* only when none
of the following held in any of the cycles *e*\ -10 to *e*\ -1:

* a lookup was sent (a window transferred with the predictor enabled),
* a training to that bank was outstanding, from the cycle in which it is
  sent until ``trn_done`` is seen or a flush drops it,
* ``sts_sweep`` of that bank was high as the top sees it,
* a flush was in progress,
* a stage of the reset pipeline, down to the bank's own reset register, was
  asserted,
* the second-level bit of ``CTRL`` was set two cycles earlier, having been
  clear.

``sts_sweep`` resets to 1, so the gate also stays open through the sweep
after reset.

A lookup opens every bank's gate at the next edge, one edge before the
enable registers could, so the first lookup after a stall, a redirect or
the enabling of the predictor finds its bank clocked. This early term is a
register for each gate, placed beside it and clocked from the balanced
tree, and it holds exactly a sent lookup: it is loaded at the edge that
loads the pin registers, from ``fe_ready``, ``fe_redirect_valid`` and
``rst_n`` at the pins, the valid bit of the issue register's crossbar copy
as that edge loads it, and the predictor bit of ``CTRL`` as that edge loads
it. After a core reset until the first front-end redirect, while the
predictor is disabled and in the cycle after a front-end redirect, fetch
can be ready with no lookup to send, and the banks then stay stopped. With
only the zero-bubble table disabled every window still makes a lookup. At
800 ps a gate's enable must settle about 430 ps after the top's clock edge,
since the gates sit on an early branch of the tree, so the term cannot be
made of gates behind registers near the pins.

An assertion in the RTL bounds each gate from the other side. With
``scan_en`` low, a bank's clock may rise at edge *e* only when one of the
reasons above held for that bank in one of the cycles *e*\ -15 to *e*\ +3.
A lookup counts in the cycle in which it is sent to any bank, a training
from its request at the bank's port until its ``trn_done``, and the
second-level bit in the first cycle in which it is set. The
bound reaches five cycles further back than the list because every reason
reaches the gate through registers and a hold count, and three cycles past
*e* because a training opens its bank's gate while it waits at the head of
the queue. A second assertion requires that a bank that is sent a lookup
in cycle *t* is clocked at edge *t*\ +1, where its request registers take
the lookup, so that a gate held shut in error is reported as well.

Inside a bank, each pipeline stage is gated by its valid bit, and each
first-level row (a set and a way) by its write enable. The valid bits are
kept apart from the rows, because a flush clears all of them at one edge.
In the top, the pipeline stages, the zero-bubble entries, the training queue
and the counters are gated by their valid bits and enables. Without this
the top's free-running registers would dominate idle power once the banks
are stopped.

Resets
------

Both resets are active low and synchronous to their own clock, because no
ASAP7 scan flip-flop has an asynchronous reset. ``rst_n`` belongs to
``clk`` and ``ahb_rst_n`` to ``ahb_clk``, as AHB expects a reset that is
released on a clock edge. Each reset is registered at its pin, and that
register is the reset of its domain. ``trn_ready`` low and
``ahb_hreadyout`` high are driven from it, because an input that arrives
425 ps into the cycle cannot reach an output that must be valid 386 ps
into it. A transfer completed at the first edge that samples a reset low is
therefore accepted and then discarded.

The top's reset register drives one further register in the top, and that
register drives the ``rst_n`` port of every bank, where the bank's own reset
register takes it (*Meander-BTB interface*, "Bank partition ports"). The
reset thus crosses to the far bank in one cycle, like every other bank port.

Each reset must be held low for at least 16 cycles of its own clock. The
length follows from what the reset must clear. A core reset must be seen
by the AHB side, which ends a waiting access with ERROR and lowers its
request, and the low request must reach the core side before the core
leaves reset. Otherwise the core would perform the refused access after
reset.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Core reset must cover
     - Time
     - ``clk`` cycles
   * - pin register takes ``rst_n`` low
     - 0.85 ns
     - 1
   * - AHB side sees it through two stages, plus one ``ahb_clk`` cycle for
       the phase
     - 3.75 ns
     - 4.4
   * - AHB side ends the access with ERROR and lowers its request
     - 1.25 ns
     - 1.5
   * - low request reaches the core side through two stages, plus one
       ``clk`` cycle for the phase
     - 2.55 ns
     - 3
   * - total
     - 8.4 ns
     - 9.9

The reset pipeline to the banks (the pin register, one stage and the bank's
register) takes 3 cycles in parallel with this. 16 cycles (13.6 ns)
leave 6 cycles of margin.

An AHB reset drops the AHB side's request. The core side completes an
access that it had started and lowers its acknowledge only after it has
seen the request low. The AHB side raises no request until it sees the
acknowledge low, so the low acknowledge must have passed its synchronizer
before the AHB side leaves reset.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - AHB reset must cover
     - Time
     - ``ahb_clk`` cycles
   * - pin register takes ``ahb_rst_n`` low, and the request falls one edge
       later
     - 2.5 ns
     - 2
   * - low request reaches the core side through two stages, plus one
       ``clk`` cycle for the phase
     - 2.55 ns
     - 2
   * - core side lowers its acknowledge
     - 0.85 ns
     - 0.7
   * - low acknowledge reaches the AHB side through two stages, plus one
       ``ahb_clk`` cycle for the phase
     - 3.75 ns
     - 3
   * - total
     - 9.65 ns
     - 7.7

16 cycles (20 ns) leave 8 cycles of margin.

A reset of one domain alone leaves the other domain running. A core reset
returns the core domain and the banks to their reset values and stops
windows, reports and training. The second level is cleared by the sweep
that follows, and the region table keeps its contents. Every AHB transfer
ends with ERROR while the core is in reset. The AHB side sees the core
reset through its synchronizer, so its ERROR responses begin and end up to
three ``ahb_clk`` cycles late. An AHB reset
returns the AHB side to idle with ``ahb_hreadyout`` high, and the core
domain, the window stream and training go on. What each port does during
and after each reset is given in *Meander-BTB interface*, "Resets".

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and
both clocks run at 10 ns. In ``func``, ``scan_en`` is 0.

Scan is full. Every flip-flop is a scan flip-flop, and every clock gate
passes the clock while ``scan_en`` is 1. Chains are stitched by placement.
Each bank has 16 chains, each ending in a lockup latch that is open while
the clock is low. The latch makes the chain's output change half a period
after the edge, so the hop into the next bank, whose clock comes through
another gate and tree, has half a period of hold margin.

The top has 16 chains on ``clk``. Chain *i* runs from ``scan_in[i]``
through a segment of the top and then through one chain of each of the
four banks, chosen by placement, to ``scan_out[i]``. Chain 16 runs on ``ahb_clk`` through the AHB
domain alone, so no chain mixes the two clocks. The first stage of a
synchronizer is never the last element of a chain, because the chain's
output wire would load a stage that must drive only the next stage.

Top port budgets
----------------

Every delay counts from the mean arrival of the clock at the registers.
Minimum delays are 0. Each input is driven by a BUFx2 cell of the RVT
library and each output drives 10 fF. The block's share is what the cycle
leaves after the delay and the setup uncertainty.

==============  ==============================================  ====  ===========  ========  ========  ==========
Group           Ports                                           Edge  Clock        Input     Output    Block's
                                                                                   delay     delay     share
==============  ==============================================  ====  ===========  ========  ========  ==========
window out      ``win_valid``, ``win_pc``, ``win_a_end``,       west  ``clk``                340 ps    486 ps
                ``win_mid_pc``, ``win_b_end``,
                ``win_next_pc``, ``win_zbt_hit``, ``win_id``,
                ``win_chk1_*``, ``win_chk2_*``
front end in    ``fe_ready``, ``fe_redirect_valid``,            west  ``clk``      425 ps              401 ps
                ``fe_redirect_pc``
core reset      ``rst_n``                                       west  ``clk``      425 ps              401 ps
training        ``trn_valid``, ``trn_data`` in,                 east  ``clk``      465 ps    465 ps    361 ps
                ``trn_ready`` out
AHB             ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,    east  ``ahb_clk``  625 ps    625 ps    600 ps
                ``ahb_hwrite``, ``ahb_hsize``,
                ``ahb_hwdata``, ``ahb_hready`` in,
                ``ahb_hrdata``, ``ahb_hreadyout``,
                ``ahb_hresp`` out
AHB reset       ``ahb_rst_n``                                   east  ``ahb_clk``  625 ps              600 ps
test            ``scan_en``, ``scan_in`` in, ``scan_out`` out   east  shift        3 ns      3 ns      6.975 ns
==============  ==============================================  ====  ===========  ========  ========  ==========

The ``clk`` pin is on the west edge and the ``ahb_clk`` pin on the east
edge. The test ports are timed in ``shift`` only. Every input above is
registered next to its pin, and every output comes from registers through
at most a few gates. A scan output leaves a lockup latch half a period after
the edge, so its share is 1.975 ns from the latch.

Bank port budgets
-----------------

Every bank port but the clock has its register next to its pin (for
``scan_out``, the lockup latch), and each path between the top and a bank
takes one cycle. The bank's side keeps 255 ps at both grades and the
top's side takes the rest of the cycle, 596 ps at 851 ps and 545 ps at
800 ps. The shares are the measured ones, not a fixed part of the
cycle: with 70% of 800 ps outside, release 1.2's bank missed its training
input and its static scan input, while the top's worst response path used
527 ps of its 560. The table gives the 851 ps delays;
at 800 ps each functional group's delay is 545 ps, and the bank's scan
inputs, which are static in mode ``func``, get a token budget of 100 ps
there, as the top's do. The top's side holds its register, the fan-out or response
selection and up to about 200 um of wire. The bank's side holds only the
pin wire and its register. The delays count from the mean arrival of the
clock at the bank's registers.

=================  ==========================================  ===  ==================  ===========  ===============
Group              Ports                                       Dir  Delay at the bank   Minimum      Kept by
=================  ==========================================  ===  ==================  ===========  ===============
lookups            ``lk0_valid``, ``lk0_block``,               in   input 596 ps        20 ps        top's delay
                   ``lk0_offset``, and the same for ``lk1_``
training           ``trn_valid``, ``trn_op``, ``trn_pc``,      in   input 596 ps        10 ps        top's delay
                   ``trn_type``, ``trn_region``,
                   ``trn_target_lo``
training done      ``trn_done``                                out  output 596 ps       25 ps        top's minimum
responses          ``rsp0_l1_hit``, ``rsp0_l1_line``,          out  output 596 ps       20 ps        top's minimum
                   ``rsp0_l2_checked``, ``rsp0_l2_hit``,
                   ``rsp0_l2_line``, and the same for
                   ``rsp1_``
control            ``ctl_flush``, ``ctl_l2_enable``            in   input 596 ps        15 ps        top's delay
status             ``sts_sweep``                               out  output 596 ps       25 ps        top's minimum
reset              ``rst_n``                                   in   input 596 ps        15 ps        top's delay
scan enable        ``scan_en``                                 in   input 5 ns in       0
                                                                    ``shift``
scan in            ``scan_in``                                 in   input 7 ns in       0
                                                                    ``shift``
scan out           ``scan_out``                                out  output 4 ns in      0
                                                                    ``shift``
clock              ``clk``                                     in   gated ``clk`` from
                                                                    the top
=================  ==========================================  ===  ==================  ===========  ===============

Each minimum delay is the least delay that the top gives the group in flat
timing at FF, over all four copies, less the larger of 20% of it and 10
ps, rounded down to 5 ps. The top's register, wire and selection give from
21 ps (training) to 36 ps (status) there. The bank's own analysis starts
its inputs at the early clock arrival of its reference register, which
puts them about 12 ps earlier than the flat run does at FF. The margin
covers a top rebuilt against new bank views and the few picoseconds by
which hold reads worse flat than in the bank alone. The functional ports
have the same minimums in mode ``shift``, because their paths are the same
there and flat timing gives the same least delays. Nothing in the top's
own analysis keeps an output's minimum by itself, since the top holds its
capture registers against the bank's timing view, and a top built so gave
18 ps behind ``sts_sweep`` and 20.6 ps behind the responses. The top's
constraints therefore give the paths from each group of bank outputs a
minimum delay. By the derivation's rule the top must give at least 30 ps
behind the responses and 35 ps behind ``trn_done`` and ``sts_sweep``. A
minimum delay through a bank output bounds the hold slack, which is the
top's share plus the bank's less the 8 ps of hold uncertainty, and the
bank's view counts the bank's share as its clock-to-output past the mean
clock arrival of its registers: at most 59.1 ps for the responses, 57.5 ps
for ``trn_done`` and 53.9 ps for ``sts_sweep`` at FF in the view of release
1.2. The minimums are the need less 8 ps plus that share, rounded up: 82,
85 and 81 ps. The view reads the bank's share about 20 ps above the flat
run, so the flat run finds the top's share that much above the need.
Lowering the
bank's output minimums to the derived figures was tried in runs 29 to 31
instead, and its rebuilt top failed flat timing. The inputs' minimums
are kept by the top's own delays. The report *Bank partition budgets*
fails a group whose minimum in either mode lies above the figure derived
from the flat run. The scan ports keep a minimum of
0, since their hold was not derived from the flat run. The generated table
*Bank partition budgets* gives each copy's shares of the cycle in the flat
run.

The scan budgets follow from the lockup latch at the end of each bank
chain, which launches on the falling edge at 5 ns. The output delay of 4 ns
leaves 1 ns from the latch to the pin. The input delay of 7 ns leaves 1 ns
of wire from one bank's ``scan_out`` to the next bank's ``scan_in``, and
3 ns inside. The top's scan output delay of 3 ns likewise leaves 1 ns of
wire from the last bank to ``scan_out``. ``scan_en`` has 2 ns from the top's
port to the banks.

Floorplan
---------

Die and partitions
~~~~~~~~~~~~~~~~~~

The four banks sit in a 2 x 2 array around a top band that runs the full
width between the bank rows. The band holds the crossbar, the zero-bubble
table and the region SRAMs. The window and front-end ports are on the west
edge, facing fetch, and training, AHB and test are on the east edge.

The die is two banks and the channel wide, 2 x 144.504 + 11.976 =
300.984 um, rounded to the placement grid at 300.996 um, and two banks and
the band high, 2 x 100.44 + 50.22 = 251.1 um. That is a ratio of 1.199 and
0.0756 mm2.

======  ============  ===========  =================
Bank    Corner        Orientation  Origin (um)
======  ============  ===========  =================
0       south-west    R0           (0, 0)
1       south-east    MY           (156.48, 0)
2       north-west    MX           (0, 150.66)
3       north-east    R180         (156.48, 150.66)
======  ============  ===========  =================

The bank is drawn with all its pins on its north edge, so every copy faces
the band. The pins of each group are symmetric about the middle of that
edge, so that each group covers the same span in every orientation. Only
its bit order is mirrored in the MY and R180 copies. The banks of a column
face each other across the band in pairs.

The channel between the banks of a row is 11.976 um, within the 12 um that
a plain channel may be, and holds no cells of the top.

Bank
~~~~

The bank outline follows from its cells and SRAMs at 62% utilization, with
the SRAMs counted in the placed area. The first outline, 176 by 127 um,
came from the plan's estimate of 70,000 cells. The first synthesis gave
22,340 cells, and the outline was then set from the placed area.

=====================================================  ==================
Item                                                   Area
=====================================================  ==================
22,340 cells after scan, synthesized                   4,499 um2
after taps, hold buffers, clock tree and repair        6,089 um2
eight SRAMs of 16.72 x 21.6 um                         2,889 um2
placed area, final                                     8,978 um2
outline, 143.424 x 99.9 um core                        14,328 um2 (62.7%)
=====================================================  ==================

The shape follows from the die ratio. With a die of 2\ *w* + 11.976 by
2\ *h* + 50.22 at 1.2 to 1 and *w* x *h* fixed by the area, the bank is
144.504 by 100.44 um with its margins. Eight SRAMs in one row need 133.8 um
and four pin channels, which that width cannot give, so the SRAMs stand in
two rows of four along the south edge. In each row two pairs stand back to
back, and the ways of a pair face each other across a pin channel, so each
channel serves four SRAMs. A channel gets as many M3 and M5 tracks as its
552 pins, 11.39 um, which also leaves room for the hold buffers of the SRAM
inputs.

From north to south a bank holds the port registers along its pin edge,
the first-level array with its read selection, the second-level compare and
select, and the block of SRAMs along the south edge.

At four ways the first-level array holds 8,192 line bits and 128 valid bits
a bank. These flip-flops carry most of the bank's clock load, and the two
read selections of 256 bits, each 32 sets to one, are its largest logic.

Top band
~~~~~~~~

The band is 50 um high. Its height is set by the 42 um of the region SRAMs,
with 8 um beside them for rows and for wires on the lower layers, and it
gives the crossbar the horizontal tracks counted below. From west to east it
holds the window and front-end pins, the two region SRAMs, the issue unit
with the zero-bubble table, the check unit, the crossbar at the die's center
line, the training unit, the AHB slave and the east pins.

The region SRAMs block M1 to M4, so they sit at the west end, where the
band carries only the window and front-end wires, next to the redirect path
that reads them. Both are placed mirrored (MY), side by side, with their
pins to the east, toward the issue and check units. The responses of the two banks of a pair are selected between that
pair's pin rows, so that only one set of response wires runs from the east
pair across the center line.

The top's 15,497 cells (first synthesis) take 3,297 um2 in the final
layout, after scan, the clock tree and repair, and the region SRAMs 750 um2,
so the band's 15,116 um2 is about 27% full with its taps (*Meander-BTB floorplan*, "Top
band"). The remaining room holds the crossbar's repeaters and the hold
buffers of the short paths to the west pair.

Crossbar wires
~~~~~~~~~~~~~~

=====================  ======  =======
Bank pins              In      Out
=====================  ======  =======
lookups                90
training               72      1
responses                      262
control and status     2       1
reset                  1
scan                   17      16
total                  182     280
=====================  ======  =======

A bank has 462 signal pins and the clock, about 465, so about 1,860 wires
meet the crossbar side of the four banks. Most of them enter the band
vertically at a pair's pin rows. Only the wires that run east or west use
the band's horizontal tracks.

=====  ==========  =======  ========================
Layer  Direction   Pitch    Tracks in 50 um
=====  ==========  =======  ========================
M2     horizontal  36 nm    1,388
M4     horizontal  48 nm    1,041
M6     horizontal  64 nm    781
=====  ==========  =======  ========================

At the die's center line about 530 wires cross. They are the lookups to the
east pair (88 shared and 4 valid bits), the training to the west pair (71
shared and 2 valid bits) and its 2 done pulses, the 262 selected responses
of the east pair, 4 control and status wires, 2 resets, 32 scan wires, and
about 60 wires between the training and control units in the east and the
region, issue and check units in the west. That is 29% of the M4 and M6
tracks alone. At the region SRAMs, where M1 to M4 are blocked over 42 um of
the height, 222 M2, 166 M4 and 781 M6 tracks remain, and about 210 window,
front-end and reset wires cross, 18% of them. Both counts are estimates
that the top's global route checks.

Power grid and IR drop
----------------------

A bank carries its grid up to M6, and its M6 straps are its supply pins.
The top routes signals on M1 to M7, its M7 straps land on the banks' M6
pins, and M8 and M9 carry power only. They are fed at bump sites on a 50 um
pitch for each rail, 30 sites a rail over the die.

The drops of the two levels add, so the 3% limit is shared as 1% (6.3 mV)
inside a bank from its M6 pins and 2% (12.6 mV) in the top from the bump
sites to the banks' pins and to its own cells. Each SRAM counts 3 mW at its
full access rate. A bank's SRAMs draw 24 mW and the region SRAMs 6 mW, so
the SRAMs draw 102 mW in all. This figure is an estimate, because the SRAM
views are abstract. The standard cells draw 31.0 mW at full load at SS,
measured with extracted parasitics over the sustained workload's full span
(*Runs*, run 21): 5.98 mW in ``u_bank0``, taken for each bank, and 7.13 mW
in the top. The copies' own figures lie between 7% under and 3% over
``u_bank0``'s (*Runs*, run 39, estimated parasitics). A bank thus
draws about 30 mW, 48 mA, most of it in its SRAM rows at the die's north or
south edge, and the block about 133 mW, 211 mA, about 3.5 mA a site.

The sign-off command's drop check takes the power of its own workload run
(*Sign-off power*, below), which counts the SRAMs' Liberty power and 3 mW
a SRAM on top of it and averages the cells over the whole run. That is
46.2 mW a bank and 202.7 mW for the block, more than the full-load figure
above, so the checked drop bounds the full-load drop in total.

Each SRAM row draws 38 mA from a strip 21.6 um high along the die edge, and
that strip lies under at most one row of bump sites. The kit's M7 to M9
have 0.4 ohm a square, so the current of a bank spreads from the bumps
through M8 straps 2 um wide (the widest that M8 allows) at a 6.4 um pitch
for each rail, and M9 straps 2.6 um wide at a 7.2 um pitch. The banks' M6
pin straps are 0.288 um wide, so M7 straps of each rail, 0.608 um wide,
cross them every 2.7 um over the banks, where the top routes no signal on
M7, and every 5.4 um over the band. The top's drop at 1.175 GHz was 1.87%
in release 1.2, with M9 straps 2.2 um wide every 6.4 um and M7 straps
every 5.4 um over the banks, where 1.6 um straps on M8 and M9 and M7
straps every 10.8 um gave 3.9%. At 1.25 GHz a bank draws about 49 mW where
it drew 46 mW, which would have put that grid's drop at about 1.99%; the
wider M9 straps and the denser M7 over the banks bring it to 1.65% at
1.25 GHz and 1.56% at 1.175 GHz (*Runs*, release 1.3).

The M8 straps reach the die's west and east edges, where their ends are
supply pins of the top's view, so their width, pitch and offset stay those
of release 1.1. The M7 straps over the banks end at their last via short
of the die's south and north edges, and M9 reaches no edge, so neither
adds a pin.

Threshold voltages and idle power
---------------------------------

The idle limit applies at SS, 0.63 V and 100 C, where leakage is largest.
In the kit's SS libraries the median cell leaks about 0.15 times as much in
RVT and 6.4 times as much in SLVT as in LVT. The flip-flop DFFHQNx1, for
example, leaks 3.1 nW in RVT, 21.5 nW in LVT and 137 nW in SLVT. The plan
had estimated 20 mW of dynamic power at full load and 3.1 mW of leakage for
313,000 cells in LVT, which left almost no idle allowance for an all-LVT
design. RVT is therefore the default for storage (the first-level array,
the zero-bubble table, queues and counters) and for logic with slack to
spare. LVT is used where a path needs it, and SLVT only where no other
flavour meets a path. The final layouts need no SLVT cell.

The own check ``make checks-power`` measures the final netlists over the
workload's full and idle spans, at SS with parasitics estimated from the
placement, and counts standard cells only. Each bank copy is measured from
its own activity in one gate-level run of the workload, in which the four
copies stand inside the top's RTL. The top's netlist runs with the banks as
RTL. The figures of the final layouts (*Runs*, run 39):

==============  ==========  ==========  ==========  ==================
Unit            Full load   Idle        Idle/full   Leakage when idle
==============  ==========  ==========  ==========  ==================
``u_bank0``     5.800 mW    0.149 mW    2.57%       0.149 mW, 100%
``u_bank1``     5.370 mW    0.148 mW    2.76%       0.148 mW, 100%
``u_bank2``     6.000 mW    0.147 mW    2.45%       0.147 mW, 100%
``u_bank3``     5.850 mW    0.147 mW    2.51%       0.147 mW, 100%
four banks      23.020 mW   0.591 mW    2.57%       0.591 mW, 100%
top             7.410 mW    2.052 mW    27.69%      0.097 mW, 5%
whole design    30.430 mW   2.643 mW    8.69%       0.688 mW, 26%
==============  ==========  ==========  ==========  ==================

The copies differ at full load because the interleave on address bits 6:5
gives them different shares of the lookups. Over the full span's 2,400
cycles ``u_bank1`` answers 800 lookups and ``u_bank2`` 1,599. Every
bank clock stands still in the idle span, so a copy's idle power is its
leakage. The top's own ratio is high because its clock trunk and the
registers that must see a restart run while the banks are stopped. The
limit judges the whole design's ratio. Extracted parasitics and the TT
corner both give a lower ratio (*Runs*, run 21), so the check's figure is
the cautious one.

Sign-off power
~~~~~~~~~~~~~~

The sign-off command's power check runs the workload on the final netlist
at SS with extracted parasitics and averages it over the whole run,
power-up and idle span included (4,467 ns). Both it and the own check take
every clock pin's activity from the simulation, so a gated or stopped clock
counts as it ran. Its figure of 46.2 mW a bank holds 3.70 mW of standard
cells, 18.50 mW of the SRAMs' own Liberty power and 24.0 mW added as 3 mW
a SRAM. It is neither the full-load nor the idle power, so the idle ratio
is taken from the own check's separate spans, and the command's figure
serves the drop check, which it bounds from above in total.

Spare cells
-----------

From release 1.2 on, each level carries spare cells, placed with the design,
so that a fix found after the base layers are made can be made in metal
alone. A spare's inputs are tied low by its group's tie cell and its outputs
are open, so it switches never and leaks only. A fix cuts a tie wire and
connects the spare in metal.

Every group holds the same 19 cells. They are the cells that a fix at either
level most often needs, in the sizes that synthesis and repair use most.

==========================  =====  ============================================
Cell                        Count  Use in a fix
==========================  =====  ============================================
``SDFHx1`` scan flip-flop   2      a register or pipeline stage; the kind that
                                   carries every register at both levels
``ICGx1`` clock gate        1      gating a new or changed register group
``NAND2x1``, ``NAND3x1``    1, 1   decodes and enables
``NOR2x1``, ``NOR3x1``      1, 1   decodes and enables
``AOI21x1``, ``AOI22x1``    1, 1   and-or terms of next-state logic
``OAI21x1``, ``OAI22x1``    1, 1   or-and terms of next-state logic
``AO22x1``                  1      a 2-to-1 multiplexer with an inverter on
                                   the select; the kit has no multiplexer cell
``XOR2x1``                  1      compares and parity
``INVx2``                   2      polarity and the multiplexer's select
``BUFx2``, ``BUFx4``        2, 1   repeaters and hold delay
``TIELOx1``                 1      holds every input of the group low
==========================  =====  ============================================

All are RVT, the default flavour of both levels. A spare leaks for the life
of the part, and RVT leaks about a seventh of LVT at SS, so the spares cost
the idle limit almost nothing. A threshold voltage cannot change in metal,
and a fix on a tight path can use two spares in parallel or the BUFx4.

The groups stand on a grid over every placement region of the level, with
more groups among the cells of the control units, where fixes of function
are most likely. A group's centre lies at most the level's pitch from the
next group's, so a fix finds a group within that distance of any cell.

=================  ==========================================  ==========
Level              Grid                                        Pitch
=================  ==========================================  ==========
``btb_bank``       the rows above the SRAMs (6 x 2), the rows  25 um
                   west and east of the SRAMs and both pin
                   channels (1 x 2 each), about 24 um apart
``meander_btb``    the band (10 x 2), about 30 um apart; a     32 um
                   group under a region SRAM moves to the
                   SRAM's nearer side
=================  ==========================================  ==========

In a bank two more groups stand by each of the lookup, training and
response port registers, the first-level control, the second-level compare
and the training merge. At the top one more group stands by each of the
control registers, the AHB slave and the issue, check and training units.

A control unit's extra groups stand at the median row of its registers,
spread along their x order, so they follow the unit wherever placement puts
it. The number is about 2% of the level's placed cells: 32 groups and 608
cells in a bank, 25 groups and 475 cells at the top.

The spares are placed by the flow after global placement and before
detailed placement, which makes them legal with the rest. They are then
held: the combinational spares and the tie nets are dont_touch, and every
spare is FIRM, so no later stage sizes, moves or removes one. The
flip-flops and the clock gate are held by their placement status alone,
because a dont_touch flip-flop stops the tree builder. Their clock pins are
tied low, so the tree builder never counts them as sinks, and a fix
connects a used flip-flop to the nearest leaf of the tree in metal. Each
level hands over a table of its spares (instance, cell, position, group
and region), which the own check ``make <level>-check-spares`` holds to the
layout.

A spare flip-flop is on no scan chain. The scan plan, the floorplan check
and the scan shift simulation count the spares apart, from the spare table,
and fail on any other flip-flop without scan or off a chain. A fix that uses
a spare flip-flop brings it into a chain in metal. It cuts the chain
between two neighbouring flip-flops on the same leaf of the tree, connects
the first one's output to the spare's ``SI``, the spare's ``QN`` to the
second one's ``SI``, and the spare's ``SE`` to that leaf's ``scan_en``
branch. The chain grows by one and its inversion count changes by one,
since ``SDFHx1`` has only an inverted output. The fix then takes the cell
off the spare table, so that the scan checks count it as chained.

A fix lists every spare that it uses in ``eco/used_spares.csv``, with the
cell, the net that it now drives and its function, and the used spares
leave the level's spare table. The spare check holds each used spare to
its place and cell in the released table, with no input left on a tie net
and its output on the listed net, and checks every other spare as before.
Its count and pitch then cover the spares still available.

Size
----

The planned size is the first synthesis's: 22,000 cells a bank and 15,500
at the top, 105,000 in all, at ``L1_WAYS`` = 4. The early estimate was
313,000 cells (70,000 a bank and 33,000 at the top). The first synthesis
gave 22,340 cells a bank (9,870 registers) and 15,497 at the top. Four ways
is the largest setting, so ``L1_WAYS`` stays at 4, and no function was added
or removed to approach the estimate. The size limit is twice the planned
size, 44,000 cells for ``btb_bank`` and 31,000 for ``meander_btb``.

RTL freeze and outline
----------------------

The RTL is frozen, and with it the outline. Any later change to the RTL
must give its reason from a report, a review or a failing test.

===========================  ==========================================
Item                         Fixed value
===========================  ==========================================
die                          300.996 x 251.1 um, 75,580 um2 (1.199 to 1)
bank partition               144.504 x 100.44 um, 14,514 um2
bank core                    143.424 x 99.9 um, 14,328 um2
channel between banks        11.976 um
top band                     300.996 x 50.22 um
===========================  ==========================================

The outlines follow from the placed area of the bank at 62% utilization
and from the 1.2 to 1 ratio of the die (see "Die and partitions" and
"Bank").

Changes to the RTL after the freeze:

=============================  ===========================================
Change                         Reason
=============================  ===========================================
the zero-bubble round-robin    a replacement made between the ``FLUSH``
pointer returns to entry 0 at  write and edge F moved the pointer, and F
the flush edge F               cleared every entry, so the next
                               replacement after a flush depended on writes
                               that the ports cannot show (the bench had
                               to stop the window stream before a flush)
assertions in the RTL          the review of release 1.0 asked for checks
                               that the bench cannot make at the ports: no
                               first-level row clock rises while its write
                               enable is low, a flush leaves every
                               first-level valid bit clear, also one
                               written in its cycle, and edge F keeps its
                               bound (*Meander-BTB interface*, "Sweep and
                               flush"). Synthesis drops assertions, so no
                               logic is added.
an assertion that a bank's     an idle bank's gate could open with no
clock rises only for a reason  reason, and no check saw it: the ports do
to open its gate               not show the extra clock pulses, and an
                               assertion on the gate cell alone cannot
                               see an enable that is raised in error (the
                               ``head_bank`` survivor of the mutants). The
                               assertion holds each bank's clock to the
                               reasons of "Clock gating". Synthesis drops
                               it, and the synthesized netlist is
                               unchanged.
a write to an event counter    the released change that the interface
loads the written value        already specifies
                               (*Meander-BTB interface*, "Control
                               registers"). Release 1.1 made it as an ECO
                               of the routed top, and release 1.2 takes it
                               into the RTL, the reference model and the
                               bench.
the early term of the bank     fetch is ready with no lookup to send after
gates and the hold count       a core reset before the first front-end
reload wait for a lookup that  redirect and while the predictor is
can be sent                    disabled, and release 1.2 clocked all four
                               banks in both states (the bank gate states
                               testbench counts an edge on every bank in
                               every cycle). The early term now also takes
                               the crossbar copy's valid bit and the
                               predictor bit of ``CTRL``, both registers.
                               The gate assertion takes a sent lookup as
                               its reason in place of ``fe_ready``, and a
                               second assertion requires the clock of a
                               bank that is sent a lookup at the next
                               edge. Release 1.2.1 makes the change in
                               metal on release 1.2's spare cells.
the early term of the bank     release 1.2.1's term still opened every
gates is a register beside     gate in the cycle after a front-end
each gate, loaded a cycle      redirect, in which no lookup is sent (the
ahead                          bank gate states testbench's redirect case,
                               14 edges a bank), and its three registers
                               lie up to 245 um from the gate of bank 1,
                               which the 1.25 GHz grade's 430 ps to the
                               enable cannot carry. The term now holds
                               exactly a sent lookup, from the pins as the
                               pin registers take them. Release 1.3 makes
                               the change in the RTL.
a training request accepted    the request accepted at edge F sat in the
at edge F is counted, though   pin register in the cycle that holds the
the flush keeps it out of the  flush, and the term that kept it out of the
queue                          queue also kept its hints out of the
                               ``HINT_*`` counters and its drop out of
                               ``TRAIN_DROPPED``, while a request accepted
                               one edge earlier was counted (the directed
                               testbench's flush edge cases). Release
                               1.3.1 makes the change in the RTL.
a training reads both region   the training compared copy 0 alone, so an
copies and writes both when    entry whose copy 1 held other bits from
either differs                 power-up was never written, and block B
                               expanded its targets through the wrong
                               upper bits until another region took the
                               pointer (the directed testbench's case with
                               the copies loaded differently). Release
                               1.3.1 makes the change in the RTL.
the setting of the             a deferred read that waited for the second
second-level bit opens every   level outlasted its bank's hold count once
bank's gate for the hold       the window stream had stopped, and the
count                          write that enabled the second level did not
                               open the gate. The read was then made only
                               when the next lookup to that bank opened
                               it, and took that lookup's SRAM cycle, so
                               the lookup reported no second-level check
                               (the directed testbench's case with the
                               second level enabled again during a
                               stall). The gate assertion takes the
                               setting of the bit as a reason. Release
                               1.3.2 makes the change in the RTL.
=============================  ===========================================
