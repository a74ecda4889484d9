top-place-7: north bank channels 150 um, south 90 um
====================================================

The global route stage of top-groute-1 overfilled the second row's north
channel after its last repairs, while the south channels were far from
full. The north channel of each row carries about 285 nets to the west
region and the south channel about 125, so the two are now sized apart:
150 um to the north (482 horizontal tracks after the route adjustments) and
90 um to the south (289). The array grows from 3,011.28 to 3,051.28 um in
height and still fits the core (3,152.52 um). Synthesis, the die and every
other setting are those of top-place-6.

The placement stage read::

    wns_ns -0.160
    tns_ns -2.417
    cells 97355
    utilization_pct 51.7

The worst placed paths are the recovery checks from the core reset copy
``u_core_reset/front_copy`` to ``u_fold`` and ``u_control`` (-0.16 ns,
ideal clocks). A global route trial on this placement, with 30 congestion
iterations allowed and no clock tree, ended without overflow::

    Total          6569567       1013710           15.43%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 9024494 um

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-6
     - top-place-7
   * - Bank channels, north and south (um)
     - 110, 110
     - 150, 90
   * - Placed setup, slow (ns)
     - -0.196 (TNS -0.27)
     - -0.160 (TNS -2.42)
   * - Cells placed
     - 97,410
     - 97,355
   * - Trial overflow
     - 0
     - 0
   * - Trial wire length (m)
     - 9.16
     - 9.02

The trial says nothing about the margin left for the repairs of the route
stages. That is judged on the global route of the tree that follows.
