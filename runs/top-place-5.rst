top-place-5: read words merged along the channels
==================================================

The global route trial of top-place-4 overflowed at the west ends of the bank
channels, on the buses that carried every bank's read data to the west region
(384 bits of AXI read data to ``u_control`` and 384 bits of array read data to
``u_bank_select``) and on the six pivot returns. The top reads one tile at a
time, AXI reads one bank word at a time and only one tile returns a pivot at
a time, so the RTL now merges these words along each channel. Each bank
interface ORs its word, gated by its own select register, into the chain from
its eastern neighbour, and each tile's pivot return joins a chain in its
north channel (``u_pivot_chain_t``). The AXI word and the prepare write also
share one port A bus to the banks. The top's bench passed 14 of 14 with the
cycle counts unchanged (block 34,387, solve 6,712), and its mutant run caught
28 of 30 and 20 of 20, as before.

The top was synthesized again (82,893 cells against 84,260) and placed with
the same floorplan and fences as top-place-4.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-4
     - top-place-5
   * - Placed setup, slow (ns)
     - -0.489 (TNS -1.98)
     - -0.410 (TNS -0.86)
   * - Cells placed
     - 98,533
     - 97,481
   * - Trial overflow after 30 iterations
     - 13,464
     - 2,134
   * - Trial wire length (m)
     - 15.27
     - 10.41
   * - Trial run time
     - 74 min
     - 22 min

The trial was the same as before (``global_route -congestion_iterations 30``
on the placed database, no clock tree)::

    Total          6557163       1167014           17.80%             8 /  6 /  2134
    [WARNING GRT-0115] Global routing finished with congestion.

Of its 1,957 markers, 1,830 lie on gcells of capacity 0, now in one place:
over the west tile of the second row (``u_tile_3``) and its I bank, from x
2,200 to 3,000 um and y 1,125 to 1,600 um, around the second row's north
channel. The nets with the most markers are the chains themselves
(``axi_chain_i`` 833, ``top_chain_i`` 303, ``top_chain_q`` 207,
``axi_chain_q`` 161, ``pivot_chain_data`` 154) and ``rb_data`` (312).

The nets were traced to their pins. The second row's Q chains leave their
channel (y 277 to 367 um) for ``u_control`` and ``u_bank_select``, and
``repair_design`` had put their 64 repeaters on the straight line between
the two, which passes the north channel at y 1,380 um. The step that adopts
new cells into fences took them into that channel by location, so each of
these nets ran round the tile to the north channel and back to the west
region. In the same way, the repeaters of the first row's pivot chain were
drawn from over ``u_tile_0`` into the first row's south channel, and 475
nets in all joined two channels. The north channel of the second row was the
one that most of them passed.

Changes for the next run
------------------------

* ``flow/common/fence_members.tcl``: a new cell over the array or in a bank
  channel joins the channel that holds most of the pins that it connects to,
  at its own x. A cell with no pin in a channel goes just west of the
  array. Tried on this placement with the second row's repeaters taken out
  of their fences, it put ``u_control/wire14211`` into the second row's
  south channel and ``u_solve/wire12283`` into the first row's north
  channel.
* Floorplan: bank channels of 110 um instead of 90, which gives each
  channel 354 usable horizontal tracks for about 285 nets at the west end of
  the north channels.

Not done
--------

The clock tree of this placement was started and stopped, since the next
placement replaced it.
