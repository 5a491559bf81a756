Meander-BTB integration
=======================

Meander-BTB is delivered as one hard block, ``meander_btb``, for each core
of the chip. It holds four placed copies of the bank partition ``btb_bank``
and needs no other macro or library beyond the ASAP7 cells and SRAMs. Its
ports and registers are specified in *Meander-BTB interface*, its plan,
clocking and budgets in *Meander-BTB specification*, and its layout in
*Meander-BTB floorplan*. This document lists what the block needs from the
chip around it and what the chip receives.

Placement and pins
------------------

The outline is 300.996 by 251.1 um (75,580 um2, 1.199 to 1). It was fixed
with the RTL at RTL freeze (*Meander-BTB specification*, "RTL freeze and
outline"), so the chip floorplan can take it as final.

===========  ============================================================
Edge         Ports
===========  ============================================================
west         ``clk``, ``rst_n``, ``fe_*``, ``win_*``
east         ``ahb_clk``, ``ahb_rst_n``, ``ahb_h*``, ``trn_*``,
             ``scan_en``, ``scan_in``, ``scan_out``
===========  ============================================================

The west edge faces the fetch unit and the east edge faces retire and the
fabric. Every pin is on M4, 0.144 um apart, and each edge's pins lie in the
middle 34 um of the edge, between y = 108.54 and y = 142.524 um. The spans
of the groups are given in *Meander-BTB floorplan*, "Top pins", and the pin
order, bit by bit, in the generated pin table of the hand-off views.

The block routes signals on M1 to M7 and carries its power grid on M8 and
M9 over its whole area. No chip signal may therefore be routed over the
block, and the chip's wires reach its pins on M4 from outside the west and
east edges.

Hand-off views
--------------

``make handoff`` builds the views of both levels under
``build/handoff/<level>/``. The GDS, netlist, LEF and pin table are written
from each level's final layout. The SPEF and the Liberty views come from the
sign-off command's extraction of that layout, which a run of its parasitics
alone makes ahead of the level's whole run, so that the whole run can
compare the committed views with them. The chip needs the views of ``meander_btb``. Those of ``btb_bank``
serve chip assembly, if it merges the banks itself, and flat timing across
both levels.

=============================  ===================  ==========================================
View                           Levels               Use by the chip
=============================  ===================  ==========================================
GDS of the bank                ``btb_bank``         the bank's layout, to fill the bank cells
                                                    of the top's own GDS
GDS of the top alone           ``meander_btb``      the top's layout with each bank a
                                                    reference to an empty ``btb_bank`` cell
GDS of the assembled design    ``meander_btb``      the whole block with the four banks
                                                    merged, for the chip's stream-out
LEF abstract                   both                 outline, signal pins, supply pins and
                                                    obstructions, for placement and routing
Liberty at SS, TT and FF       both                 timing of the block as a macro, written
                                                    from the sign-off SPEF of its corner
Verilog netlist                both                 the final netlist, with scan chains and
                                                    clock trees, for simulation and timing
SPEF at SS, TT and FF          both                 the parasitics that sign-off timed at
                                                    each corner
SDC for ``func`` and           both                 the block's own constraints, with the
``shift``                                           budgets of its ports
pin table                      both                 pin order, edge, layer and position of
                                                    every pin, generated from the final DEF
manifest                       both                 every file with its size, SHA-256, the
                                                    make target that built it and the commit
=============================  ===================  ==========================================

The Liberty views are written without the driving cells of the block's own
constraints, because the chip times the ports with its own drivers, and a
driving cell on the clock port would be counted into every arc. Each corner's
view is written in a session of its own, since with several corners loaded
the fast view would take the slow corner's delays. The top's views read the
bank's hand-off views for the four bank instances.

Sign-off extracts with one set of RC rules for the kit, so the three SPEF
files of a level hold the same parasitics, under the name of each corner that
was timed. The top's SPEF holds the top's own nets only. The banks are
macros at that level, so no bank net is in it, and the banks' pins appear
only as the ends of the top's nets. The top's netlist instantiates the banks
as ``u_bank0`` to ``u_bank3``. A flat analysis reads both netlists, the
top's SPEF once and the bank's SPEF once for each instance, with the
instance as its path.

On the layouts of run 37 (*Runs*), the nets of the bank's SPEF hold 83.0 pF
in the sign-off command's extraction and 89.6 pF in the layout flow's own,
which now serves only the flow. The views of each level therefore come from
two extractions:

=================================  ================================  ================================
Views                              Parasitics                        Read by
=================================  ================================  ================================
bank views before fill             layout flow, at the ECO stage     the top's layout flow
                                   (``build/btb_bank/abstract``)
hand-off Liberty and SPEF          sign-off, final layout of each    the chip, and the top's sign-off
                                   level                             (the bank's Liberty)
=================================  ================================  ================================

The top's sign-off run reads the bank's hand-off Liberty views. The top's
layout was made with the views written before fill. Both sets were measured
on the layouts of run 37 with the sign-off command's timing checks of the
top, run 40 with the views before fill and run 41 with the hand-off views.
Both pass, and the worst slack of each mode and corner is the same, because
the worst paths lie in the top.

=======  ======  ==============  ==============  ============  ============
Mode     Corner  Setup, run 40   Setup, run 41   Hold, run 40  Hold, run 41
=======  ======  ==============  ==============  ============  ============
func     SS      +28.9 ps        +28.9 ps        +28.9 ps      +28.9 ps
func     TT      +143.0 ps       +143.0 ps       +14.8 ps      +14.8 ps
func     FF      +202.9 ps       +202.9 ps       +8.9 ps       +8.9 ps
shift    SS      +151.3 ps       +151.3 ps       +28.9 ps      +28.9 ps
shift    TT      +384.9 ps       +384.9 ps       +14.8 ps      +14.8 ps
shift    FF      +513.3 ps       +513.3 ps       +8.9 ps       +8.9 ps
=======  ======  ==============  ==============  ============  ============

The paths that start or end at a bank pin move by up to 6.1 ps of hold and
26.7 ps of setup. The least slack among them is the hold of a bank output at
FF, +42.5 ps in run 41 against +44.7 ps in run 40. The minimum period of
the bank's clock pin at SS falls from 847.8 to 839.8 ps, so its margin at
the top rises from +3.2 to +11.2 ps.

The LEF and Liberty views and the pin tables of both levels are also
committed under ``views/``, each with its generator named in its first
line. ``make views`` refreshes them from the built files after a new final
layout, and each level's whole sign-off run checks that the committed
views equal those built.

``make handoff`` reads the assembled GDS back (``checks/gds_readback.py``).
Every cell has a layout except the two SRAM abstracts, which are listed.
The outline and the name, position and orientation of each bank are checked
against the top's final DEF, and each bank cell against the bank's own GDS.
The merge keeps the bank's copies of the kit's cells and vias under names
with a ``$1`` suffix (152 cells), and the check shows that each equals the
top's cell of the same name.

The hand-off SDC files are plain SDC and need no part of the sign-off
command. Each holds the text of the level's constraints without the line
that sources the command's SDC procedures, and each port budget names its reference
register by its clock pin (``-reference_pin``): the register whose clock
arrival lies nearest the mean arrival at the level's registers. The
register is chosen in an OpenROAD timing session of one mode and corner
that reads the level as the sign-off command's timing does: the netlist,
the SPEF and the register libraries of the command's extraction run, the
macros and the bank by their Liberty views. So each written register is the
one that the sign-off timing of that mode and corner counts from. Where SS,
TT and FF choose the same registers, a mode has one file,
``<level>.<mode>.sdc``. Otherwise it has one for each corner,
``<level>.<mode>.<corner>.sdc``, which the chip reads in its timing of that
corner only. Each grade has its own files, with its core period written
in by value: ``<level>.*`` at 851 ps and ``<level>_1250.*`` at 800 ps, the
names of the grades' sign-off configurations. The manifest lists every
file that a release writes. The first line of each file names the corner
that chose its registers. ``make check-handoff-sdc`` times each file
against the level's constraints in the same kind of session and holds each
reference to the one in the sign-off timing's record of the constraints.
The run record *Plain hand-off constraints* gives the registers and the
port groups' slacks.

Views of earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 replaces every view of both levels again: the layouts are made
against 800 ps, with LVT clock trees and the bank gates' early term
registers, so the netlists, GDS, SPEF, Liberty views and spare tables
differ from release 1.2's, while the LEF views and pin tables equal release
1.1's. One set of views serves both grades; only the hand-off SDC comes
in one set a grade. Releases 1.2 and 1.2.1 are rebuilt from their commits,
aafc586 and 1d1d09d, with ``make handoff`` (release 1.2.1: ``make
eco-handoff``) in a clone of that commit.

Release 1.2 replaced every view of both levels: the layouts are new, with
spare cells, so the netlists, GDS, SPEF, Liberty views and spare tables
differ from release 1.1's, while the LEF views and pin tables equal them
(see below). The views of releases 1.0.1 and 1.1 are rebuilt from their
commits, 1c8fc84 and ec4ca04, with ``make handoff`` (release 1.1:
``make eco-handoff``) in a clone of that commit. Release 1.1's top was an
ECO of release 1.0.1's, with the banks of release 1.0.1.

Release 1.2.1 was a fix in metal on release 1.2's layouts, with the bank
and its views of release 1.2. Its top's views were built by ``make
eco-handoff`` under ``build/handoff/meander_btb_eco/`` and committed under
``views/meander_btb_eco/`` in its commit. Only the masks V1, M2, V2 and M3
of its top differed from release 1.2's, and its spare table lacked the two
spares that the fix used.

Integration contract
--------------------

Releases 1.2 and 1.3 lay out both levels again, but the ports, pin shapes, pin order
and outline of each level stay those of release 1.1, so the chip's
floorplan and its wiring to the block carry over unchanged. The LEF views
and pin tables of release 1.1 are kept under ``views/release_1.1/``, copied
unchanged from that release's committed views of ``btb_bank`` and of the
ECO's top, whose cell is ``meander_btb``.

``checks/contract.py`` compares a level's LEF view and pin table with those
of release 1.1 and prints a line for each item, which passes only when the
two are equal.

==================  ==========================================================
Item                Held to release 1.1
==================  ==========================================================
``outline``         the macro's name, size, origin, class, foreign cell and
                    symmetry
``pins``            the set of pins, the supply pins included
``pin_directions``  the direction and use of every pin
``pin_shapes``      the layer and rectangle of every shape of every port of
                    every pin, in any order within the pin
``pin_table``       the direction, edge, layer and position of every port in
                    the pin table
``pin_order``       the order number and port of each row of the pin table,
                    row by row
==================  ==========================================================

A failed item names the first pin or row that differs, with its value in
release 1.1 and in the checked view. Comment lines, such as the first line
that names the generator, are not compared. The obstructions are read but
not compared. A missing file, or a statement or row in it that the check
does not read, such as an antenna statement inside a pin, fails every item
that the file feeds, and the line of the failure names the statement.

``make check-contract`` checks the hand-off views under
``build/handoff/<level>/``, or under the folder that ``CONTRACT_BUILT``
names, and ``make signoff`` runs it after the sign-off runs. It reads the
views as they are and builds none. ``make check-contract-committed`` checks
the committed views under ``views/<level>/``, needs no build and runs in
CI. The committed views of both levels are those of release 1.0.1, and
they pass every item, because they differ from those of release 1.1 only
in the line that names the generator.

``make check-bad-contract`` runs the check on the bad inputs below and
passes only when each fails on exactly the items given. It runs in CI. The
transforms of ``tests/cases/`` are applied to copies of the bank's views of
release 1.1 under ``build/checks/contract/``.

=============================  ===========================================  ===================================
Bad input                      Fault                                        Items that must fail
=============================  ===========================================  ===================================
``contract_moved_pin.sed``     ``lk0_block[10]`` moved by one M5 track      ``pin_shapes``, naming
                               (0.048 um) east along the bank's north edge  ``lk0_block[10]`` with its old and
                                                                            new rectangle
``contract_swapped_rows.awk``  rows 13 and 14 of the bank's pin table       ``pin_order``, at row 13
                               swapped
``contract_antenna.sed``       an antenna statement inside the bank's pin   the four items of the LEF view, as
                               ``trn_done``                                 not evaluated
no file                        a pin table that does not exist              ``pin_table`` and ``pin_order``, as
                                                                            not evaluated
=============================  ===========================================  ===================================

Port budgets
------------

The budgets of the top's ports are given in *Meander-BTB specification*,
"Top port budgets". They count from the mean arrival of each clock at the
block's registers. The chip must deliver each input within its budget and
take each output within its budget, with inputs driven as by a BUFx2 cell
of the RVT library and outputs loaded by about 10 fF. The minimum delays
are 0. The test ports are timed in ``shift`` only.

The bank ports are internal to the block. Their budgets are given in
*Meander-BTB specification*, "Bank port budgets", and the generated
document *Bank partition budgets* gives for every copy the shares of the
cycle that the flat timing run measured. The chip needs them only for a
flat analysis across both levels.

Clocks
------

=============  =========  =====  ==================================================
Clock          Period     Edge   Source
=============  =========  =====  ==================================================
``clk``        851 ps     west   the core clock (1.175 GHz); 800 ps (1.25 GHz) in
                                 the faster grade
``ahb_clk``    1.25 ns    east   the 800 MHz fabric clock
=============  =========  =====  ==================================================

The two clocks need no phase or frequency relation. The block handles
every crossing between them itself, so the chip's constraints should treat
them as asynchronous. In scan shift both clocks run at 10 ns (100 MHz).
The block divides and generates no clock, and it gates its own clocks
internally.

The block's Liberty gives the insertion delay of each clock from its pin to
the registers, and the chip's tree must allow for it. For ``clk`` the flat
timing of the final layouts puts the mean arrival at the registers about
497 ps after the pin at SS and 272 ps at FF (*Meander-BTB floorplan*,
"Clock").

Resets
------

``rst_n`` and ``ahb_rst_n`` are active low and sampled at the rising edge
of their own clock. Each must be released synchronously to its clock,
within the input budget of its port.

==============  ===========  ==================================
Reset           Clock        Minimum length
==============  ===========  ==================================
``rst_n``       ``clk``      16 cycles (13.6 ns)
``ahb_rst_n``   ``ahb_clk``  16 cycles (20 ns)
==============  ===========  ==================================

The lengths cover the synchronizers that carry each reset to the other
domain, the reset pipeline to the banks and the handshake of an AHB access
(*Meander-BTB specification*, "Resets"). The two resets are independent.
Either can be asserted alone at any time, and the other domain goes on.

After ``rst_n`` rises, no window is transferred until fetch presents a
front-end redirect, which it may do in the first cycle. ``trn_ready``
stays low until the second-level sweep after reset has ended. While the
core is in reset, every AHB transfer ends with ERROR. Because the AHB side
sees the core reset through a synchronizer, an access started up to three
``ahb_clk`` cycles after the core reset ends may still end with ERROR.
After ``ahb_rst_n`` rises, an AHB transfer may start in the first cycle and
is held in wait states until the core domain can take it. The behaviour of
each port during and after each reset is given in *Meander-BTB interface*,
"Resets".

Fetch unit
----------

The fetch unit must meet the following.

* ``fe_ready`` high in a cycle means that fetch can take a window in the
  next cycle. A window can still be transferred in the cycle in which
  ``fe_ready`` falls, so fetch must lower it while it has room for one
  more window.
* A window is transferred in every cycle in which ``win_valid`` is high.
  Fetch must take it then, because the window is not offered again.
* Fetch must take a report on ``win_chk1_*`` and ``win_chk2_*`` in every
  cycle, whatever ``fe_ready`` is. Both ports can report, for different
  windows, in one cycle. Windows are numbered modulo 8 by ``win_id``.
* On a redirect report for window *n*, fetch must discard window *n* and
  every window transferred after it before the report, and refetch from
  the corrected window, which restarts at window *n*'s start. Those
  windows are never reported. The corrected window follows in the same
  cycle when ``fe_ready`` was high in the cycle before.
* After a front-end redirect in cycle *c*, fetch must discard the windows
  transferred up to cycle *c* that were not reported before cycle
  *c*\ +1. They are never reported, and no window is transferred in cycle
  *c*\ +1.
* Fetch uses ``win_a_end`` and ``win_b_end`` to drop the instructions
  after a predicted taken branch in blocks A and B.
* After reset, fetch starts the window stream with a front-end redirect.

Retire
------

Retire presents training requests with ``trn_valid`` and ``trn_data``, and a
request is accepted at each edge at which ``trn_valid`` and ``trn_ready``
are both high. Reserved bits must be 0, and a request with an undefined
operation or a nonzero reserved bit is accepted and dropped. The request
format is given in *Meander-BTB interface*, "Training". The budget of the
training port allows for retire on the far side of the core.

AHB master
----------

The block is an AHB-Lite slave with 32-bit data and a 12-bit address
space. The fabric decodes ``ahb_hsel`` and connects ``ahb_hready`` to the
bus's ready, as AHB-Lite requires. The master must expect the following.

* Only word transfers to the mapped addresses are accepted. Any other
  size, an unmapped address, or a transfer while the core is in reset ends
  with a two-cycle ERROR response and has no effect.
* Each transfer is held in wait states while it crosses to the core
  domain and back, so every access takes several ``ahb_clk`` cycles.
* An access that ended with ERROR is never performed later.
* A flush is started by writing ``FLUSH`` and is finished when
  ``FLUSH.busy`` reads 0.

The registers are given in *Meander-BTB interface*, "Control registers".

Scan
----

Scan is full. Every flip-flop is a scan flip-flop, and every clock gate
passes the clock while ``scan_en`` is high. The chip's test controller
connects 17 chains through ``scan_in[16:0]`` and ``scan_out[16:0]``, and
drives ``scan_en``.

==========  ===========  ==============================================  ================
Chains      Clock        Path                                            Flip-flops
==========  ===========  ==============================================  ================
0 to 15     ``clk``      ``scan_in[i]``, a segment of the top, a lockup  2,752 to 2,754
                         latch, one chain of each of the four banks,     each
                         ``scan_out[i]``
16          ``ahb_clk``  the AHB domain of the top                       78
==========  ===========  ==============================================  ================

A chain on ``clk`` holds a top segment of 286 or 287 flip-flops and four
bank chains of 616 or 617 flip-flops, each bank chain ending in a lockup
latch, so its output changes half a period after the rising edge. The 17
chains hold 44,136 flip-flops, 44,058 on ``clk`` and 78 on ``ahb_clk``.
The lengths were traced on the final databases, and ``make scan-shift``
shifts through every chain.

==========  ===========  ==========================================
Mode        ``scan_en``  Clocks
==========  ===========  ==========================================
``func``    0            ``clk`` at 851 ps (800 ps in the faster grade),
                         ``ahb_clk`` at 1.25 ns
``shift``   1            both at 10 ns
==========  ===========  ==========================================

In ``shift`` the scan ports have 3 ns of input and output delay on the
chip's side. In functional mode the chip must hold ``scan_en`` at 0, and
the scan inputs are static.

Power
-----

The block has one supply pair, VDD and VSS, and its timing holds from
0.63 V at the slow corner to 0.77 V at the fast corner. Its grid is fed at
bump sites on a 50 um pitch for each rail over the whole outline, 30 sites
a rail.

=====  ===============================  ====================  ===========
Rail   Columns (x, um)                  Rows (y, um)          Pad
=====  ===============================  ====================  ===========
VDD    13.0 + 50 *k*, *k* = 0 to 5      25.55 + 50 *k*,       16 x 16 um
                                        *k* = 0 to 4
VSS    38.0 + 50 *k*, *k* = 0 to 5      as for VDD            16 x 16 um
=====  ===============================  ====================  ===========

The static drop limit of 3% of VDD is shared between the levels. The top
has 2% of it, from the bump sites to the banks' supply pins and to its own
cells, and the bank has 1%, from its M6 supply pins to its cells. Every
SRAM counts 3 mW.

===============  ======  =======================================  ===========================
Level            Share   Worst drop                               Source
===============  ======  =======================================  ===========================
``meander_btb``  2%      1.87% of VDD, 1.84% of VSS               sign-off IR check, run 36
``btb_bank``     1%      0.75% of VDD, 0.74% of VSS               sign-off IR check, run 36
===============  ======  =======================================  ===========================

The run numbers are those of the run table (*Runs*). The block's 3% counts
from the bump sites, so the chip's grid must deliver VDD and VSS at every
site, on the block's M9 straps under each pad (2.2 um wide, 6.4 um apart
for each rail), with the chip's own drop up to that point counted outside
the block's budget. The sign-off power check of run 36 measured 202.6 mW
for the whole block on the bench's workload, about 320 mA at 0.63 V. That
figure rests on the SRAMs' abstract views and is an estimate.
