top-place-6: repeaters in the channels of their pins, 110 um channels
=====================================================================

The global route trial of top-place-5 overflowed around the second row's
north channel, where repeaters of the second row's south channel had been
adopted by the north channel's fence by location (record top-place-5). Two
changes followed: a new cell over the array or in a channel now joins the
channel level that holds most of the pins it connects to, and the bank
channels are 110 um instead of 90.

The first placement with these changes (called 6a here) read -2.21 ns, all
of it on one path, from the reset copy of ``u_tile_5`` to the tile's
``rst_n``::

     1    0.285    3.050    3.439 ^ u_core_reset/_42_/Y (sg13g2_o21ai_1)
     1    0.064    1.314    4.752 ^ wire15098/X (sg13g2_buf_8)

Global placement had put the copy register at the west end of the first
row's north channel, about 3.8 mm from the pin. An earlier form of the
adoption rule, which sent a repeater that saw no channel pin west of the
array, had made the same path -5.98 ns, since the repeaters of a chain over
a tile see channel pins only at its ends. The rule now works in passes
along such chains, and keeps each cell in the column that it lies over.
The reset and stall copies of each tile, with the gates between a copy and
the tile pin, now join the tile's I channel after global placement
(``flow/top/bank_fences.tcl``).

A global route trial of placement 6a (30 iterations allowed, no clock
tree) ended with no overflow in 6 minutes::

    Total          6563709       1025682           15.63%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-5
     - 6a
     - top-place-6
   * - Placed setup, slow (ns)
     - -0.410 (TNS -0.86)
     - -2.213 (TNS -4.79)
     - -0.196 (TNS -0.27)
   * - Cells placed
     - 97,481
     - 97,390
     - 97,410
   * - Trial overflow
     - 2,134
     - 0
     - 0
   * - Trial wire length (m)
     - 10.41
     - 9.16
     - 9.16

The worst placed path of top-place-6 is the recovery check of the reset
copy of ``u_tile_5`` (-0.196 ns), whose reset now comes from the
synchronizer in the west region. The die is 4,818.24 by 3,213.00 um. The
same trial on top-place-6 also ended without overflow::

    Total          6563709       1029963           15.69%             0 /  0 /  0
