top-final-1: first final extraction of the routed top
====================================================

The final stage ran on the database of top-route-2 (``make top-gds`` with
``make -o`` on the earlier stages). It wrote the final database, netlist,
SDC and the parasitics of three corners, and its report reads::

    wns_slow_ns -3.838
    tns_slow_ns -2235.058
    hold_slow_ns 0.051
    hold_fast_ns -0.039
    latency_slow_min_ns 3.67
    latency_slow_max_ns 5.56
    cells 108558

The route stage's own repair had read -0.047 ns on its extraction. The
difference lies in buffers that the last electrical repairs inserted: a new
net has no extracted wire when it is inserted, so its single-strength
buffer looked fast, and ``-match_cell_footprint`` kept later sizing from
replacing it. Routed, such buffers drive long channel wires with slews of
1.5 to 3.9 ns. The worst path, from ``u_solve/bank_prepare`` to the port A
address of ``u_bank_q_4``::

     2    0.626    3.947    2.601    8.607 ^ wire26027/X (sg13g2_buf_1)
     6    0.245    1.541    1.154   11.668 ^ fanout26020/X (sg13g2_buf_1)
     8    0.344    2.155    1.886   13.554 ^ fanout26019/X (sg13g2_buf_1)
                                    -3.838   slack (VIOLATED)

The report lists 83 violated paths in its excerpt. The fix is an ECO stage
on the routed database: extract, size these buffers (without the footprint
restriction) and repair the rest on the extraction, reroute the changed
nets, and extract again. The latest clock arrival (5.56 ns, over the 5.1 ns
cap) needs a shorter tree to the array's south-east corner.

The first attempt at this stage went on, through the stream-out's
prerequisites, to rebuild the tile's stages from its floorplan with the
current flow scripts, because the tile's GDS was not named in ``make -o``.
It was stopped in the tile's detailed route. The tile's final database,
GDS and views, which the top reads, were not touched, but the tile's
earlier stage databases in the build folder now come from the current flow.

Own checks on the final database
--------------------------------

The project's own scripts were run on the final database and its
extracted parasitics (``STAGE=6_final``). Their figures do not agree with
the final stage's report, and the cause was not found in this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make insertion-delay``
     - pass: slow 2.96 to 4.77 ns (latest SRAM clock pin within it), fast
       1.42 to 2.37 ns, against the final report's 3.67 to 5.56 ns
   * - ``make port-neighbours``
     - slow fails on output hold, -0.048 ns at ``coef_data[24]`` (block
       mean arrival 4.36 ns); input setup +0.012 ns; the fast corner did not
       run after it
   * - ``make flat-timing``
     - the stall, broadcast and pivot paths meet setup (slack +3.1 to
       +6.0 ns) and hold, with no multicycle exception (result PASS); but
       the flat worst setup reads +0.309 ns against the final report's
       -3.838 ns, and the flat worst hold -0.378 ns fast and -0.883 ns slow

Every session that read the final parasitics warned 556 times that a node
of an SRAM clock net was not found (``pin u_bank_q_4_u_sram_clock:10 not
found``). The flow gives each SRAM clock buffer and its output net the same
name, and the parasitics' node names then read as pins of the buffer. Those
nets are therefore only partly annotated. The differences between the
final report, the insertion check and flat timing are the first thing to
settle on this database, before any ECO.
