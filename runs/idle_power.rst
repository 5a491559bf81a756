Idle-to-full power
==================

Run 8 read 23.1% for one bank. The bank's clock pin in the idle span never
toggles, and its switching power there was zero, yet flip-flop and clock
internal power stood at 0.59 mW. The power session kept the SDC's clocks,
so every clock pin took the clock's period whatever the dump showed. The
check now deletes the clocks after reading the constraints, so clock pins
take their activity from the dump, and it runs on a netlist with its clock
tree, since a placed clock net with one driver for hundreds of registers
has a slew (up to 11 ns) that overprices them.

With that, on the clock-tree netlists of the RTL before the top's gates
(run 14, SS, SRAMs left out and taken as 3 mW each, an estimate):

==========================  ==============  =======
Level                       idle / full     ratio
==========================  ==============  =======
bank ``u_bank0``            0.103 / 5.200   2.0%
top                         4.290 / 7.870   54.5%
whole design                4.702 / 28.670  16.4%
==========================  ==============  =======

In the top's idle span 1,862 clock pins toggled each cycle: 290 buffers of
the root tree (2.54 mW) and about 1,300 registers on the free-running
clock (1.50 mW), of which the event counters took 0.44 mW. The counters,
the check unit's delay line, the issue unit's lookup copy, the training
queue and the crossbar's control registers now have clock gates whose
enables are registers, which leaves 82 registers on the free clock. The
ratio with these gates is measured by the power check of the whole-run
netlists and is given in the README.

On the final netlists of runs 15 and 18 (run 19), the whole design idles
at 2.511 of 30.780 mW of standard-cell power, 8.2% against the limit of
15%. A bank idles at 0.150 of 5.820 mW (2.6%), and the top at 1.911 of
7.500 mW, a figure only, since the limit holds for the block.
