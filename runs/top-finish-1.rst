top-finish-1: finishing ECO stage on the closing ECO's database
===============================================================

The new stage ``5_finish`` ran ``flow/common/eco.tcl`` with the edits of
``flow/top/finish.tcl`` on the database of top-closure-1, at fourteen
threads, in one round and without the resizer's repair commands
(``eco_repair 0``). ``make top-gds`` then made the final database,
parasitics and GDS from it (flow of commit 3b2037b). The ``5_closure``
database was kept with ``make -o``: its neighbour clocks moved into
``flow/top/neighbours.tcl`` and its driver upsizing into a proc of
``flow/common/eco.tcl``, with the same commands. Setup figures are at the
slow corner and hold figures at the fast corner unless named.

Cause
-----

A session on the top-closure-1 database timed ``coef_data[28]`` against the
fast corner's neighbour clock twice: with the extraction it read -0.229 ns,
and after ``estimate_parasitics -placement`` it read +2.279 ns, because the
placement estimate put the register tree 1.5 ns later (3.34 against
1.79 ns at the register) and the port path 0.95 ns longer. The closing
ECO's repair mixes the two views, so its hold repair closed
``coef_data[28]`` on paper and left it without a delay cell. The same mixed
view is the likely source of the run of 15 ``sg13g2_buf_1`` rebuffers that
round 2's setup repair put on the worst path.

The finishing stage therefore makes its own edits, timed on the extraction
alone:

* A rebuffer that is the only load of another rebuffer of at least its
  own drive is removed and its loads join its input (70 buffers, the run of
  15 among them). A larger buffer after a smaller one stays.
* A gate on a path within the setup margin (0.1 ns) whose output transition
  is above 0.5 ns takes the next drive strength of its cell, or else a
  ``sg13g2_buf_4`` beside its output (17 gates, among them the
  ``sg13g2_o21ai_1`` at 0.91 to 1.18 ns slew that feed
  ``u_multiplier_1`` and ``u_multiplier_2``).
* An output short of the neighbours' hold at either corner (5.2 ns at the
  slow corner, 2.540 ns at the fast one) gets ``sg13g2_dlygate4sd3_1``
  cells ahead of its port buffer, one at a time, while its setup stays above
  the margin: ``coef_data`` 28, 27 and 21 took two cells each.

::

    finish round 0: setup -0.219 ns, hold 0.016 ns, 1 electrical violations
    rebuffer runs: 70 buffers removed
    slow drivers: 17 gates
    port hold: coef_data[28] 2 cells, hold 0.092 ns, setup 2.303 ns
    port hold: coef_data[27] 2 cells, hold 0.140 ns, setup 2.132 ns
    port hold: coef_data[21] 2 cells, hold 0.094 ns, setup 2.284 ns
    finish round 1: 212 nets routed again
    finish round 1: setup 0.029 ns, hold 0.004 ns, 1 electrical violations
    drc 0
    antenna_nets 0
    unrouted 0

The round's hold figure includes the neighbour clock. The electrical
violation is the clock leaf whose antenna diodes the stage counts as fanout,
as in top-closure-1.

Attempts
--------

The first attempt reached the same figures and then stopped before writing
its database::

    [ERROR STA-0341] incomplete command at end of file.

``flow/common/eco.tcl`` had been edited while the run was still reading it
(OpenSTA's ``source`` reads a file as it goes). The second attempt, on the
committed files, reproduced every figure of the first and is this run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-closure-1
     - top-finish-1
   * - Setup, slow
     - -0.219 ns (TNS -0.568 ns, 7 endpoints)
     - +0.029 ns
   * - Hold, fast and slow
     - +0.016 ns, +0.171 ns
     - +0.016 ns, +0.171 ns
   * - ``clk`` latency, slow (``make insertion-delay``)
     - 3.21 to 5.03 ns
     - 3.20 to 5.03 ns
   * - Cells, cell area
     - 109,000, 1,612,357 um2
     - 108,948, 1,612,051 um2
   * - Router markers, unrouted nets, antenna nets
     - 0, 0, 0
     - 0, 0, 0
   * - Neighbour check, slow: input setup, output hold
     - +0.129 ns, -0.206 ns
     - +0.182 ns, +0.614 ns
   * - Neighbour check, fast: output hold
     - -0.204 ns
     - +0.104 ns

Own checks on this database: ``make port-neighbours`` passes at both
corners, ``make insertion-delay`` passes (3.20 to 5.03 ns slow, 1.54 to
2.51 ns fast), and ``make flat-timing`` passes (stall +1.269 ns, broadcasts
+3.734 and +3.166 ns, pivot return +0.074 ns, worst setup +0.029 ns, worst
hold +0.016 ns fast). The flat check printed 5,132 warnings about a net
named NULL: an unconnected output pin reads back as that net, and the check
skipped such drivers as intended. It now skips them without asking for the
net's pins, and ``make flat-timing-demo`` still fails as it must (29,032
drivers of ``u_tile_5`` without parasitics).

The stage's views of its own edits are approximate: a driver's old net
keeps its extracted wire when a buffer takes its loads, and merged nets
keep the wire of their input side. The final extraction above is the
measure. The whole sign-off run of this database is top-whole-4.
