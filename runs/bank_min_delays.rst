Minimum delays of the bank ports
================================

The bank's constraints gave every input and output a minimum delay of 0
from the mean clock arrival at its registers. Hold repair therefore padded
each input path against a top that had no delay, and 459 of the bank's
1,781 hold buffers lay on paths from the input pins, with 56 more on paths
to the outputs. On the routed bank three of them made an input path miss
setup, which the ECO stage then took back (``bank_eco.rst``).

Derivation
----------

Flat timing of the layouts of both levels (runs 22 to 24) was read at FF
by ``checks/partition_paths.tcl`` in the flat session, and
``checks/partition_budgets.py`` took for every port group the least delay
that the top gives it over all four copies. For an input that is the
earliest arrival at the bank's own cells behind the pin, counted from the
mean clock arrival at that copy's registers. For an output it is what the
top adds behind the bank's driver, net of its capture clock and hold time.
The least figures were:

=============  ===  =============  ========  ============
Group          Dir  Least (ps)     Copy      Minimum (ps)
=============  ===  =============  ========  ============
lookups        in   32.8           u_bank0   20
training       in   20.8           u_bank1   10
control        in   27.2           u_bank3   15
reset          in   27.6           u_bank3   15
responses      out  30.7           u_bank2   20
training done  out  36.0           u_bank0   25
status         out  36.2           u_bank1   25
=============  ===  =============  ========  ============

Each minimum is the least figure less the larger of 20% of it and 10 ps,
rounded down to 5 ps. The bank alone launches its inputs from the early
clock arrival of its reference register, 11.7 ps before the mean at FF, so
it already sees its inputs earlier than the flat run does. The margin is
for a top rebuilt against the new bank views and for the 4 to 6 ps by which
hold can read worse flat than in the bank alone. Flat timing in mode
``shift`` gave the same least figures, so both modes carry the same
minimums. The first layout with them in mode ``func`` only (run 25) failed
the bank's hold in ``shift`` by 7.9 ps (``ctl_flush`` to ``flush_q``), because
hold repair sees mode ``func`` alone.

Results
-------

The bank and then the top were built again with the minimums (runs 26 and
27), and flat timing read both (run 28).

====================================  ==============  ==============
Figure                                before          after
====================================  ==============  ==============
bank sign-off setup (func, SS)        +3.8 ps         +7.9 ps
bank sign-off hold (worst mode)       +4.1 ps (FF)    +7.1 ps (shift, SS)
bank sign-off hold (func, FF)         +4.1 ps         +9.5 ps
bank flow setup at route              -2.8 ps         +3.2 ps
bank hold buffers                     1,781           1,601
bank hold buffers on input paths      459             353
bank hold buffers on output paths     56              0
ECO stage removals                    1               0
top sign-off setup (SS)               +38.5 ps        +28.9 ps
top sign-off hold (FF)                +5.9 ps         +8.9 ps
top hold buffers                      2,202           2,390
flat setup, func SS                   +19.3 ps        +11.2 ps
flat hold, func FF                    +6.3 ps         +8.5 ps
flat hold inside each copy, func FF   +13.5 ps        +12.8 ps
flat hold across u_bank0..3, func FF  +49.7 to +54.6  +42.6 to +59.0
====================================  ==============  ==============

The worst setup of the bank is now inside the first level
(``u_l1.choice_select[13]`` to ``u_l1.write_line[36]``), not at an input
port. The ECO stage found no path that misses setup, so it removed nothing
and wrote a database whose DEF equals the routed one. It stays in the flow
for the next layout whose routed wires make a padded path late.

The minimums did not take every hold buffer off the input paths. The bank
alone still launches an input at the early arrival of its reference
register and captures it at the late arrival of the port register, about
26 ps apart at FF, and a minimum of 10 to 20 ps does not cover that. The
four copies lost 720 hold buffers together and the top gained 188, of
which 13 lie on paths from the bank outputs (57 in place of 44) and none
on nets into the bank pins. The rest are spread over the top's own paths,
and this record does not establish their cause.

A second build in which the output minimums followed this run's flat
figures (responses 10 ps, training done 25 ps, status 5 ps, runs 29 to 31)
passed the sign-off checks of both levels (bank +8.2 ps setup, +12.9 ps
hold, top +36.4 ps and +7.3 ps) but failed flat timing on the top's ports::

    FAIL setup/func/SS  -8.6 ps, reset_n$_DFF_P_/QN to trn_ready
    FAIL hold/func/FF   -12.1 ps, fe_redirect_pc[46] to u_issue.fe_pc[46]$_DFFE_PP_/D

Its top's clock tree came out about 100 ps longer (latency 320 to 670 ps
in place of 221 to 554 ps), which put the top's registers 52 ps after the
banks' port registers at SS, and it took 3,519 hold buffers. The top's own
sign-off counts its port budgets from its own registers and passed. Flat
timing counts them from the registers of both levels. The minimums of
this record were therefore kept, and their build was repeated exactly
(runs 32 to 34).

Open points
-----------

- With these layouts the top gives ``sts_sweep`` only 18.0 ps behind the
  pin in ``u_bank1`` and the responses 20.6 ps in ``u_bank2``, against
  minimums of 25 ps and 20 ps. The top's own analysis holds its capture
  registers against the bank's timing view, so nothing in the top keeps
  an output minimum. Flat hold on these paths is +45.7 ps and +42.6 ps.
- The top's clock tree moved by about 100 ps between two builds that
  differ only in the bank's output paths. Only flat timing shows that.
- The scan ports keep a minimum of 0, and their hold was not derived.
