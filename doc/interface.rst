Meander-BTB interface
=====================

Meander-BTB predicts fetch windows for one core. Every core cycle it can
transfer one window of two fetch blocks to the fetch unit. Six or seven
cycles later it reports whether the window agrees with the branches stored
in the bank partitions, and when it does not, it transfers a corrected
window. This document gives what is seen at the ports and registers of the
top level (``meander_btb``) and of the bank partition (``btb_bank``), in
enough detail to verify the design from it.

Cycle *t* is the clock period that starts at rising edge *t* of ``clk``.
A signal "in cycle *t*" is the value sampled at edge *t*\ +1. All core
ports are synchronous to ``clk`` and all AHB ports to ``ahb_clk``.

Addresses and lines
-------------------

A program counter is VA[47:2] (46 bits). A fetch block is VA[47:5] and
holds eight instructions. The entry offset VA[4:2] names the first
instruction fetched from a block.

=====================  ============  ==========================================
Field                  Bits          Use
=====================  ============  ==========================================
bank                   VA[6:5]       selects bank partition 0 to 3
first-level set        VA[11:7]      32 sets of ``L1_WAYS`` ways
second-level set       VA[13:7]      128 sets of 8 ways
first-level tag        10            VA[21:12] ^ VA[31:22] ^ VA[41:32] ^ {4'b0, VA[47:42]}
second-level tag       10            VA[23:14] ^ VA[33:24] ^ VA[43:34] ^ {6'b0, VA[47:44]}
=====================  ============  ==========================================

A line is 64 bits: ``tag[63:54]``, ``slot1[53:27]`` and ``slot0[26:0]``.
A first-level line holds the first-level tag and a second-level line the
second-level tag. Each 27-bit slot is laid out as follows.

==========  =========  ============================================
Bits        Field      Meaning
==========  =========  ============================================
26          valid      the slot holds a branch
25:23       offset     VA[4:2] of the branch
22:20       type       0 conditional, 1 direct, 2 call, 3 return,
                       4 indirect; 5 to 7 are not written
19:12       region     pointer into the region table
11:0        target_lo  target VA[13:2]
==========  =========  ============================================

Two valid slots of a line never hold the same offset. A line is empty when
neither slot is valid. A second-level way hits when its line is not empty
and its tag equals the second-level tag of the block. A first-level way
hits when its valid bit is set and its tag equals the first-level tag.

The region table has 256 entries of 34 bits, each holding target VA[47:14].
The full target of a slot is ``{region_table[region], target_lo}``. The
pointer of a target is the hash

    p = T[21:14] ^ T[29:22] ^ T[37:30] ^ T[45:38] ^ {6'b0, T[47:46]}

of its VA[47:14]. The table is not cleared at reset. Its contents are
undefined until the first training that uses an entry writes it.

Prediction of a block
---------------------

A block with entry offset *e* and line *L* predicts as follows. The
predicted branch is the valid slot of *L* with the lowest offset that is at
or above *e*. If there is one, the block is *taken*: its exit offset is that
slot's offset and its target is that slot's full target. Otherwise the block
falls through: its exit offset is 7 and its target is the next block at
offset 0. A block whose line is unknown (a miss at both levels) falls
through.

The prediction of a block is compared by its *descriptor*: taken, and for a
taken block the slot number, exit offset, region pointer and target_lo. Two
predictions agree when their descriptors are equal. The region table is not
read to compare.

Windows
-------

A window starts at S. Block A is S's block with entry offset S[4:2]. Block
B starts at T1, A's predicted target. The next window starts at T2, B's
predicted target. The window is taken from the zero-bubble table when S hits
in it, and is otherwise sequential: A and B fall through, T1 is S's block
plus one at offset 0 and T2 is S's block plus two at offset 0.

A window is loaded into the issue register at an edge and is transferred in
each cycle in which ``win_valid`` is high. ``win_valid`` is high in cycle
*t* when the issue register holds a window, ``fe_ready`` was high in cycle
*t*-1 and ``fe_redirect_valid`` was low in cycle *t*-1. A window that is not
transferred stays in the issue register until it is transferred or replaced
by a redirect. The window that follows a transferred window starts at its T2.
Each transferred window takes the next ``win_id`` (modulo 8). The first
window after a core reset has ``win_id`` 0. After reset the issue register
is empty until the first front-end redirect.

The window's two lookups, block A on lookup 0 and block B on lookup 1, go to
the banks in the cycle in which the window is transferred, and each bank
answers them at its first and second level. Every transferred window is
reported exactly once, on ``win_chk1_*`` in cycle *t*\ +6 or on
``win_chk2_*`` in cycle *t*\ +7, unless a redirect of an older window, a
front-end redirect or a reset squashes it first. A squashed window is never
reported.

Checks
------

Each block of a window is decided as follows, block A first.

* When it hits the first level, its prediction from the first-level line is
  compared with the issued one.
* When it misses the first level and the second level was checked and hit,
  the second-level line is compared.
* When it misses the first level and the second level was checked and
  missed, a fall-through is compared.
* When it misses the first level and the second level was not checked, the
  block keeps its issued prediction and counts as agreeing.

A block that disagrees is redirected. When block A is redirected, every
result of block B of the same window is ignored. Block B is acted on only
once A has agreed. A window is reported on ``win_chk1_*`` when both blocks
are decided by the first level, or when A is redirected there. Every other
window is reported on ``win_chk2_*``.

A redirect of block X (A or B) of window *n* is reported in the same cycle
in which the corrected window is loaded into the issue register. The
corrected window restarts at window *n*'s start S. After a redirect at A,
its block A takes the prediction of the bank's line, whose target is read
from the region table, and its block B falls through. After a redirect at
B, its block A is A as issued and its block B takes the bank's prediction.
The corrected window is therefore the zero-bubble entry that the redirect
writes, and a loop settles once its windows hit that entry. Fetch must
discard window *n* and every window transferred after it before the report.
Those windows are never reported.

At most one redirect is acted on in a cycle. When window *n*'s
second-level check and window *n*\ +1's first-level check are due together
and *n* redirects, *n*\ +1 is squashed. A window whose block A is decided by
a first-level redirect is never reported on ``win_chk2_*``.

Front-end redirect
------------------

``fe_redirect_valid`` in cycle *c* with ``fe_redirect_pc`` squashes every
window transferred in cycle *c* or earlier that has not been reported before
cycle *c*\ +1. No window is transferred in cycle *c*\ +1, and neither check
port reports in cycle *c*\ +1 a window transferred in cycle *c* or earlier.
The issue register is loaded at edge *c*\ +2 with a window that starts at
``fe_redirect_pc``, taken from the zero-bubble table on a hit. A front-end
redirect wins over an internal redirect in the same cycle. It is accepted
whatever ``fe_ready`` is.

Zero-bubble table
-----------------

The table has 12 entries. An entry holds its start S[47:2] as tag, T1 and T2,
and the descriptors of A and B. A window looks the table up with its start
in the cycle before it is loaded into the issue register.

Only a redirected window writes the table, and only when its redirect is
acted on. The written entry is tagged with the window's S. After a redirect
at A it holds A's corrected prediction and a fall-through B. After a
redirect at B it holds A as issued and B's corrected prediction. When
neither block of the written entry is taken, the entry with that tag is
cleared instead. The entry written is the valid entry with the same tag, else
the lowest-numbered invalid entry, else the entry under a round-robin
pointer, which then advances by one (0 to 11). A core reset and edge F of a
flush (see "Sweep and flush") return the pointer to 0. The write for a
redirect reported in cycle *r* is made at edge *r*\ +1 and is seen by
windows loaded at edge *r*\ +2 and later. At most one write is made a
cycle.

A window writes nothing when the predictor or the table is disabled, when
its write is due at edge F of a flush or later until the last sweep has
ended, while the sweep after a core reset runs, or when a region write was
made after the window looked the table up and before its write.

Training
--------

Retire presents a 112-bit request on ``trn_data`` with ``trn_valid``. A
request is accepted at each edge at which ``trn_valid`` and ``trn_ready``
are both high. The top queues two requests and sends each to bank VA[6:5] of
its branch, one at a time per bank, after that bank has answered the
previous one with ``trn_done``.

============  =================  ==============================================
Bits          Field              Use
============  =================  ==============================================
45:0          pc                 branch VA[47:2]
91:46         target             target VA[47:2]; read for an update only
94:92         type               branch type, stored in the slot
96:95         op                 0 update (allocate or update), 1 remove,
                                 2 and 3 not defined: the request is dropped
97            hint_mispredicted  the branch was mispredicted; counted
98            hint_zbt_hit       its window hit the zero-bubble table; counted
99            hint_l1_hit        its block hit the first level; counted
100           hint_l2_hit        its block hit the second level; counted
111:101       reserved           must be 0: otherwise the request is dropped
============  =================  ==============================================

A request dropped for its operation, a reserved bit or disabled training is
accepted, counted only in ``TRAIN_DROPPED`` and has no other effect. A
request is dropped for disabled training when training is disabled in
``CTRL`` in the cycle after the edge that accepts it, and requests accepted
earlier are sent. The hints of every accepted request that is not dropped in
this way are counted, also when a flush then drops it. Requests that a flush
drops are not counted in ``TRAIN_DROPPED``.

For an update the top computes the pointer p of the target and reads region
entry p from both SRAMs in a cycle in which no redirect reads the table.
When either copy differs from target VA[47:14], both are written with it, every
zero-bubble entry whose taken block names p is cleared, and every window
that looked the table up before the write loses its zero-bubble write. The
request then goes to the bank with ``trn_region`` = p and
``trn_target_lo`` = target VA[13:2]. A remove goes to the bank at once.
Requests leave the queue in the order in which they were accepted, and the
head waits for its bank. With the queue empty and the bank idle, a request
accepted at edge *a* is in the bank's request register at edge *a*\ +3 for
a remove and *a*\ +6 for an update, *a*\ +7 when it writes the region
table, and one edge later for each cycle in which a redirect reads the
region table ahead of it.

In the bank, an update that finds its branch's line in the second level
places the branch in the slot that holds its offset, else in the first
invalid slot (slot 0 first), else in slot 1. When the line is absent, the
branch is placed in slot 0 of an empty line with slot 1 invalid, written into
the lowest-numbered empty way of the set, else into the way under the
bank's round-robin pointer (0 to 7, reset 0), which then advances. A remove
clears the slot that holds the branch's offset in the hitting line, and does
nothing when there is none. Every training then invalidates any
first-level way of the set whose tag matches, so the first level never
holds a line older than the second level's.

Sweep and flush
---------------

After a core reset and after a flush, each bank writes empty lines into all
128 sets of its second level, all ways at once, one set a cycle. While a
sweep runs, the bank reports no second-level check, ``sts_sweep`` is high
and ``trn_ready`` is low.

A flush is started by writing 1 to ``FLUSH``. It takes effect at one rising
edge F of ``clk``. Every window transferred in cycle F or earlier and not
reported in cycle F or earlier is reported as agreeing, without its bank
results. A window transferred in cycle *t* is reported on ``win_chk1_*`` in
cycle *t*\ +6 when that cycle comes after cycle F, and otherwise, when its
first-level check left it to the second level, on ``win_chk2_*`` in cycle
*t*\ +7. A report in cycle F is made as without a flush.
At edge F every zero-bubble entry is cleared, the table's round-robin
pointer returns to 0, and the queued and in-flight training is dropped.
The banks clear every first-level valid bit two edges later, at edge
*f*\ +1 of "Bank timing" with *f* = F+1, and no window transferred after F
sees a line from before the flush. A flush leaves the
first-level round-robin pointers where they are. A fill whose way was chosen
in cycle F is not written, but in a set whose ways were all valid it still
advances that set's pointer. The sweep of every bank starts. No zero-bubble
write is made from edge F, and no fill or training write-back from edge
F+2, until the last sweep has ended. The window stream is not interrupted:
the window after the last one transferred continues from its T2, as without
a flush.

Zero-bubble writes made before edge F, also those made after the write of
``FLUSH`` has started, are kept until F clears the table, so windows loaded
at edge F or earlier can hit them. A replacement made before F advances the
pointer, and F then returns it to 0. A write due at edge F itself is
dropped, and a replacement due at F leaves the pointer at 0. After F the
table is therefore empty with its pointer at 0, whatever writes came
between the command and F.

Edge F is set by the request synchronizer of the control port. When a
write's address phase ends three or more ``ahb_clk`` cycles after the
previous transfer completed, or a read's four or more, the AHB side raises
its request at the ``ahb_clk`` edge that samples a read's address phase,
and at the next edge, with ``ahb_hwdata``, for a write. A read that comes
sooner raises it when the previous acknowledge has returned. F is the
fourth rising edge of ``clk`` after a write's request rises. The write completes once the acknowledge, registered
at the ``clk`` edge before F, has crossed back through the AHB side's
synchronizer. The rising edge of ``ahb_clk`` at which the write completes
therefore comes more than 3 x 1.25 - 0.851 = 2.90 ns and at most
4 x 1.25 - 0.851 = 4.15 ns after F, which is 3.4 to 4.9 ``clk`` cycles.
F always comes before the write completes. These counts hold at the rated
clocks. With an AHB clock near the core clock's, these cycles after the
previous transfer do not cover the return of its handshake, and F comes
later. The counts take each synchronizer to pass a level at the
first edge that samples it. A synchronizer that resolves late in silicon
moves F, or the completion, one cycle of its own clock later.

``FLUSH.busy`` is high from edge F until the last sweep has ended, with the
lag given in "Control registers", so a read after the write completes sees
it high. A flush written while one is busy is ignored.

Top-level ports
---------------

=======================  ===  =====  ==============================================
Port                     Dir  Width  Description
=======================  ===  =====  ==============================================
``clk``                  in   1      core clock, 851 ps
``rst_n``                in   1      core reset, active low, synchronous
``fe_ready``             in   1      fetch can take a window in the next cycle
``fe_redirect_valid``    in   1      fetch restarts at ``fe_redirect_pc``
``fe_redirect_pc``       in   46     VA[47:2]
``win_valid``            out  1      a window is transferred in this cycle
``win_pc``               out  46     S
``win_a_end``            out  3      exit offset of A
``win_mid_pc``           out  46     T1
``win_b_end``            out  3      exit offset of B
``win_next_pc``          out  46     T2
``win_zbt_hit``          out  1      the window came from the zero-bubble table
``win_id``               out  3      window number, modulo 8
``win_chk1_valid``       out  1      a first-level report is made
``win_chk1_id``          out  3      its window
``win_chk1_redirect``    out  1      0 the window agrees, 1 it is redirected
``win_chk1_block``       out  1      redirected block: 0 A, 1 B (0 when agreeing)
``win_chk2_valid``       out  1      a second-level report is made
``win_chk2_id``          out  3      its window
``win_chk2_redirect``    out  1      as for ``win_chk1_redirect``
``win_chk2_block``       out  1      as for ``win_chk1_block``
``trn_valid``            in   1      a training request is presented
``trn_data``             in   112    the request
``trn_ready``            out  1      a request is accepted at the next edge
``ahb_clk``              in   1      AHB clock, 1.25 ns, asynchronous to ``clk``
``ahb_rst_n``            in   1      AHB reset, active low, synchronous
``ahb_hsel``             in   1      AHB-Lite slave select
``ahb_haddr``            in   12     byte address
``ahb_htrans``           in   2      transfer type
``ahb_hwrite``           in   1      write
``ahb_hsize``            in   3      size; only 3'b010 (word) is accepted
``ahb_hwdata``           in   32     write data
``ahb_hready``           in   1      previous transfer complete
``ahb_hrdata``           out  32     read data
``ahb_hreadyout``        out  1      transfer complete
``ahb_hresp``            out  1      0 OKAY, 1 ERROR
``scan_en``              in   1      scan shift enable
``scan_in``              in   17     chains 0 to 15 on ``clk``, 16 on ``ahb_clk``
``scan_out``             out  17     chain outputs
=======================  ===  =====  ==============================================

Check results are not held back by ``fe_ready``. A redirected window's
report and the corrected window are in the same cycle when ``fe_ready`` was
high in the cycle before; otherwise the corrected window waits in the issue
register.

Control registers
-----------------

The AHB-Lite slave takes one transfer at a time and inserts wait states
until the core domain has completed it. Only word transfers to the
addresses below are accepted. A transfer of another size, to another
address, or while the core domain is in reset ends with a two-cycle ERROR
response and has no effect. Counters are 32 bits, are kept in the core
domain, count modulo 2^32 and can be loaded by a write.

=======  ===================  ====  =====  =========================================
Offset   Name                 Acc   Reset  Description
=======  ===================  ====  =====  =========================================
0x000    ``CTRL``             RW    0xF    bit 0 predictor, bit 1 zero-bubble table,
                                           bit 2 second level, bit 3 training enable
0x004    ``FLUSH``            RW    0      write bit 0 = 1 starts a flush; read bit 0
                                           is busy
0x008    ``STATUS``           RO    0x1    bit 0 a sweep is running, bit 1 flush busy,
                                           bits 5:2 training busy per bank
0x010    ``WINDOWS``          LC    0      windows transferred
0x014    ``ZBT_HITS``         LC    0      windows transferred from the table
0x018    ``AGREED``           LC    0      windows reported as agreeing
0x01C    ``REDIRECTS_L1``     LC    0      redirects reported on ``win_chk1_*``
0x020    ``REDIRECTS_L2``     LC    0      redirects reported on ``win_chk2_*``
0x024    ``TRAINED``          LC    0      requests sent to a bank
0x028    ``TRAIN_DROPPED``    LC    0      requests dropped at acceptance
0x02C    ``REGION_WRITES``    LC    0      region table writes
0x030    ``HINT_MISPREDICT``  LC    0      requests with hint_mispredicted
0x034    ``HINT_ZBT``         LC    0      requests with hint_zbt_hit
0x038    ``HINT_L1``          LC    0      requests with hint_l1_hit
0x03C    ``HINT_L2``          LC    0      requests with hint_l2_hit
=======  ===================  ====  =====  =========================================

RW is read and write, RO read only (writes are ignored with OKAY) and LC a
loadable counter. Bits without a name read 0. With the predictor disabled
no lookup is made, windows are sequential and every window is reported as
agreeing on ``win_chk1_*``.
With the table disabled every window is sequential and the table is not
written. With the second level disabled the banks report no second-level
check and make no fill. ``STATUS`` reads 1 in bit 0 from reset until the
first sweep ends. Bits 0 and 5:2 of ``STATUS`` and ``FLUSH.busy`` follow the
banks' ``sts_sweep`` and training through registers, and may lag the banks
by up to three cycles.

A counter is 0 after a core reset. The events of a cycle are registered
before they are counted, so a counter adds the events of cycle *t* at edge
*t*\ +2. A write of value V to a counter loads V at edge L, the edge at
which the core domain registers the write's acknowledge, which is one edge
before the edge F that the same write to ``FLUSH`` would have (see "Sweep
and flush"). The write wins over the events that the counter would add at
edge L, those of cycle L-2, and they are never counted. The events of cycle
L-1 and later are added to V from edge L+1 on, so after edge L+*k*, for
*k* >= 1, the counter holds V plus the events of cycles L-1 to L+*k*-2. A
read returns the value that the counter holds in the cycle before the edge
R at which the core domain registers its acknowledge, so it includes the
events up to cycle R-3. R is the third rising edge of ``clk`` after the
read's request rises (see "Sweep and flush"). ``AGREED`` can add 2 in one
cycle, so it can pass from 0xFFFFFFFF to 1 without holding 0.

A counter write reads all 32 bits of ``ahb_hwdata``. A write to ``CTRL``
reads bits 3:0 and a write to ``FLUSH`` bit 0, and the other bits are
ignored. Each use of a written ``CTRL`` value takes it at one of the edges
L to L+2. A window's lookups and its report follow the predictor bit of the
cycle in which it is transferred, so that it is either looked up and
checked, or not looked up and reported as agreeing on ``win_chk1_*``. A
write during a core reset ends in ERROR and is not performed, so the
counter keeps its reset value. A core reset also clears a value loaded
before it.

Counters are loaded from release 1.1 on. Up to release 1.0.1 a write of any
value clears the counter and bits 31:4 of ``ahb_hwdata`` are not read, so a
write of 0 has the same effect in every release.

Resets
------

Both resets are active low and sampled at their own clock's rising edge.
Each must be held low for at least 16 cycles of its own clock. This covers
the two-stage synchronizers that carry it to the other domain, the reset
pipeline to the banks (three registers) and the handshake of an AHB access.

While the core is in reset, ``win_valid``, ``win_chk1_valid``,
``win_chk2_valid`` and ``trn_ready`` are low, and every AHB transfer ends
in ERROR. A training request completed at the first edge that samples
``rst_n`` low is accepted and then discarded. After reset the first window
follows the first front-end redirect, which may be presented in the first
cycle after ``rst_n`` is sampled high. Training is accepted again once the
sweep after reset has ended. All registers and counters return to their
reset values.

While the AHB side is in reset, ``ahb_hreadyout`` is high and ``ahb_hresp``
low. At the rated clocks, an access whose request was raised at or before
the first edge that samples ``ahb_rst_n`` low completes in the core
domain, and its response is lost. A later one is dropped. The reset
clears the request one ``ahb_clk`` edge after that edge, so with a core
clock slower than ``ahb_clk`` the core domain can miss a request raised
there, and the access is then dropped. After ``ahb_rst_n`` rises, the first
transfer may start in the first cycle, and is held in wait states until
the core domain is ready for it. A core reset alone does not disturb the
AHB side beyond ERROR responses, and an access that ended in ERROR is never
performed later.

The AHB side sees the core reset through a two-stage synchronizer. ERROR
responses therefore begin up to three ``ahb_clk`` cycles after ``rst_n`` is
first sampled low, and continue for up to three ``ahb_clk`` cycles after it
is sampled high again. An access started in that last span may end in
ERROR, and one started four ``ahb_clk`` cycles or more after the core reset
ends is taken normally.

Requests that meet
------------------

=============================================  =======================================
Case                                           Outcome
=============================================  =======================================
lookup and training on one line                the lookup sees the line before or
                                               after the training; which is not fixed
fill and first-level invalidation              the invalidation wins; the fill is dropped
two fills of one set and tag                   the later one is dropped
front-end and internal redirect in one cycle   the front-end redirect wins
second-level redirect of *n*, first-level      *n* wins and *n*\ +1 is squashed
redirect of *n*\ +1 in one cycle
region write and redirect on one pointer       the redirect reads the old or the new
                                               value by its cycle; its table write is
                                               dropped if the write came after its
                                               look-up
flush and windows in flight                    reported as agreeing, in order
flush and training in flight                   the training is dropped, with no
                                               write-back from edge F+2
zero-bubble write or replacement and flush     a write before F stands until F clears
                                               it, a write due at F is dropped, and F
                                               returns the pointer to 0
counter write loaded at edge L                 the write wins: the events of cycle
                                               L-2, which the counter would add at L,
                                               are never counted, and those of cycle
                                               L-1 on are added to the written value
AHB access during a core reset                 ERROR, never performed
transfer at the first edge of a reset          accepted and discarded
access in the first cycle after a reset        taken normally; after a core
                                               reset an AHB access may still
                                               end in ERROR (see Resets)
=============================================  =======================================

Bank partition ports
--------------------

Every port is registered next to its pin. ``rst_n`` feeds the bank's own
reset register. The top drives it from one register stage after the top's
reset register, so the bank's reset register is the second stage after the
top's and the bank leaves reset in the cycle in which its first lookup can
arrive.

=====================  ===  =====  ================================================
Port                   Dir  Width  Description
=====================  ===  =====  ================================================
``clk``                in   1      gated core clock from the top
``rst_n``              in   1      reset from the top's reset pipeline
``lk0_valid``          in   1      lookup 0 (block A)
``lk0_block``          in   41     VA[47:7]
``lk0_offset``         in   3      entry offset
``lk1_valid``          in   1      lookup 1 (block B)
``lk1_block``          in   41     VA[47:7]
``lk1_offset``         in   3      entry offset
``trn_valid``          in   1      training request
``trn_op``             in   2      0 update, 1 remove
``trn_pc``             in   46     branch VA[47:2]
``trn_type``           in   3      branch type
``trn_region``         in   8      region pointer of the target
``trn_target_lo``      in   12     target VA[13:2]
``trn_done``           out  1      one-cycle pulse, the training has completed
``rsp0_l1_hit``        out  1      lookup 0 hit the first level
``rsp0_l1_line``       out  64     hitting first-level line
``rsp0_l2_checked``    out  1      lookup 0 read the second level
``rsp0_l2_hit``        out  1      lookup 0 hit the second level
``rsp0_l2_line``       out  64     hitting second-level line
``rsp1_*``             out         the same for lookup 1
``ctl_flush``          in   1      one-cycle flush pulse
``ctl_l2_enable``      in   1      second-level lookups allowed
``sts_sweep``          out  1      a sweep is running (reset value 1)
``scan_en``            in   1      scan shift enable
``scan_in``            in   16     scan chain inputs
``scan_out``           out  16     scan chain outputs
=====================  ===  =====  ================================================

Bank timing
-----------

A lookup in the bank's request register at edge *q* reads the first level in
cycle *q*, and its ``rsp*_l1_*`` ports are valid in cycle *q*\ +2. The
second-level SRAMs are clocked at edge *q*\ +1 when the lookup is given the
SRAM cycle, and ``rsp*_l2_*`` are valid in cycle *q*\ +3. Response ports
not belonging to a valid lookup are 0.

The SRAM cycle at each edge goes to the first of: the sweep, a training
write-back, a training read, a deferred read, lookup 0, lookup 1. A lookup
that does not get it reports ``rsp*_l2_checked`` = 0. When both lookups are
valid, lookup 1 never gets it. When lookup 1 loses it for that reason and
then misses the first level, its block and offset enter a one-entry
deferred register at edge *q*\ +2. A later one is dropped while the
register is full, except at the edge at which the held entry takes its SRAM
cycle, when the register takes the new entry. The deferred read takes the first SRAM cycle from edge *q*\ +3 on
that the sweep and training leave, and fills the first level on a hit as a
lookup would. It reports nothing at the ports. With ``ctl_l2_enable`` low no lookup or deferred read
gets the SRAM cycle. Lookup 1 of a same-bank window still enters the
deferred register while ``ctl_l2_enable`` is low, and its read waits until
it is high.

Fills. A lookup (or deferred read) that missed the first level, got the SRAM
cycle at edge *s* and hit the second level makes a fill. The fill chooses
its way in cycle *s*\ +3 and writes the first level at edge *s*\ +5, so the
line is seen by lookups in the request register at edge *s*\ +5 and later.
The line written is the second-level line with the first-level tag. A fill
is dropped when the set already holds a valid way with its tag or the fill
one cycle ahead has the same set and tag, when a first-level invalidation
takes the write port in its write cycle, while a training blocks its set,
and while a sweep runs. A fill that is itself dropped is not the fill one
cycle ahead. The way is the lowest-numbered invalid way of the set, leaving
out the way of a fill to the same set one cycle ahead, else the way under
the set's round-robin pointer, which then advances (modulo ``L1_WAYS``).

Training. A request in the request register at edge *a* reads the second
level at edge *a*\ +1 and writes it back at edge *a*\ +4, taking both SRAM
cycles. Its first-level set is blocked for fills from cycle *a*\ +1 to
cycle *a*\ +6. It clears the valid bit of each matching first-level way at
edge *a*\ +6, and ``trn_done`` is high in cycle *a*\ +6. A training that
allocates under the bank's round-robin pointer advances it with its
write-back at edge *a*\ +4. A ``ctl_flush`` while a training runs ends it
with no ``trn_done``. When the flush is in the request register at edge
*a*\ +3 or earlier, the training also makes no write-back and leaves the
pointer where it is.

Flush and reset. ``ctl_flush`` in the request register at edge *f* clears
every first-level valid bit at edge *f*\ +1 and starts the sweep, which
writes set *k* at edge *f*\ +1+\ *k*. A fill that chooses its way in cycle
*f* is dropped and leaves its set's pointer. After the bank's reset ends,
the sweep writes set *k* at edge *r*\ +\ *k*, where *r* is the first edge
that samples the bank's reset register high. ``sts_sweep`` falls in the
cycle after the last write.
