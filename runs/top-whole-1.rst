top-whole-1: first whole sign-off run of the top
================================================

``signoff run signoff/brookite_dpd.toml -j 6 --out build/signoff/top-whole-1``
ran on the final database and GDS of top-final-1 with the configuration of
commit b06e50b. It took 1 h 50 min, of which DRC took 1 h 47 min, and ended::

    SIGNOFF FAIL brookite_dpd (not signed off): 7 passed; failed: frozen,
    placement, macros, grid, routing, drc, lvs, corners, rebuilt, goals; open:
    gatesim, size, equiv, rtl, structure, crossings, antenna, power, ir,
    parasitics, slack, clocks, electrical, sdc, levels, record

Every failed check failed only on its own pending row, which said the top
had not been run: placement, macros, grid, routing, DRC (no marker; density
not checked; the tile and SRAMs are black boxes), LVS, corners, goals,
frozen and rebuilt (nothing listed for either) pass. The open items fall
into four groups.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - netlist checks (rtl, structure, equiv, crossings, gatesim, power, ir)
     - not run
     - Yosys refused the final netlist: each SRAM clock buffer and its output
       net shared a name (``u_bank_i_0_u_sram_clock``)
   * - parasitics
     - 13 nets partly annotated
     - the same 13 SRAM clock nets
   * - setup and electrical, functional mode
     - -3.838 ns; slew to 4.07 ns, capacitance to 626 fF
     - single-strength buffers of the route stage's last repair on long
       channel wires (top-final-1)
   * - hold and port skew, shift mode
     - AXI inputs -3.26 ns hold; register file clock 2.94 ns after the mean
     - the tree builder put 25 delay buffers on the test clock mux input,
       so in shift mode the register file sees clk at 7.45 ns
   * - clock pin slew, typical corner
     - 256 ps at ``u_core_reset/tile_copy_2``
     - the flop hangs on a 1.3 mm tree net between three leaf buffers
   * - recovery, shift mode
     - -0.013 ns from ``rst_n``
     - the 8.695 ns bound of the functional mode was applied in shift mode
   * - sdc, shift mode
     - AXI budgets read against the mean arrival
     - the configuration's shift entry for ``s_axi_*`` lacked
       ``against = "pin"``
   * - antenna
     - one net
     - clock leaf ``clknet_8_153__leaf_clk_regs`` (top-route-2)
   * - levels
     - tile run stale
     - the tile's whole run predates top RTL changes that it also reads
   * - size
     - 77,359 cells against 51,000
     - unchanged (see the pending list)

The functional hold miss (-0.039 ns, 4 endpoints) and the record row (the
run was made without ``--record``) are open as well. The mutation check
passed with two survivors (tile mutant 1, top mutant 16).

What followed: the SDC bounds ``rst_n`` by the period of each mode, the
configuration times the AXI port against the clock pin in shift mode too,
and the ECO stage (top-eco-1) renames the shared nets, buffers the clock
pin, removes the test clock delay buffers and repairs on the extraction.
