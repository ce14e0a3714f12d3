Tile release run
================

The tile was rebuilt from synthesis at commit 9f78458, with its scan chains
stitched by clock gate, lockup latches where a chain changes gate and delay
cells for hold (``tile-07``), and the ECO on the flow's own extraction. Its
figures were recorded by a partial run (``--only bench, size, placement,
routing, power, slack, constrained, exceptions --record``, commit dafbd86),
and the release run then judged the same layout with every check::

  signoff run signoff/pcf_tile.toml -j 6 --release --out build/pcf_tile/signoff

  PASS  structure    7 of 7 items passed, 51 s
          note: latches that are listed: 80
  PASS  slack        30 of 30 items passed, 156 s
  PASS  drc          3 of 3 items passed, 1716 s
          note: 18340 markers lie in 10 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1853 s
          note: survivor 22 (all): rtl/pcf_lane_decode.sv:220: u_decode.store_a stuck at 1 ...
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pcf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

It took 31 minutes at commit dafbd86.

For the release the tile was built again from synthesis at commit d0ba208, in an
empty build folder (``make tile-final``, 4 minutes at 8 threads), and the same
release run passed on it in 32 minutes with the same 28 checks and the same figures
to the last digit that the report gives: setup +53.9 ps, hold +8.2 ps, 4.1954 mW,
17,871 synthesized cells, 4,267.9 um2 of cells and 178,154 um of wire. The routed
layout's picture came out byte for byte the same as before. The whole output of the
run at d0ba208 is in ``runs/pcf_tile-signoff-1.0.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-06c``
     - ``tile-08``
   * - Setup SS, hold FF
     - +86.0 ps, +5.1 ps
     - +53.9 ps, +8.2 ps
   * - Hold cells (scan, functional)
     - 5,112 (4,142, 970)
     - 680 (140, 540)
   * - Lockup latches
     - 0
     - 80
   * - Instances, placed and routed
     - 19,345 and 24,893
     - 19,358 and 20,702
   * - Cell area
     - 4,561.9 um2
     - 4,267.9 um2
   * - Wire length
     - 161,098 um
     - 178,154 um
   * - Workload power
     - 4.23 mW
     - 4.20 mW
   * - Mutants caught
     - 29 of 30, 20 of 20 in control
     - 29 of 30, 20 of 20 in control

Setup lost 32 ps. The worst path is now the lane's A register loop, with more
clock skew against it than before; the loss was not analysed further, since
the margin stays above the sign-off bars at every corner. The scan wire grew
from 9.5 to 27.4 mm, because each clock gate's flip-flops are spread over most
of the tile.
