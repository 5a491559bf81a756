Loadable event counters as an ECO
==================================

Release 1.1 lets software load an event counter: a write to offsets 0x010
to 0x03c loads the written value, where release 1.0.1 cleared the counter,
and the events of that cycle are dropped. Only the top changes. The patch in
``eco/`` is applied to a copy of the RTL and synthesized to
``build/eco/synth.v``, and the stage ``flow/stages/functional_eco.tcl``
(``make meander_btb_eco``) takes that netlist into the released top's final
layout, ``build/meander_btb/finish.odb``. Its output is
``build/meander_btb_eco/``, and ``signoff/meander_btb_eco.toml`` judges it
with the top's locked limits, a ``[frozen]`` table against the released DEF
and its own targets.

The stage pairs registers by name. The 384 counter registers and the write
data registers take their fan-in cones from the new netlist. Of these, the
28 registers ``u_ahb.req_wdata[31:4]`` are new, since the released synthesis
had dropped the bits that nothing read. A gate of the new cones is matched
by structure with the signals that the released layout already carries,
through its buffers and inverter pairs. Where such a signal exists, the new
gate takes it from the net that serves the register soonest, and otherwise
the gate is built. The released cones then drive nothing and are removed.
The new cells are placed with every released cell locked and repaired with
every unchanged net and released cell held. Only the nets whose pins changed
are routed again, and fill and the GDS follow as in the final stage.

The new flip-flops are scan flip-flops on ``ahb_clk``. They join chain 16,
the chain of the AHB slave, as one run after ``u_ahb.read_data[9]``, which
lies nearest to them. The scan plan keeps its one chain for that clock, so
no port is added and no chain crosses between clocks, and the chain still
ends on the flip-flop where it ended before. The new flip-flops take
``scan_en`` through two buffers of their own, and their clock from two
copies of a leaf branch of the ``ahb_clk`` tree, fed where the released
branch is fed.

Three attempts on the way failed. With the new cells placed only at the mean
of their neighbours, 1,545 cells fell within a few microns of each other
beside the counters, and detailed routing ended with 10,317 violations. An
incremental global placement of the new cells alone cured it. The
constraints name the crossing's registers by pattern, so until they were
read again after the edit, the new write data flip-flops had no false hold
path into the core, and repair met 339 hold ends of down to -283 ps.
Signals taken from the net nearest to the counters came out of a chain of
four inverters, and setup fell to -169.5 ps in the flow. The choice by
arrival plus 1 ps for each micron of wire replaced it. Run 61, the
sign-off timing of an earlier layout, failed ``electrical`` on 23
``ahb_hwdata`` ports that met logic with no buffer, because repair had taken
out the new port buffers, and read hold +6.9 ps at FF, because the new
flip-flops loaded released leaves of the clock tree. The port buffers are
now held through repair, and the new flip-flops hang on leaves of their own.

=============================  ================  ================
Figure                         release 1.0.1     ECO
=============================  ================  ================
flow setup (SS)                +23.7 ps          +18.0 ps
flow hold (FF)                 +9.2 ps           +7.6 ps
sign-off setup, func SS        +28.1 ps          +25.0 ps
sign-off hold, func FF         +8.9 ps           +9.4 ps
sign-off setup, shift SS       +129.9 ps         +77.7 ps
cells added                    n/a               1,724
cells removed                  n/a               1,350
cells resized or moved         n/a               0
nets routed again              n/a               3,866
standard cell area             3,296.6 um2       3,504.6 um2
wire length                    266,991 um        274,428 um
vias                           220,500           237,752
router violations              0                 0
power, workload at SS          202.72 mW         202.77 mW
static IR drop, VDD and VSS    1.87%, 1.84%      1.87%, 1.84%
scan flip-flops, chain 16      44,101, 50        44,129, 78
=============================  ================  ================

The release's timing figures are run 60, the sign-off timing of the
released top with its current constraints, its power and drop are run 69,
and its layout figures are those of run 37, whose layout the release keeps.
The ECO's flow figures are the stage's reports. Its sign-off figures are
runs 62 (timing, frozen and goals), 64 (layout) and 68 (power and drop
with each bank at the power of its own run). Cells added and removed, nets
routed again and moved or resized cells are the ``frozen`` check's figures.
The stage itself routed 2,434 nets again, and 76 more after its repair, and
the check also counts neighbours that the router moved. The worst setup path
is now ``u_csr.count[286]``, at 18.0 ps in the flow, on a counter whose new
next-state logic is deeper than the released one. The worst hold path is
still an AHB input, ``ahb_haddr[2]`` into ``u_ahb.req_addr[2]``. In mode
``shift`` the worst setup path is the bounded crossing from
``u_ahb.req_addr[5]`` into the counters. The drop lies under ``u_bank1`` in
both layouts.

Each run below is the sign-off command on ``signoff/meander_btb_eco.toml``,
unless the table names another configuration or the own checks.

======  ====================================  ===============================
Run     Checks                                Result
======  ====================================  ===============================
60      timing of ``meander_btb``             pass
61      timing of an earlier ECO layout       electrical fails on 23 ports
62      timing, frozen, goals                 timing, frozen and the ECO's
                                              seven goals pass, the limits'
                                              goals on the bench and the die
                                              get no figure
63      logic: size, structure, crossings,    pass
        equiv, rtl, frozen
64      layout: placement, grid, routing,     pass, antenna not applicable
        macros, power, ir                     (the kit has no antenna rules)
65      own checks: scan shift of the ECO's   17 of 17 chains and 44,129
        netlist, its bad input, reset         flip-flops pass, the released
        simulation                            netlist fails as it must, no
                                              control output is unknown
66      bench, coverage, gatesim              ``test=ahb`` fails on the RTL
                                              and on both netlists
67      whole run of ``btb_bank``             PASS
68      power, ir, levels, lock, design,      pass but for goals and record
        size, goals, record
69      power, ir, levels of ``meander_btb``  pass
70      decks: drc, lvs                       pass, DRC on the command's
                                              sample of 162 of 806 windows
======  ====================================  ===============================

Run 66 fails because the bench still expects a write to clear a counter::

    ERROR 1416564 ns cycle 1664: CNT_WINDOWS reads 914544458, expected 0 to 0

The RTL, the synthesized and the final netlist fail alike, and every other
test passes on all three, so the layout keeps the patched function. The
bench and its model need the change too.

The bank's GDS in the build is not the one that the bank's run of release
1.0 judged, so ``levels`` failed and the top's power left the banks out.
Run 67, a whole sign-off run of the unchanged bank on its present GDS,
passed, and runs 68 and 69 count each bank at its 46.16 mW. In run 68
``record`` has no row for this configuration in ``runs/signoff.csv``, which
only a recorded whole run writes, and the goals on the bench and the die
again get no figure. DRC found nothing in its windows, and LVS, which on
ASAP7 traces the GDS's metal to the cells' pins, passed.

Neither a whole sign-off run of the ECO, the mutants, its hand-off views
nor flat timing across the ECO and the banks was run. Whether DRC's sample
of windows covered every changed area was not established.
