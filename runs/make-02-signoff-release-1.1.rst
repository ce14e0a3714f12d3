make signoff from a clean checkout, release 1.1
===============================================

The repository was cloned at commit 83a6ba1 into an empty folder, with
``build`` linked to an empty folder, and this was started under ``env -i`` with
an empty ``HOME`` and only ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT`` set::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8

Nothing else heavy ran on the machine meanwhile. The clone stood where a copy
of the locked limits lies beside it, so the sign-off command's lock check
compared them in all three runs (in release 1.0.1's clean runs it had nothing
to compare and was not applicable). The target installed the Python packages
of ``requirements.txt``, then built and signed off the tile, the top and the
ECO one at a time, then ran the 14 project checks three at a time. It ended
with exit 0 after 14,611 s (4 hours 4 minutes)::

  run-targets: summary
    tile-signoff passed 1644 s
    top-signoff passed 5122 s
    eco-signoff passed 5297 s
    check-scan passed 36 s
    check-reset-x passed 1 s
    check-flat-timing passed 1986 s
    check-ir passed 516 s
    check-slvt passed 5 s
    check-utilization passed 1 s
    check-equivalence passed 59 s
    check-tile-model passed 1093 s
    eco-check-scan passed 39 s
    eco-check-reset-x passed 1 s
    eco-check-flat-timing passed 1987 s
    eco-check-ir passed 522 s
    eco-check-slvt passed 5 s
    eco-check-equivalence passed 359 s
  run-targets: PASS: all 17 passed

Each sign-off step's time includes the build of its level from the committed
sources (synthesis to GDS and extraction; for the ECO, the patched sources,
their synthesis, the plan and the ECO's stages): about 4, 13 and 14 minutes.

The sign-off runs
-----------------

The three runs are named ``tile-10``, ``top-15`` and ``eco-04``. Excerpts of
their output (the whole output is in the build folder only)::

  signoff run signoff/pcf_tile.toml -j 8 --release --out build/pcf_tile/signoff
  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        30 of 30 items passed, 173 s
  PASS  drc          3 of 3 items passed, 1148 s
  PASS  mutants      2 of 2 items passed, 1382 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pcf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  signoff run signoff/pcf_top.toml -j 8 --release --out build/pcf_top/signoff
  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        45 of 45 items passed, 1064 s
  PASS  drc          3 of 3 items passed, 4365 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  signoff run signoff/pcf_top_eco.toml -j 8 --release --out build/eco/signoff
  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       5 of 5 items passed, 703 s
          note: placement: frozen.except allows 367 changes
  PASS  slack        45 of 45 items passed, 1353 s
  PASS  drc          3 of 3 items passed, 4458 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Their figures equal those of the earlier runs on the same layouts, which the
record check compared with ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (SS)
     - Hold (FF)
     - Power
     - Cells synthesized
     - Time of the run
   * - ``tile-10``
     - +53.9 ps
     - +8.2 ps
     - 4.1954 mW
     - 17,871
     - 23 minutes
   * - ``top-15``
     - +58.7 ps
     - +7.6 ps
     - 105.14 mW
     - 52,165
     - 73 minutes
   * - ``eco-04``
     - +58.7 ps
     - +7.0 ps
     - 105.12 mW
     - 52,396
     - 74 minutes

The layouts
-----------

The final DEF and GDS of the tile, the top and the ECO that the clean build
made have the same sha256 as those of the working build that runs ``tile-09``,
``top-14``, ``eco-02`` and ``eco-03`` judged (compared with ``sha256sum`` on
the six files after the run).

The checks
----------

On release 1.0.1's levels and on the ECO's layout, as the logs in
``build/logs/signoff`` give them:

- scan shift: 40 chains pass on both tops; chain 35 has 3,773 flip-flops in
  release 1.0.1 and 3,806 in the ECO's layout, every other chain unchanged;
- four-state reset: pass on both;
- flat timing across both levels, the ECO's layout: func setup +53.9 ps and
  hold +21.4 ps at SS, hold +7.0 ps at FF; shift hold +21.4 ps at SS and +7.0 ps
  at FF; release 1.0.1's levels also pass;
- IR of every tile copy at 1.25 times peak power, the ECO's layout: worst copy
  ``u_tile_e0`` 0.50% VDD and 0.46% VSS, the top's SRAMs 1.23% and 1.46%;
  release 1.0.1's levels also pass;
- SLVT share: 3.3% of the ECO's top's 79,285 instances; the tile and release
  1.0.1's top also pass;
- utilization and the tile view against flat timing (48 rows): pass;
- equivalence with the RTL: release 1.0.1's netlists and the ECO's netlist
  against the patched RTL, EQUIVALENT (exit 0) from the equivalence tool.

Not done here
-------------

- Only excerpts of the logs are kept here; the logs stay in the build folder.

The hand-off
------------

``make handoff`` was then run in the same clone, under the same ``env -i``, and
ended with exit 0 after 18 minutes: 18 files in ``build/handoff/1.1``, each SDC
file, read alone, within 1 ps of the project's constraints (``handoff-sdc: ...
PASS within 1.0 ps``), and the manifest's first lines naming release 1.1, the
ECO and commit 83a6ba1 with a clean tree. Against the views that the working
checkout built at 1e23abd, 16 files have the same sha256; the two SPEF files
differ only in their ``*DATE`` line, and the manifest in its commit and those
two files' sums.
