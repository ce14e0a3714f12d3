Top release run for 1.0.1
=========================

In the same ``make signoff`` as the tile's run ``tile-09`` (clean checkout of
commit a0018bb, empty ``HOME``, ``SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``), the
top was built from synthesis on the tile's views of that build (synthesis 60 s,
layout stages 724 s, GDS merge 300 s at 8 threads) and signed off with the
release bars::

  signoff run signoff/pcf_top.toml -j 8 --release --out build/pcf_top/signoff

  PASS  slack        45 of 45 items passed, 1265 s
  PASS  rtl          7 of 7 items passed, 1878 s
          note: not a full proof: 10 of 73572 compare points rest on 20000 random cycles
  PASS  ir           2 of 2 items passed, 2265 s
  PASS  mutants      2 of 2 items passed, 3692 s
  PASS  drc          3 of 3 items passed, 4530 s
          note: 325132 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The run took 76 minutes. Its layout is the one that ``top-13`` judged: the final
DEF and GDS have the same sha256 as those of the working build at 7b3ec54. The
record check compared the run's 18 main figures with ``runs/signoff.csv``, which
``top-13`` had written with ``--record`` on that layout, and every one matched.
As for the tile, the lock check was not applicable in the clean checkout and
passed alone in the working checkout. The whole output is in
``runs/pcf_top-signoff-1.0.1.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-12`` (1.0, d0ba208)
     - ``top-14`` (1.0.1, a0018bb)
   * - Setup SS, hold FF, hold SS (func and shift)
     - +61.2 ps, +7.4 ps, +25.7 ps
     - +58.7 ps, +7.6 ps, +19.0 ps
   * - Setup TT and FF
     - +165.1 ps, +222.4 ps
     - +164.7 ps, +222.1 ps
   * - ``clk_core`` arrival SS, TT, FF
     - 453, 333, 266 ps
     - 432, 320, 257 ps
   * - Clock skew, slew at TT, port skew
     - 42.5 ps, 29.3 ps, 20.4 ps
     - 45.2 ps, 30.7 ps, 23.3 ps
   * - Synthesized cells, logic cells as the size check counts them
     - 52,322, 52,207
     - 52,165, 52,035
   * - Placed and final instances of the top's own
     - 60,493 and 79,273
     - 60,269 and 79,089
   * - Hold cells (scan, functional, shared, ports)
     - 3,933 (229, 3,703, 1, 0)
     - 3,725 (255, 3,455, 1, 14)
   * - Lockup latches
     - 271
     - 271
   * - Cell area, wire length
     - 14,309.0 um2, 795,220 um
     - 14,258.0 um2, 795,848 um
   * - Workload power, clock power
     - 105.3 mW, 4.54 mW
     - 105.1 mW, 4.39 mW
   * - Static IR drop at workload power, VDD and VSS
     - 1.06%, 1.40%
     - 1.06%, 1.40%, at the program store's SRAMs
   * - Global route overflow, router violations
     - 18 tracks on 16 edges, 0
     - 38 tracks on 38 edges, none short of tracks, 0
   * - Mutants caught (all, control)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - DRC markers in rules that stock blocks break, on 231 of 1,152 windows
     - 323,479 in 16 rules
     - 325,132 in 16 rules

The top's new synthesis read the tile's views from sign-off's extraction, so
the whole layout is new; the changes above come from that. With the tile's 680
hold cells, the eight tiles and the top hold 8 x 680 + 3,725 = 9,165 hold cells
and 8 x 20,702 + 79,089 = 244,705 instances; as placed they are
8 x 19,358 + 60,269 = 215,133, against the about 224,000 of the requirements.
Setup at SS is again a scan link from a lockup latch; the thinnest hold at FF is
the same in both modes. The global route's last pass left 38 tracks over the
adjusted capacity on 38 gcell edges, none short of tracks, and the detailed
router finished with no violation.

Project checks
--------------

The same ``make signoff`` then ran the project's checks, three at a time, on the
sign-off runs in its build folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``check-reset-x``
     - RESET_X PASS
     - 2 s
   * - ``check-scan``
     - PASS, the tile's 4 chains and the top's 40, 0 bits wrong
     - 52 s
   * - ``check-equivalence``
     - both final netlists EQUIVALENT to the RTL
     - 63 s
   * - ``check-slvt``
     - PASS, 1.0% of the tile's instances and 3.2% of the top's
     - 7 s
   * - ``check-utilization``
     - PASS, 54.5% with taps at the tile's placement
     - 1 s
   * - ``check-flat-timing``
     - PASS: func setup +53.9 ps at SS, hold +19.0 ps at SS and +7.6 ps at FF; shift
       hold +19.0 ps at SS and +7.6 ps at FF, with the clock gate Liberty copies
     - 2,129 s at 4 threads, beside the other checks
   * - ``check-ir``
     - PASS: worst tile copy 0.50% VDD and 0.46% VSS (``u_tile_e0``), the top's own
       cells 1.02% and 1.07%, its SRAMs 1.24% and 1.46%, at 1.25 times the sign-off
       power (131.4 mW analysed), against 3%
     - 591 s
   * - ``check-tile-model``
     - PASS, 48 rows, the view from 0.4 ps below to 0.2 ps above flat timing; the
       table equals that of ``tile-model-check``, section "Release 1.0.1"
     - 1,145 s, two sessions at a time at 2 threads

The make step ended ``run-targets: PASS: all 10 passed`` and ``make signoff exit
0 after 10063 s`` (2 hours 48 minutes): tile 2,280 s and top 5,646 s, each with
its build, then the checks. The IR table and maps in ``runs/`` were renewed from
these runs by ``make ir-record RECORD_RUN="tile-09 and top-14"
RECORD_COMMIT=a0018bb`` in the same checkout. ``make handoff`` then built the
views (``handoff-01-views``, section "Release 1.0.1 build").

The release runs did not write ``runs/signoff.csv`` themselves: with
``--record`` the record check only writes and compares nothing, so the figures
were recorded by ``top-13`` on the same layout and the release run compared
against them.
