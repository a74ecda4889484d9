top-route-2: the top detail-routed
==================================

The detailed route stage ran again on the database of top-groute-2, with the
antenna script's diode names continuing after those of the global route
stage (record top-route-1). It repeated the first run's route and repair
exactly, with the same 14 threads: the first detailed route converged to no
violation, the extraction read the same figures, and the repair again
inserted 47 buffers, resized 76 cells and added 371 hold buffers, with
3,024 nets routed again::

    wns_slow_ns -1.112
    hold_fast_ns -0.125
    latency_slow_max_ns 5.55
    final |       0 |      76 |        0 |      0 |     0 |    +0.0% |   -0.047 |     -133.0 |       -0.0 |      3 | u_boundary/u_multiplier_1/high_low\[18\]$_DFFE_PP_/D

The antenna rounds then put diodes beside the marked gates and routed again
three times, 59 nets to 9, 2 and 1::

    drc 0
    antenna_nets 1
    antenna_rounds 3
    unrouted 0

The net left is the clock leaf net ``clknet_8_153__leaf_clk_regs``, which
also failed on the guides in top-groute-2. Its diode sits beside the marked
gate each round, and one diode a round is not enough there.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-groute-2
     - top-route-2
   * - Router markers
     - not routed
     - 0
   * - Antenna nets
     - 2 on the guides
     - 1
   * - Setup, slow (ns)
     - -0.527 (global route estimate)
     - -1.112 extracted before the stage's repair, -0.047 after it (sizing,
       on the stage's extraction)
   * - Latest clock arrival, slow (ns)
     - 6.00 (global route estimate)
     - 5.55 extracted, at ``u_bank_interface_q_5/axi_valid``

The slack after the stage's last route was not measured here. The final
stage that follows extracts the routed database again and reports it.
