top-closure-1: closing ECO stage on the ECO database
====================================================

The new stage ``5_closure`` ran ``flow/common/eco.tcl`` with the edits of
``flow/top/closure.tcl`` on the database of top-eco-1, at fourteen threads
(``make top-closure`` with ``make -o`` on the earlier stages and the tile
views), and ``make top-gds`` then made the final database, parasitics and
GDS from it. The ``5_eco`` database was kept: its script moved into
``flow/common/eco.tcl`` and ``flow/top/eco.tcl`` with the same commands in
the same order, and was not run again. Setup figures are at the slow corner
and hold figures at the fast corner unless named.

What the stage does
-------------------

Its first round makes these edits before the repair, from the findings of
top-whole-2 and the project's neighbour check:

* Two virtual clocks join the session for the repair only. ``neighbour_in``
  at 5.2 ns launches the ``cap_`` and ``coef_ready`` inputs, and
  ``neighbour_out`` at 2.541 ns (5.1 ns scaled by the fast corner's mean
  arrival, 1.861 against 3.888 ns, plus 0.1 ns) captures the outputs for
  hold. The committed SDC is unchanged.
* The ``cfg_clk`` reset synchronizer's first stage now precedes its second
  stage in chain 0, and the lockup latch ``lockup_0_462`` takes its data
  from the second stage.
* ``u_core_reset/front_copy``, the one clock pin with an antenna
  violation, has a clock buffer of its own.
* Four drivers over their capacitance limit took the next drive strength
  (``wire26495``, ``fanout17933``, ``u_bank_interface_i_3/_169_``,
  ``u_control/bank_read_data[3]``), and ``u_bank_i_5`` ``A_DOUT[22]`` and
  ``u_bank_select/_149_`` got a buffer beside the pin.
* The two reset nets of ``u_core_reset`` that crossed the die (slew to
  3.52 ns) were split into 7 and 8 load groups with repeaters every 700 um.

Nets that the repair changes are estimated from their placement, so the
repair no longer reads its new buffers as free of wires.

Attempts
--------

The first attempt stopped right after the edits::

    [ERROR EST-0104] inconsistent parasitics state

The estimator records database edits once it has estimated anything, and
refuses to repair with such a record open. Every net is now estimated again
after the edits and the extraction read once more, and the nets that the
edits changed keep their estimate. The second attempt completed round 1 and
stopped with the same message at round 2, after the filler cells were
removed and incremental global routing started, with no estimate in
between. The estimate now follows both in every round. The third attempt is this run, and its round 1
reproduced the second attempt's figures exactly.

Results
-------

::

    closure round 0: setup -0.651 ns, hold 0.001 ns, 21 electrical violations
    closure round 1: setup -0.121 ns, hold -0.305 ns, 1 electrical violations
    closure round 2: setup -0.219 ns, hold -0.305 ns, 1 electrical violations
    repaired_nets 1533
    drc 0
    antenna_nets 0
    unrouted 0

The rounds' hold figures include ``neighbour_out``. The one electrical
violation is the fanout of a clock leaf that drives antenna diodes, which
sign-off does not count.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-eco-1
     - top-closure-1
   * - Setup, slow
     - -0.651 ns (TNS -139.9 ns)
     - -0.219 ns (TNS -0.568 ns)
   * - Hold, fast and slow
     - +0.001 ns, +0.163 ns
     - +0.016 ns, +0.171 ns
   * - ``clk`` latency, slow
     - 3.21 to 5.04 ns
     - 3.21 to 5.03 ns
   * - Cells, cell area
     - 108,733, 1,609,021 um2
     - 109,000, 1,612,357 um2
   * - Router markers, unrouted nets, antenna nets
     - 0, 0, 1
     - 0, 0, 0
   * - Neighbour check, slow: input setup, output hold
     - -0.454 ns, -0.512 ns
     - +0.129 ns, -0.206 ns
   * - Neighbour check, fast: output hold
     - -0.301 ns
     - -0.204 ns

The remaining setup paths start at ``u_boundary/step[1]`` and end in
``u_boundary/u_multiplier_1``. The worst passes an ``sg13g2_o21ai_1`` at
0.91 ns slew and then a chain of 15 ``sg13g2_buf_1`` rebuffers
(``rebuffer26756`` to ``rebuffer26769``, 1.6 ns), which round 2's setup
repair added on its estimates. The route stages already remove such chains
(``flow/common/rebuffer_chains.tcl``); the ECO stages do not yet.

Round 1's hold repair reported every endpoint met on its estimates, but
five ``coef_data`` outputs (bits 28, 21, 27, 6 and 32) still missed
``neighbour_out`` by up to 0.305 ns after routing, and round 2 did not
mend them. ``coef_data[24]``, which got two delay cells in round 1, passes
``neighbour_out`` with +0.306 ns.

Own checks on this database: ``make insertion-delay`` passes (3.21 to
5.03 ns slow, 1.55 to 2.51 ns fast), ``make flat-timing`` passes (stall
+1.269 ns, broadcasts +3.815 and +3.156 ns, pivot return +0.057 ns; worst
setup -0.219 ns as in the final report), and ``make port-neighbours`` fails
on output hold at both corners (-0.206 ns slow, -0.204 ns fast, at
``coef_data[28]``).

Not done in this run: removing the rebuffer chains in the ECO stages, and
hold cells for the five outputs. The whole sign-off run of this database is
top-whole-3.
