top-route-1: first detailed route of the top, stopped in its antenna round
=========================================================================

The detailed route stage ran on the database of top-groute-2 with 14
threads. Its first detailed route converged to no violation in about 30
minutes::

    [INFO DRT-0199]   Number of violations = 27004.
    [INFO DRT-0199]   Number of violations = 5637.
    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 7949840 um.

The extraction after it read, before the stage's own repair::

    wns_slow_ns -1.112
    tns_slow_ns -21.554
    hold_slow_ns -0.076
    hold_fast_ns -0.125
    latency_slow_min_ns 3.67
    latency_slow_max_ns 5.55

The worst path is the pivot return of ``u_tile_2``, merged along the first
row's north channel by ``u_pivot_chain_2``, ``_1`` and ``_0`` into
``u_solve``. Single-strength gates of the chain drive the channel wires
between the tiles (slews of 1.1 to 2.1 ns)::

     1    0.252    1.581    1.297    9.979 ^ u_pivot_chain_0/_158_/Y (sg13g2_inv_1)
     1    0.405    2.082    2.278   12.257 v u_pivot_chain_0/_159_/Y (sg13g2_nand2_2)
                                    -1.112   slack (VIOLATED)

The stage's electrical repair (54 capacitance misses, 47 buffers) and
sizing brought setup to -0.047 ns on three endpoints, and 371 hold buffers
went in. 3,024 nets were routed again. The latest clock arrival is
``u_bank_interface_q_5/axi_valid`` at 5.55 ns, in the array's south-east
corner, over the 5.1 ns cap.

The stage then stopped in its first antenna round (59 nets)::

    Error: detail_route.tcl, 77 invalid command name "NULL"

The antenna script numbered its diodes from 0 in each session, and the
names of the global route stage's diodes were taken. The numbering now
continues after the last name in use, and the stage was started again
(top-route-2). No database of this run was written.
