Timing margins by class
=======================

The generated ``timing_classes.rst`` lists the ten worst end points of each
class in mode ``func``, flat and in each level alone, on the layouts of
runs 32 and 33 (``bank_min_delays.rst``). The figures below are the flat
ones, setup at SS and hold at FF, unless a level alone is named.

======================  ==========  ==========  ==============================
Class                   Setup (ps)  Hold (ps)   Worst flat paths
======================  ==========  ==========  ==============================
top port to register    +16.0       +9.3        ``trn_data`` into the training
                                                queue, ``ahb_hwdata`` into the
                                                AHB request register
crossbar request        +180.3      +46.4       ``lookup_start`` into
                                                ``lk0_block_q``, ``ctl_flush``
                                                into ``flush_q``
bank response           +197.5      +42.6       ``rsp0_l2_line`` into
                                                ``second_slots0``
first-level selection   +11.2       +20.4       ``choice_select`` and
                                                ``choice_data`` into
                                                ``write_line``
SRAM                    +40.7       +18.0       region SRAM address, bank
                                                SRAM write data
zero-bubble loop        +46.5       +23.7       ``fe_pc`` into the lookup
                                                copy, staged check into the
                                                table
scan                    +52.3       +8.5        lockup latch to ``scan_out``,
                                                ``scan_in`` to the first SI
other                   +45.1       +12.0       event pulses into the
                                                counters, check delay line
======================  ==========  ==========  ==============================

What limits each class:

- Top ports. Setup is set by the training input budget of 465 ps, which
  leaves about 360 ps for the queue register and the clock gate enables
  behind ``trn_valid``. Hold is set by the minimum input delay of 0 on the
  AHB and front-end inputs, which reach their pin registers through a
  buffer and a short wire.
- Crossbar request. Setup leaves 180 ps because the top uses 440 to 470 ps
  of its 596 ps share, so the bank's input budget, not the path, is what
  binds the bank alone. Hold is set by the top's control registers in
  ``u_xbar``, which sit close to the bank pins. The bank alone reads 8.2 ps
  there, against its minimum input delay of 15 ps.
- Bank response. Both checks have wide margins flat. The bank alone is
  limited at SS by ``u_sweep.active`` to ``sts_sweep`` (17.5 ps).
- First-level read selection. This is the worst setup path of the design
  and of the bank alone. The one-hot set choice of a fill
  (``choice_select``) selects the tags and valid bits of its set from all
  32 sets, and the duplicate check on them enables ``write_line``. Hold is
  set by ``choice_data`` into ``write_line``, with no logic between them.
- SRAM. Setup is set by the region SRAM's address from the check pipeline,
  with the SRAM's setup time derated by 10%. Hold is set by the bank SRAM's
  write data, whose hold time needs buffers at every input.
- Zero-bubble loop. The one-cycle loop from ``fe_pc`` through the table
  compare to the lookup copy keeps 46.5 ps. Its hold is set by the staged
  check results that are written back into the table.
- Scan. In mode ``func`` the scan outputs carry a token budget of 10 ps
  behind a lockup latch that opens on the falling edge, which sets setup.
  Hold is set by ``scan_in`` with a minimum delay of 0 into the first scan
  input of a top chain, which is the worst hold of the flat run.
- Other. Setup is set by the event pulses of ``u_train`` into the 32-bit
  counters of ``u_csr``. Hold is set by the check unit's delay line, whose
  stages are register to register with no logic.
