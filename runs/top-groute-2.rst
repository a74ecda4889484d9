top-groute-2: global route of top-cts-6
=======================================

The global route stages ran on the tree of top-cts-6, with the 150 um north
and 90 um south bank channels of top-place-7.

The first session (``5_1_groute``) placed 2,209 diodes at the tile pins,
routed with no overflow and repaired setup on the global route parasitics
(1,297 buffers, 1,914 cells resized)::

    Total          6569567       1092990           16.64%             0 /  0 /  0
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.004 |     -243.3 |     -247.1 |   1106 | u_boundary/y\[15\]$_DFFE_PP_/D
    final |      10 |    1914 |     1297 |      0 |     0 |    +0.3% |   -0.388 |     -139.3 |       -9.4 |     77 | u_boundary/u_multiplier_0/high_low\[18\]$_DFFE_PP_/D

In the second session (``5_groute``) the route after the last electrical
repair (405 hold buffers, 121 repair buffers) now ends without overflow, in
the incremental form, where top-groute-1 left 23 in the second row's north
channel::

    Total          6569567       1097950           16.71%             0 /  0 /  0

Antenna repair
--------------

The antenna repair that followed stopped the stage three times.

a. OpenROAD's ``repair_antennas`` puts a diode beside each failing gate and
   legalizes the design. A diode belongs to no fence, so a diode beside a
   gate inside an exclusive fence must leave the fence, and one found no
   row within the legalizer's reach::

       [INFO DPL-0035]  ANTENNA_275
       [ERROR DPL-0036] Detailed placement failed.

b. The fences were lifted while the tool repaired and made again after it,
   with each diode joining the fence that it stood in. The repair ended
   with 450 diodes in five rounds and one net left, but its legalizer had
   moved cells across fence edges, and the placement check failed::

       [WARNING DPL-0008] Region placement check failed (9).

c. Putting those cells back into their fences afterwards failed as well::

       [ERROR DPL-0017] cannot place instance u_basis/_21342_.

The flow now repairs antennas with diodes of its own
(``flow/common/antenna_repair.tcl``). It reads the checker's report, puts
one ``sg13g2_antennanp`` beside each gate that the report marks, in the fence
of that gate, legalizes, and routes the changed nets again, for up to five
rounds. The same script serves the antenna rounds of the detailed route
stage, where it also removes the wires of the changed nets first.

With these diodes the stage ended. The first round put 584 diodes beside
the 584 failing gates of 527 nets; four more rounds added 39, and two nets
still fail on the guides (``net18232`` and the clock leaf net
``clknet_8_153__leaf_clk_regs``), to be judged on the detailed route::

    antenna round 0: 584 diodes
    [INFO ANT-0002] Found 24 net violations.
    antenna round 4: 2 diodes
    [INFO ANT-0002] Found 2 net violations.

The stage's report on the global route parasitics::

    wns_slow_ns -0.527
    tns_slow_ns -12.359
    hold_slow_ns 0.063
    hold_fast_ns 0.035
    latency_slow_min_ns 3.96
    latency_slow_max_ns 6.00
    cells 108059
    overflow 0

The worst path runs from ``u_solve/bank_prepare`` in the west region
through ``u_bank_select`` to the port B address of ``u_bank_q_5`` at the
array's south-east corner, about 3 mm away. Its launch register is clocked
at 4.86 ns and the SRAM at 3.97 ns, so the early SRAM clock costs this path
0.9 ns::

     2    0.464    1.464    1.345    9.296 ^ u_bank_select/_075_/X (sg13g2_mux2_2)
     1    0.022    0.194    1.978   13.608 ^ u_bank_interface_q_5/_328_/X (sg13g2_mux2_1)
                                    -0.527   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-groute-1
     - top-groute-2
   * - Overflow after the last repair
     - 23
     - 0
   * - Setup after repair on the global route, slow (ns)
     - -0.459 (TNS -6.7)
     - -0.388 (TNS -9.4) in the first session, -0.527 (TNS -12.4) at the
       end of the second
   * - Hold, slow and fast (ns)
     - not reached
     - +0.063, +0.035
   * - Antenna nets left on the guides
     - not reached
     - 2
   * - Cells
     - not reached
     - 108,059

The detailed route stage was started on this database.
