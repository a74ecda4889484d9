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

The tile's pin is on Metal2, and inside the tile the net jogs on Metal3
between the output buffer and the pin, so while Metal2 is etched the top's
wire stands on the top's gate alone. In the tile's ``6_final.def``::

    - bki_wr_data[3] ( PIN bki_wr_data[3] ) ( output3706 X ) + USE SIGNAL
      + ROUTED Metal2 ( 132480 1000860 ) ( * 1001280 0 )
      NEW Metal2 ( 132000 1000860 ) ( 132480 * )
      NEW Metal2 ( 132000 989520 ) ( * 1000860 )
      NEW Metal3 ( 127200 989520 ) ( 132000 * )
      ...

Of the tile's 152 outputs, all with Metal2 pins, 55 use Metal3 or a higher
layer inside the tile. The deck marks only these three of the top's 912
nets from tile outputs; why the others pass (shorter Metal2 at the top,
or another diffusion on the net) was not read.

A copy of the tile's abstract without ``ANTENNADIFFAREA`` on those 55
outputs, kept outside the repository, was read with the top's
``6_final.def`` of final-b in a fresh OpenROAD session, and
``check_antennas`` then found exactly the three hold-buffer nets (Metal2
cumulative ratios 204.24, 223.72 and 219.40 against 200). With the
abstract as built it finds none. The ``mux2_1`` input is not among them.
The abstract step can therefore leave out the diffusion area of every
output whose tile net leaves the pin's layer, and the top's antenna repair
would then see these nets. That change was not made for release 1.0. It
was made to ``flow/tile/abstract.tcl`` afterwards: run on the tile's
``6_final.odb`` in a scratch folder, the step printed::

    antenna figures on 325 pins, no diffusion on 55 that climb above their layer

and wrote a LEF identical to the copy above. The tile abstract written in
tile-antenna-1 gives the figure without a layer. Correcting it changes the
tile's views, and with them every stage of the top, so it was not done
for this release (design review R28).

Release runs at f245838
-----------------------

Release 1.0 is commit f245838, which carries the whole runs' figures in
``runs/signoff.csv``. In the release clone, ``make flow`` at f245838 ran
nothing, and ``signoff run --release`` ran at each level, each with its
own ``--out``.

The top's run (``-j 11``, 32 minutes, beside the tile's first) gave SIGNOFF
PASS. Its DRC ran without the kit's extra rules, as the command does for a
release of over 10,000 cells, and took 1,933 s::

    PASS  drc          3 of 3 items passed, 1933 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS brookite_dpd: 31 passed; not applicable: frozen, rebuilt, faults

The tile's first run (``-j 4``, beside the top's) failed on its mutants,
with every other check passing and the record within its bounds::

    FAIL  mutants      1 of 2 items passed, 1621 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
            note: survivor 27 (all): rtl/tile/brookite_rotation_control.v:289: bit 3 of a constant inverted in 'phase <= AHEAD_FIRST + 5'd3', ...
    SIGNOFF FAIL brookite_tile (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults

Mutant 27 widens the look-ahead read's phase bound from 20 to 28, which
the testbench notes give as equivalent with three multipliers. The whole
run tile-whole-3 proved it so on the same RTL and the same mutated
netlist (``mutated.v`` identical), and so caught 26 of 30::

    ... &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500"
    No output failed in 7 frames.  Time =     0.12 sec
    Reached limit on the number of timeframes (8).
    Networks are equivalent.  Time =    12.06 sec

The command runs each proof under ``prlimit --cpu=20``. In the release
run the log of the same proof stops after the bounded step, with no
verdict, so the proof was cut at its CPU limit and the mutant counted as a
survivor. A second release run of the tile at f245838 (``-j 8``, the
machine otherwise idle) ended the same way (25 of 30, mutants 0, 8, 11,
26 and 27 surviving).

A third release run of the tile at f245838, with two jobs (``-j 2``, 52
minutes, nothing else running), reached the verdict in the same proof in
14.36 s::

    Reached limit on the number of timeframes (8).
    Networks are equivalent.  Time =    14.36 sec

and gave SIGNOFF PASS::

    PASS  mutants      2 of 2 items passed, 2753 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS brookite_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Run
     - Jobs
     - Wall time
     - Verdict
   * - top, ``--release``
     - 11
     - 32 min
     - SIGNOFF PASS, 31 checks
   * - tile, ``--release``, first
     - 4
     - 27 min
     - SIGNOFF FAIL, mutants 25 of 30 (proof of mutant 27 cut)
   * - tile, ``--release``, second
     - 8
     - 14 min
     - SIGNOFF FAIL, mutants 25 of 30 (proof of mutant 27 cut)
   * - tile, ``--release``, third
     - 2
     - 52 min
     - SIGNOFF PASS, 29 checks, mutants 26 of 30 and 19 of 20

Both levels of release 1.0 therefore have a release run that says SIGNOFF
PASS at f245838. The tile's mutant figure sits on the bar of 26 of 30 and
depends on one proof that takes 12 to 15 s of a 20 s CPU limit, so a
release run of the tile can fail on it where the machine is busy or runs
many jobs. The testbench catches none of the tile's five survivors, for
the reasons in the testbench notes, and none of them was given a new test.
