Bank ECO on late hold buffers
=============================

After the stage reports were extended, the rerun bank routed with a setup
slack of -2.8 ps in the flow's timer (run 11). The path was an input port
with three hold buffers that hold repair had placed before routing::

    596.0  941.7 v input external delay
     42.4 1051.4 v hold3930/Y (BUFx4_ASAP7_75t_R)
     42.0 1093.4 v hold3931/Y (BUFx4_ASAP7_75t_R)
                  -2.8   slack (VIOLATED)

The same end had 26.2 ps of hold slack at FF, where each buffer gives
17 ps. The repair after routing could not remove the buffers without
breaking hold margin in its own estimate.

A new ECO stage on the routed database removes, on each path that misses
setup, the hold buffer nearest the register, when the path's hold slack at
the fast corner exceeds that buffer's delay there by the hold margin
(5 ps). It removed one buffer and routed one net again.

==================  ==========  ==========
Figure              route       ECO
==================  ==========  ==========
flow setup (SS)     -2.8 ps     +1.6 ps
flow hold           +4.6 ps     +3.1 ps
sign-off setup SS   not run     +3.8 ps
sign-off hold FF    not run     +4.1 ps
==================  ==========  ==========

The sign-off figures are from ``--only slack,clocks,electrical`` on the
ECO's layout (run 12). The hold margin of 4.1 ps is below the 4 to 6 ps
by which hold inside a block can read worse in flat timing.
