release-1.0: the whole runs and the release runs
================================================

Release 1.0 uses the databases of the clean rebuild
(clean-1 for the tile, clean-2 for the top), made in a clone of the
repository whose ``build/`` was a link to a folder under ``/var/cache``
that was empty when clean-1 started. The clone followed the main branch
with ``git pull``, and ``make`` ran each stage again whenever the content of
its inputs changed. At 441b6b9, ``make flow`` found every stage's inputs
equal to the stamps of the run that built its database and ran nothing.
No stage was skipped with ``make -o``. No single ``make signoff`` ran from
synthesis to the verdicts at one commit, because the rebuild took three
sessions.

Stages
------

Each stage appends its wall time, thread count and commit to
``stage_times.txt`` in its level's build folder. The table gives the stage
that built each database of the release, from those files.

.. list-table:: brookite_tile
   :header-rows: 1

   * - Stage
     - Wall time
     - Threads
     - Commit
   * - 1_synth
     - 771 s
     - 4
     - 2339e03
   * - 2_floorplan, 2_scan, 2_pdn, 3_gplace, 3_scan
     - 14 s together
     - 8
     - da9374f
   * - 3_place
     - 75 s
     - 8
     - c06f456
   * - 4_cts
     - 130 s (byte-identical to the runs of 6423e58 and 455beb3)
     - 8
     - 362e0df
   * - 5_1_groute, 5_groute
     - 129 s, 51 s
     - 8
     - 6423e58
   * - 5_route
     - 911 s
     - 8
     - 6423e58
   * - 6_final
     - 34 s
     - 8
     - 6423e58

.. list-table:: brookite_dpd
   :header-rows: 1

   * - Stage
     - Wall time
     - Threads
     - Commit
   * - 1_synth
     - 253 s
     - 1
     - 2339e03
   * - 2_floorplan, 2_scan, 2_pdn, 3_gplace, 3_scan
     - 97 s together
     - 13
     - 455beb3
   * - 3_place
     - 1,458 s
     - 13
     - 455beb3
   * - 4_cts
     - 2,224 s
     - 13
     - 362e0df
   * - 5_1_groute
     - 2,327 s
     - 13
     - 362e0df
   * - 5_groute
     - 3,192 s
     - 13
     - 362e0df
   * - 5_route
     - 3,844 s
     - 13
     - a78d327
   * - 5_eco
     - 7,924 s (two rounds)
     - 13
     - 8b3cfaa
   * - 6_final
     - 294 s
     - 13
     - 8b3cfaa

From synthesis to the final database the top takes about 6.0 hours at 13
threads and the tile about 35 minutes at eight, the GDS and views aside.
The stage times of discarded and stopped runs are in runs/clean-1.rst and
runs/clean-2.rst.

Whole runs at 441b6b9
---------------------

``make signoff-top THREADS=11`` and ``make signoff-tile THREADS=4`` ran side
by side, with the project's own checks on four more cores (``make
check-floorplan scan-flush insertion-delay port-neighbours flat-timing
THREADS=4``).

Both whole runs gave SIGNOFF PASS::

    PASS  drc          3 of 3 items passed, 7854 s
            note: black boxes, not checked inside: brookite_tile (passed in .../signoff/tile-release/report.json)
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS brookite_dpd: 30 passed; not applicable: frozen, rebuilt, faults, record

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS brookite_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Longest check
     - Setup, slow
     - Hold, fast
     - Power
   * - top-whole-5 (``-j 11``)
     - 2 h 11 min
     - DRC, 7,854 s (LVS 1,703 s)
     - +0.101 ns
     - +0.036 ns
     - 291.5 mW
   * - tile-whole-3 (``-j 4``)
     - 29 min
     - mutants, 1,745 s
     - +0.313 ns
     - +0.047 ns
     - 25.76 mW

The tile's figures equal those of its runs at c06f456 and a78d327, so its
rows of ``runs/signoff.csv`` did not change. The top's rows replace those
of top-whole-4 (top-finish-1, an older database): setup +0.029 to
+0.101 ns, hold +0.016 to +0.036 ns, cell area 1,612,051 to 1,612,704 um2,
and 7 timing exceptions in place of 6.

The own checks all passed: both floorplans, the scan flush (2 tile chains,
1,024 bits; 8 top chains, 9,193 bits), insertion delay (3.15 to 5.00 ns
slow, 1.49 to 2.50 ns fast, the latest an SRAM clock pin of
``u_bank_i_2``), the port neighbours at both corners (worst output hold
+0.103 ns fast at ``coef_data[35]``), and flat timing with no multicycle
exception::

    multicycle exceptions 0
    worst setup slow 0.101 ns
    worst hold fast 0.036 ns
    stall                setup slow   1.402 ns  u_stall/tile_copy_5$_DFF_PN0_/Q -> u_tile_5/...u_gate/GATE
    basis_broadcast      setup slow   3.508 ns  u_basis/bb_data[14]$_DFFE_PP_/Q -> u_tile_2/bb_data_q[14]$_DFF_P_/D
    rotation_broadcast   setup slow   3.243 ns  u_solve/rb_data[33]$_DFFE_PP_/Q -> u_tile_2/rb_data_q[33]$_DFF_P_/D
    pivot_return         setup slow   0.148 ns  u_tile_5/u_pivot_port.pivot_valid$_DFF_PN0_/Q -> u_solve/pivot_data[34]$_DFFE_PP_/D

``make ir-drop-sum`` on the two whole runs reads 0.142% + 0.073% = 0.215%
against 3%.

Stricter antenna deck
---------------------

Sign-off's antenna check and the flow's ``check_antennas`` find no net
on final-b. The kit's antenna deck, made stricter as the notes of
``signoff`` give it for IHP (a diffusion counts on a layer only once that
layer joins it), ran on the GDS of final-b in 41 minutes, on one core
beside the whole runs, with its output kept outside the repository. It
marks eight gate shapes, the n and p gates of four cells, under Ant.b on
every layer from the first that fails up to TopMetal2:

.. list-table::
   :header-rows: 1

   * - Gate
     - Net
     - Cumulative ratio (limit 200)
   * - ``u_bank_interface_i_4/hold24962/A``
     - ``bki_wr_data_4[3]`` from ``u_tile_4``
     - 231.6 to Metal2
   * - ``u_bank_interface_i_4/hold24960/A``
     - ``bki_wr_data_4[9]`` from ``u_tile_4``
     - 247.9 to Metal2
   * - ``u_bank_interface_i_4/hold24940/A``
     - ``bki_wr_data_4[11]`` from ``u_tile_4``
     - 225.1 to Metal2
   * - ``u_bank_interface_q_2/_323_/A0`` (``mux2_1``)
     - ``u_bank_interface_q_2/net22826`` from ``hold22835``
     - 202.2 to Metal3

OpenROAD's ``check_antennas -net`` on the first of these reads a Metal2
partial ratio of 204.24 against a required 14,136, because the tile
output's ``ANTENNADIFFAREA`` (0.7068 um2, no layer given) protects every
layer::

    Layer: Metal2
      Partial area ratio:  204.24
      Required ratio:    0.00 (Gate area)
      Cumulative area ratio:  204.24
      Required ratio: 14136.00 (Cumulative area)

The tile's pin is on Metal2. The deck's result means that the tile's own
wiring reaches it from the output buffer only through a higher metal, so
while Metal2 is etched the wire stands on the top's gate alone (the
tile's internal route was not read). The tile abstract written in
tile-antenna-1 gives the figure without a layer. Correcting it changes the
tile's views, and with them every stage of the top, so it was not done
for this release (design review R28).
