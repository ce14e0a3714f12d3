Tile release run for 1.0.1
==========================

For release 1.0.1 the repository was cloned at commit a0018bb into an empty
folder, with ``build`` linked to an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` was started under ``env -i`` with an
empty ``HOME`` and only ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT`` set. It first
installed the Python packages of ``requirements.txt``, then built the tile from
synthesis (synthesis 33 s, layout stages 291 s, GDS 75 s, extraction 27 s, views
14 s) and ran its sign-off with the release bars::

  signoff run signoff/pcf_tile.toml -j 8 --release --out build/pcf_tile/signoff

  PASS  slack        30 of 30 items passed, 238 s
  PASS  drc          3 of 3 items passed, 1694 s
  PASS  mutants      2 of 2 items passed, 1828 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pcf_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The run took 30.5 minutes and the make step 38 minutes with the build. The
tile's layout does not change in this release: its GDS and its three Liberty
views came out byte for byte the same as those of the working build that the top
of ``top-13`` read, and every figure equals ``tile-08``'s (setup +53.9 ps at SS,
hold +8.2 ps at FF, 4.1954 mW, 17,871 synthesized cells). The views themselves
are new, written on sign-off's extraction (``views-01-signoff-extraction``).

One check was not applicable here that ``tile-08`` judged: ``lock``, since the
clean checkout has no folder of locked limits beside it, so the check compared
nothing. The lock check alone, run in the
working checkout on the same committed limit files, passed (``PASS lock 2 of 2
items passed``). The whole output of the release run is in
``runs/pcf_tile-signoff-1.0.1.txt``.
