top-whole-3: whole sign-off run of the top after the closing ECO
================================================================

``signoff run signoff/brookite_dpd.toml -j 11 --record --out
build/signoff/top-whole`` ran on the final database and GDS of
top-closure-1 with the configuration of commit 045fcf8. It took 1 h 41 min,
set by the DRC check (6,064 s), and ended::

    SIGNOFF FAIL brookite_dpd (not signed off): 25 passed; failed:
    crossings, antenna, electrical; open: size, slack

crossings, antenna and electrical failed only on their pending rows::

    fail pending/*: nothing fails under the pending row brookite_dpd:crossings: remove the row

The rows are removed. The two items that stay open::

    fail cells: 77359 cells (at most 51000), buffers and ties aside; 34000 planned
    fail setup/func/slow_1p08V_125C: -0.21934 ns (at least 0),
      u_boundary/step[1]$_DFFE_PN0N_/Q to u_boundary/u_multiplier_1/high_low[8]$_DFFE_PP_/D;
      7 of 20853 endpoints miss, by 0.5678 ns in all

.. list-table::
   :header-rows: 1

   * - Item
     - top-whole-2
     - top-whole-3
   * - setup, functional, slow
     - -0.651 ns, 503 endpoints (TNS -139.9 ns)
     - -0.219 ns, 7 endpoints (TNS -0.568 ns)
   * - hold, functional, fast
     - pass (+0.001 ns)
     - pass (+0.016 ns)
   * - electrical
     - 12 slew, 6 capacitance, 1 fanout
     - pass
   * - antenna
     - one clock leaf net
     - pass
   * - crossings
     - open (the ``cfg_clk`` reset synchronizer's first stage fed a lockup
       latch, top-netlist-2)
     - pass
   * - structure, equiv, rtl
     - configuration before the netlist entries
     - pass
   * - DRC, LVS
     - clean, clean
     - clean, clean
   * - IR drop, power
     - 0.142%, 291 mW
     - 0.142%, 291.3 mW

Every other item passes, hold and the shift mode among them. The rtl check
notes that 12 of 34,033 compare points rest on 20,000 random cycles rather
than a proof. DRC did not check density, and the tile and SRAMs are black
boxes in DRC and LVS (the tile passed in tile-whole-2). The IR drop of both
levels added is 0.215% (``make ir-drop-sum``).

The cause of the setup miss and the next step are in top-closure-1: a chain
of 15 single-drive rebuffers that the closing ECO's second round added, which
the ECO stages do not yet remove.
