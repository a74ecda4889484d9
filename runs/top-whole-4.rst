top-whole-4: whole sign-off run of the top after the finishing ECO
=================================================================

``signoff run signoff/brookite_dpd.toml -j 11 --record --out
build/signoff/top-whole`` ran on the final database and GDS of
top-finish-1 with the configuration of commit 3b2037b. It took 1 h 45 min,
set by the DRC check (6,254 s), and ended::

    SIGNOFF FAIL brookite_dpd (not signed off): 28 passed; failed: slack;
    open: size; not applicable: frozen, rebuilt, faults, record

slack failed only on its pending row, since every timing item passed::

    FAIL  slack        39 of 40 items passed, 381 s
            fail pending/*: nothing fails under the pending row brookite_dpd:slack: remove the row

The row is removed, and so is the row of the project's neighbour check,
which passes on this database. The one item that stays open is the cell
count::

    fail cells: 77359 cells (at most 51000), buffers and ties aside; 34000 planned

.. list-table::
   :header-rows: 1

   * - Item
     - top-whole-3
     - top-whole-4
   * - setup, functional, slow
     - -0.219 ns, 7 endpoints (TNS -0.568 ns)
     - pass (+0.029 ns)
   * - hold, functional, fast
     - pass (+0.016 ns)
     - pass (+0.016 ns)
   * - electrical, antenna, crossings
     - pass
     - pass
   * - structure, equiv, rtl
     - pass
     - pass
   * - DRC, LVS
     - clean, clean
     - clean, clean
   * - IR drop, power
     - 0.142%, 291.3 mW
     - 0.142%, 291.3 mW
   * - cells (size)
     - 77,359, open
     - 77,359, open

Every other item passes, the shift mode among them. DRC did not check
density, and the tile and SRAMs are black boxes in DRC and LVS (the tile
passed in tile-whole-2). The IR drop of both levels added is 0.215%
(``make ir-drop-sum``).

Own checks on the same database, from top-finish-1: ``make
port-neighbours``, ``make insertion-delay``, ``make flat-timing`` and
``make scan-flush-top`` (8 chains, 9,193 bits) pass.

With the row removed, ``signoff run --only slack --out
build/signoff/top-slack`` on the same database passes::

    PASS  slack        39 of 39 items passed, 216 s
