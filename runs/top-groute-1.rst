top-groute-1: global route of top-cts-5
=======================================

The global route stages ran on the tree of top-cts-5. The first session
(``5_1_groute``) placed 2,209 diodes at the tile pins, routed with no
overflow in 4 minutes and repaired setup on the global route parasitics::

    Total          6563709       1127342           17.18%             0 /  0 /  0
        final |       9 |    1738 |     1010 |      0 |     0 |    +0.2% |   -0.459 |     -134.6 |       -6.7 |     41 | u_boundary/u_multiplier_1/high_high\[19\]$_

The second session (``5_groute``) removed 238 chained rebuffers, routed
again with no overflow after 17 minutes of congestion iterations and
inserted 350 hold buffers. Its last electrical repair added 210 buffers, and
the incremental route that followed could not clear the second row's north
channel::

    Total          6563709       1134992           17.29%             2 /  1 / 23
    Error: global route overflow 23 after repair

The 22 markers of the last full route before it lie in that channel, at its
west mouth (x 2,275 to 2,318 um) and at the east end of ``u_tile_3`` (x
2,952 um), on gcells with 18 to 22 tracks used by one more than they hold.
Their nets are the row's AXI read chain, the pivot chain and ``rb_data``.
The channel therefore runs within a few tracks of full, and the incremental
route cannot move other nets out of the way, while the full route with
congestion iterations can.

Change
------

At the top, the route after the last electrical repair is now a full global
route with congestion iterations (``repair_full_reroute`` in the top's
settings). The tile keeps the incremental route. The second session was
started again from the database of the first.

The second session was run again from the database of the first with this
change. Its first route again ended without overflow, but the full route
after the last repair (210 buffers, after 350 hold buffers) did not
converge. The router twice disabled a clock net's non-default rule to
reduce congestion and began its iterations anew::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_187_clk

It was stopped after about 70 minutes, in its third series of iterations,
with no result.

Not done
--------

Detailed routing has not started. The second row's north channel has too
small a margin for the cells that the last repairs add. Wider channels, or
the broadcast and chain repeaters moved out of that channel, are the next
step.
