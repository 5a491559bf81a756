The 1.25 GHz grade
==================

Release 1.3 adds a grade at 800 ps beside the mission's 851 ps, on one
layout of each level (*Meander-BTB architecture*, "A faster speed grade").
These runs show where release 1.2 stood at 800 ps, fix each class of path
at its cause, and lay both levels out again against 800 ps.

Run 88: release 1.2 at 800 ps
-----------------------------

Release 1.2's RTL went through the flow as it stood, spare cells in, with
the constraints at 800 ps (commit 97b6870, which only made the period the
constraints' parameter and gave the bank its 800 ps budgets), in a build
of its own. The flow's classes (``make LEVEL-classes-STAGE``) time the
placed design on estimated wires and the routed one on the flow's own
extraction; the sign-off rows come from the sign-off command's extraction
of the routed layouts (``signoff run --only parasitics``) read by ``make
timing-classes`` at 800 ps. Worst setup slack at SS, in ps:

==========================  ==========  ==========  ===========  ===========
Class                       Bank place  Top place   Top routed   Flat, sign-off
                                                                 extraction
==========================  ==========  ==========  ===========  ===========
bank gate enables           n/a         +67.4       +54.7        not classed
zero-bubble loop            n/a         +9.9        +25.9        +35.8
crossbar request            +89.4       +298.9      +103.5       +107.4
crossbar response           +49.5       +61.4       +24.0        +122.5
first-level read selection  +38.6       n/a         n/a          +22.3
SRAM paths                  +22.3       -6.2        +31.3        +33.9
port paths                  n/a         +44.5       -0.4         +2.4
other                       +125.8      -31.6       +19.7        +24.1
==========================  ==========  ==========  ===========  ===========

The bank's routed setup slack was +6.3 ps in the flow (``trn_pc`` to its
port register) and +7.2 ps with the sign-off extraction, its responses
+13.7 ps. Flat hold at FF was +4.5 ps at worst (a scan input of the loop
registers), +9.9 ps on the training inputs. The top's routed
"response" row is a scan link from a bank to a scan output. LVT was 7.0%
of the bank's cells placed and 9.2% routed, 21.1% and 15.5% at the top,
with no SLVT.

The training inputs (``trn_data`` into ``u_train.request``) bound the top:
465 ps of the 800 outside, so 310 ps to the register, of which the path
used three hold buffers (106 ps at SS) and two buffers, and the capture
clock came 91 ps before the mean clock arrival that the budget counts
from. Of those 91 ps, about 60 are the 5% on-chip variation each way of a
tree that reached the top's registers after 630 ps, since the top's tree
is as deep as the bank's own insertion (305 ps) plus its own. The same
variation costs the bank's port paths about 30 ps. Every other class
closed with 22 ps or more after routing.

Plan of fixes, by cause:

* port paths, at both levels: the clock tree's depth. LVT clock buffers
  make the trees shallower, which shrinks the variation charged to every
  port path, and need no RTL change.
* bank gate enables: release 1.2's early term is the pin register of
  ``fe_ready``, which opens the gates with no lookup to send. The
  specification's term is a register for each gate, loaded a cycle ahead
  from the pins, placed beside its gate on the balanced tree. This is the
  one RTL change.
* zero-bubble loop, crossbar request and response, first-level read
  selection and SRAM paths: closed at placement and routing with margin;
  no change.
* the top's placed "other" and SRAM rows (-31.6 and -6.2 ps) are counter
  and SRAM-enable paths on estimated wires that the flow's repair closed
  by routing; no change.

Run 89: the early term register, flow at 800 ps
-----------------------------------------------

The RTL's early term registers (commit f68b558) and the top's denser grid,
with the RVT clock trees. Flow's timing at the final stage: the bank +5.8
ps, the top -1.8 ps (``trn_data[88]`` to ``u_train.request[88]``), the
early term +1.2 ps (``rst_n`` to ``u_xbar.ready_gate[0]``, the capture
clock 86 ps before the mean arrival). LVT 9.9% of the bank's cells and
27.9% at the top.

Run 90: LVT clock trees
-----------------------

LVT clock buffers at both levels (commit a0d559d). The bank's insertion
fell from about 305 ps to 216-243 ps, and the top's latency range from
312-654 ps to 191-432 ps.

==========================  ===============  ===============
Class (flow, final stage)   Run 89           Run 90
==========================  ===============  ===============
bank port inputs            +6.3             +21.6
bank port outputs           +10.3            +25.2
bank first-level selection  +15.3            +5.1
bank SRAM paths             +58.4            +42.9
top early term and enables  +1.2             +29.2
top zero-bubble loop        +12.0            +27.7
top crossbar request        +111.6           +127.6
top crossbar response       +83.6            +102.3
top SRAM paths              +17.1            +40.5
top port paths              -1.8             +34.0
LVT share, bank and top     9.9%, 27.9%      12.0%, 22.1%
==========================  ===============  ===============

The bank's first-level selection (``lk1_block_q`` to a first-level read
register) lost 10 ps to the repair's choices, and is its worst path in
the flow. No SLVT is used.

The same layouts, timed with the sign-off command's extraction at 800 ps
(``make timing-classes`` on ``signoff run --only parasitics``), gave the
first-level selection +18.1 ps, the scan link from bank 1 to
``scan_out[0]`` +6.6 ps, the early term +29.6 ps and every other class
+28 ps or more; hold at FF +4.8 ps flat and +3.8 ps at the top alone. The
bank's sign-off timing at 800 ps passed (setup +18.3 ps, hold +12.7 ps),
and at 851 ps it failed one end: ``scan_in[13]`` to its chain's first
register, -17.6 ps. The flow had made the bank with the 800 ps grade's
token budget of 100 ps on the scan inputs, while the mission's grade
keeps them in the top's share of 596 ps, which leaves the bank 230 ps.

Run 91: scan inputs in the top's share
--------------------------------------

The constraints keep the bank's scan inputs in the top's share at both
periods (commit 9fab13b), the tighter of the two grades; the grade's
configuration keeps its token budget as its limit, which the constraints
then meet with room. The bank's global routes gave +10.4 ps, but its
routed stage ended at -21.6 ps (TNS -148.8 ps), first-level selection. The
routed stage's own report before its repair read -4.5 ps at four ends;
the repair then resized 654 cells (338 of them down) and added 163
buffers, and routed 2,151 nets again, whose new wires cost the first-level
paths 17 ps more than the repair had counted.

Run 92: few-cell repair on the routed bank
------------------------------------------

The bank's setup repair on routed wires changes a few cells at a time
(commits f85ec55 and 5b031e9). Flow's timing at the final stage:

==========================  =======  =======  =======
Class (flow, final stage)   Run 90   Run 91   Run 92
==========================  =======  =======  =======
bank port inputs            +21.6    +30.9    +17.3
bank port outputs           +25.2    +2.3     +21.8
bank first-level selection  +5.1     -21.9    +5.3
bank scan inputs            n/a      +7.1     +6.7
top early term              +29.2    +29.4    +35.1
top port paths              +34.0    +17.0    +35.9
top zero-bubble loop        +27.7    +35.9    +32.6
top hold                    +4.3     +4.9     +4.0
LVT share, bank and top     12.0%,   13.1%,   12.1%,
                            22.1%    29.0%    29.1%
==========================  =======  =======  =======
