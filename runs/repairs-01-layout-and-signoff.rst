Releases 1.3 and 1.4: the repaired design laid out and signed off
===================================================================

The four repairs of the top's logic (window queue of six entries and metadata
queue of 106, ready ports gated by the settled reset, the front busy for admitted
starts only, the compactor's shared cycle) change the top's netlist throughout
the ingress and the compactor, so the design was laid out again from synthesis
at both grades rather than by an ECO on release 1.1's routed top. The tile's
sources did not change: the package's queue depth, which the tile does not read,
left its synthesis byte for byte the same, and the 900 MHz tile's final DEF has
the sha256 of release 1.1's tile built at its commit.

Both grades share one floorplan and flow, with the placement density, channels and
chain order that release 1.2 brought in. The 900 MHz top keeps the 12 um spine.
The 1 GHz top could not close its global route at 12 um and keeps 16 um
(``runs/repairs-02-grade-spine.rst``). The top's power is now taken over the
workload run's steady window, 3,800 to 8,244 ns at 900 MHz and 3,423 to 7,423 ns
at 1.0 GHz, as the tile's is; release 1.1's top read 105.1 mW over its whole run.

Sign-off
--------

Each run is ``signoff run`` with ``-j 8`` on the layouts of the working checkout,
one run at a time. Each level was signed off with the release bars, the locked
limits and the recorded figures compared, either at once or after a run that
wrote its figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Flags
     - Result
     - Setup SS, hold FF
     - Power
     - IR drop VDD, VSS
   * - ``tile-11``
     - 900 MHz tile
     - 6b2140d
     - ``--record``
     - SIGNOFF PASS, 27 checks, 15 min
     - +53.9 ps, +8.2 ps
     - 4.20 mW
     - 0.16%, 0.16%
   * - ``top-16``
     - 900 MHz top
     - acce548
     - ``--record``
     - SIGNOFF PASS, 29 checks, 38 min
     - +129.6 ps, +7.4 ps
     - 109.3 mW
     - 1.09%, 1.46%
   * - ``tile-1ghz-05``
     - 1 GHz tile
     - 21b94a2
     - ``--release``
     - SIGNOFF PASS, 28 checks, record 17 of 17 compared, 16 min
     - +82.0 ps, +7.7 ps
     - 4.63 mW
     - 0.22%, 0.19%
   * - ``top-1ghz-06``
     - 1 GHz top
     - 5c6751c
     - ``--record``
     - SIGNOFF PASS, 29 checks, 34 min
     - +75.4 ps, +8.3 ps
     - 116.9 mW
     - 1.16%, 1.57%
   * - ``top-17``
     - 900 MHz top
     - fb3ddb3
     - ``--release``
     - SIGNOFF PASS, 30 checks, record 18 of 18 compared, 32 min
     - +129.6 ps, +7.4 ps
     - 109.3 mW
     - 1.09%, 1.46%
   * - ``tile-12``
     - 900 MHz tile
     - 113f367
     - ``--release``
     - SIGNOFF PASS, 28 checks, record 17 of 17 compared, 16 min
     - +53.9 ps, +8.2 ps
     - 4.20 mW
     - 0.16%, 0.16%
   * - ``top-1ghz-07``
     - 1 GHz top
     - 113f367
     - ``--release``
     - SIGNOFF PASS, 30 checks, record 18 of 18 compared, 33 min
     - +75.4 ps, +8.3 ps
     - 116.9 mW
     - 1.16%, 1.57%

The layouts did not change between these commits. The bench, with both bench
patches applied, passed in every run (17 items at the top, 15 through the tile),
and the mutant check caught 30 of 30 at the top and 29 of 30 in the tile, where
``u_decode.store_a`` stuck at 1 survives as before. Lines from ``top-16``::

   PASS  bench        17 of 17 items passed, 484 s
   PASS  rtl          7 of 7 items passed, 662 s
           note: not a full proof: 10 of 76359 compare points rest on 20000 random cycles (u_ingress.meta_length[0], u_ingress.meta_length[1], u_ingress.meta_length[2] and 7 more)
   PASS  ir           2 of 2 items passed, 1001 s
   PASS  mutants      2 of 2 items passed, 1960 s
   SIGNOFF PASS pcf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The pending list's row for the 1 GHz grade's spine has a key of the project's own,
so the sign-off command judges nothing under it, and ``tile-1ghz-05`` passed with
the release bars beside it.

Project checks
--------------

``make checks`` and ``make GRADE=1ghz checks`` ran on the layouts and the sign-off
folders of ``tile-11`` and ``top-16``, and of ``tile-1ghz-05`` and ``top-1ghz-06``.

.. list-table::
   :header-rows: 1

   * - Check
     - 900 MHz
     - 1.0 GHz
   * - flat timing, both modes
     - setup +53.9 ps (SS), hold +7.4 ps (FF), +20.9 ps (SS)
     - setup +76.2 ps (SS), hold +7.7 ps (FF), +23.4 ps (SS)
   * - tile view against flat timing, 48 rows
     - from 0.4 ps below to 0.2 ps above
     - from 0.3 ps below to 0.2 ps above
   * - IR of every tile copy at 1.25 times peak power
     - worst ``u_tile_e0``, 0.50% VDD, 0.46% VSS; the top's cells 0.92%, 0.90%; its SRAMs 1.28%, 1.54%
     - worst ``u_tile_e0``, 0.59% VDD, 0.54% VSS; the top's cells 1.01%, 1.01%; its SRAMs 1.36%, 1.64%
   * - scan shift
     - 40 chains
     - 40 chains
   * - four-state reset, equivalence of both netlists, SLVT, utilization
     - passed; SLVT 1.0% and 2.7%; 54.5%
     - passed; SLVT 1.1% and 2.9%; 54.6%

Both grades' tops (781 pins) and tiles (431 pins) are equal to release 1.1's
abstracts, built at commit 2c131ae in a folder of their own (``make
check-drop-in-1.1``)::

   drop-in: 781 pins compared, 781 equal, 0 moved with reason, 0 differ; along the edges in the reference: west 194, south 585
   drop-in: PASS
   drop-in: 431 pins compared, 431 equal, 0 moved with reason, 0 differ; along the edges in the reference: east 429
   drop-in: PASS

Hand-off
--------

``make handoff`` and ``make GRADE=1ghz handoff`` built releases 1.3 and 1.4's views
into ``build/handoff/1.3`` and ``build/1ghz/handoff/1.4``, 28 files each. A single
SDC file for both corners names one port budget register for both; on the 1 GHz
top that register read 1.68 ps less setup at SS than the project's constraints, and
the check stopped the hand-off::

   pcf_top.func.sdc: slow setup 77.17 75.49 -1.68
   handoff-sdc: FAIL: pcf_top.func.sdc: read alone, the file does not time as the project's constraints: setup at slow differs by -1.68 ps

Written with the slow corner alone, the same file missed at FF by +1.26 ps, and
with the fast corner alone at SS by -1.05 ps. The hand-off now holds one file for
each level, mode and corner, written with that corner loaded, and all 16 files of
both releases read back at +0.00 ps.

Rebuilding from a clean checkout
--------------------------------

A clone of commit 5c6751c with an empty HOME built both grades' tiles and tops to
their GDS and views (``make tile-final top-final top-views``, with and without
``GRADE=1ghz``). The final DEF and GDS of all four layouts, the tops' LEF and the
slow Liberty of each level have the sha256 of the layouts that the sign-off runs
judged. ``.ci/run`` in a clean clone of 1fcfeb7 with an empty HOME passed its 13
steps in 462 s, and in one of 04c2f6e in 420 s. At 04c2f6e, with comments changed
in the constraints and flow settings, both grades rebuilt from synthesis in the
working checkout came out with the same sha256 for every final DEF and GDS and
their views. A clean clone of 70f9766 had failed CI's tile views step: with
the clock gate Liberty copies not yet made, make took a shift view for a
functional one and asked for a corner named ``shift_slow``. The views' rules now
name their own targets.

Not run
-------

* ``make signoff`` from a clean checkout, which builds and signs off both grades
  side by side: each level was signed off in the working checkout, one run at a
  time, and the clean clone was used for the build alone.
* The floorplan check fails the 1 GHz grade on its spine, as listed
  (``make GRADE=1ghz top-check``)::

     check: FAIL
     check: channels: u_tile_w0 to u_tile_e0 is 16.000 um wide, above 12.0 um
     check: channels: u_tile_w1 to u_tile_e1 is 16.000 um wide, above 12.0 um
     check: channels: u_tile_w2 to u_tile_e2 is 16.000 um wide, above 12.0 um
     check: channels: u_tile_w3 to u_tile_e3 is 16.000 um wide, above 12.0 um

  On the 900 MHz grade it passes.
* Gate-level runs of the new tests beyond the sign-off's own gate-level check,
  and seeds of the bench other than its own.
