Top release run
===============

For release 1.0 both levels were built from synthesis at commit d0ba208 in an
empty build folder: ``make tile-final`` (4 minutes at 8 threads), then ``make
top-final`` (15 minutes at 8 threads, the GDS merge 4.5 of them) beside the
tile's release run (``tile-08``). The top carries every change of the closure
work: the metadata queue of 105 entries (``top-09``), the ``clk_core`` pin
between tile rows 0 and 1 (``top-10``), and chains stitched by clock gate with
lockup latches and delay cells for hold (``top-11``). Its main figures had been
recorded before by two partial runs (``--record``) on layouts built from commit
9f78458, and the new layout gave them again to the digit. The release run
judged it with every check once the tile's run had passed::

  signoff run signoff/pcf_top.toml -j 8 --release --out build/pcf_top/signoff

  PASS  structure    7 of 7 items passed, 94 s
          note: latches that are listed: 271
  PASS  slack        45 of 45 items passed, 950 s
  PASS  rtl          7 of 7 items passed, 1464 s
          note: not a full proof: 10 of 73572 compare points rest on 20000 random cycles
          (u_ingress.meta_length[0], u_ingress.meta_length[1], u_ingress.meta_length[2] and 7 more)
  PASS  power        5 of 5 items passed, 1672 s
          note: each pcf_tile counts with the 4.195 mW of its own run
  PASS  ir           2 of 2 items passed, 2154 s
  PASS  routing      6 of 6 items passed, 2480 s
  PASS  mutants      2 of 2 items passed, 3581 s
  PASS  drc          3 of 3 items passed, 4560 s
          note: the deck ran on 231 of the die's 1152 windows; --seed draws others
          note: 323479 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It took 77 minutes. The whole output is in ``runs/pcf_top-signoff-1.0.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-08`` (33ed04c)
     - ``top-12`` (d0ba208)
   * - Metadata queue entries
     - 76
     - 105
   * - Setup SS, hold FF, shift hold SS
     - +119.3 ps, +1.8 ps, +14.7 ps
     - +61.2 ps, +7.4 ps, +25.7 ps
   * - ``clk_core`` arrival SS, TT, FF
     - 573 ps at SS
     - 453, 333, 266 ps
   * - Clock skew, slew at TT, port skew
     - 41.6 ps, 30.0 ps, not given
     - 42.5 ps, 29.3 ps, 20.4 ps
   * - Logic cells, as the size check counts them
     - 47,749
     - 52,207
   * - Placed and final instances (cells of the top's own)
     - 55,055 and 97,878
     - 60,493 and 79,259
   * - Hold cells (scan, functional, shared, ports)
     - 30,013 (19,273, 10,393, 282, 65)
     - 3,933 (229, 3,703, 1, 0)
   * - Lockup latches
     - 0
     - 271
   * - Cell area, wire length
     - 15,156.9 um2, 756,876 um (sign-off record of 33ed04c)
     - 14,309.0 um2, 795,220 um
   * - Workload power, clock power
     - 107.0 mW
     - 105.3 mW, 4.54 mW
   * - Static IR drop at workload power, VDD and VSS
     - 1.07%, 1.42%
     - 1.06%, 1.40%, at the program store's SRAMs
   * - Global route overflow, router violations
     - 1 track, 0
     - 18 tracks on 16 edges, all with free tracks, 0
   * - Mutants caught (all, control)
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

Hold cells are counted by ``make hold-buffers`` on each final layout. With the
tile's 680, the eight tiles and the top hold 8 x 680 + 3,933 = 9,373 hold
cells against 70,909 in ``top-08`` and ``tile-06c``, and 8 x 20,702 + 79,273 =
244,889 instances against 297,022. As placed they are 8 x 19,358 + 60,493 =
215,357, against the about 224,000 of the requirements.

The power check counts each tile with the 4.195 mW of the tile's own run, and
the SRAMs with their stated 8 and 1.5 mW (84.1 mW of macro power in all). Setup
at SS is a scan link from a lockup latch, which the functional mode times too
(``top-11``); the thinnest hold at FF is the same in the functional and the
shift mode.

The global route's last pass left 18 tracks over the adjusted capacity on 16
gcell edges, each with free tracks, and the detailed router finished with no
violation; the routing check passed.

Project checks
--------------

``make checks`` was run on this build, each check from its own target, with
the sign-off runs ``tile-08`` and ``top-12`` in ``build/``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``check-reset-x``
     - RESET_X PASS
     - about 1 minute
   * - ``check-scan``
     - PASS, the tile's 4 chains and the top's 40 (193 to 3,773 flip-flops, 3,901
       shift cycles), 0 bits wrong
     - about 1 minute
   * - ``check-equivalence``
     - both final netlists EQUIVALENT to the RTL (exit 0)
     - 69 s
   * - ``check-slvt``
     - PASS, 1.0% of the tile's instances and 3.8% of the top's
     - seconds
   * - ``check-utilization``
     - PASS, 54.5% with taps at the tile's placement
     - seconds
   * - ``check-flat-timing``
     - PASS: func setup +53.9 ps at SS, hold +7.4 ps at FF; shift hold +28.9 ps
       at SS and +9.0 ps at FF
     - 32 minutes at 4 threads
   * - ``check-tile-model``
     - FAIL: the view reads 5.2 ps above flat timing into the tiles at setup, slow
       corner, against a 5 ps bar; the shift of the port budget's reference explains
       5.9 ps of it (``tile-model-check``)
     - 1,417 s at 4 threads
   * - ``check-ir``
     - PASS: worst tile copy 0.50% VDD and 0.46% VSS (``u_tile_e0``), the top's own
       cells 1.03% and 1.00%, its SRAMs 1.24% and 1.46%, at 1.25 times the sign-off
       power (131.6 mW analysed), against 3%; the table and maps in ``runs/ir-*``
     - 585 s

All checks but one passed. ``check-tile-model`` fails by 0.2 ps over its bar, on
a path from the top's ``scan_in[19]`` port to a tile's scan input. Read in
full, the view agrees with the tile to 0.5 ps on that path, and the rest is the
port budget's reference register, which moves into a tile when the tiles are
timed flat (``tile-model-check``, Release build). The check stays as it is, and
the miss is listed among the README's open items.
