ECO for release 1.1: COUNT_HELD on release 1.0.1's routed top
==============================================================

Release 1.1 adds the register ``COUNT_HELD`` (``eco/count_held_rtl.patch``)
by an ECO on release 1.0.1's routed ``pcf_top``. The release has no spare
cells, so every layer may change: new cells go into free sites, and the
router rewires what they touch. The tile does not change, and the ECO's top
places the same tile GDS and views. ``make eco-layout`` builds it from
``build/pcf_top/final.odb`` and the patched synthesis
(``runs/eco-01-count-held-synthesis.rst``), and a second build gave the same
final DEF byte for byte.

Plan
----

The patched synthesis remaps cells across the whole top, so its gates can't be
matched by name to the layout's. ``scripts/eco_cones.py`` simulates the
layout's netlist and the patched synthesis on the same 262,144 random
patterns at their common boundary (register, latch and macro outputs and the
input ports, matched by name) and compares every endpoint. The cones behind
the endpoints that differ are copied from the patched synthesis. A net of the
layout stands in for a net of the cone where an SMT solver proves the two
equal, and the old gates that nothing reads any more are removed.

::

  eco plan: round 1, 284 nets of the layout proved 276 equal
  eco plan: round 2, 276 nets of the layout proved 276 equal
  eco plan: 33 endpoints changed, 35 added, 486 cells copied, 273 nets reused, 367 cells removed

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Endpoints that change
     - 33: the D pins of ``u_regs.s_axil_rdata[31:0]`` and ``u_regs.s_axil_rresp[1]``
   * - Endpoints added
     - 35: 33 flip-flops (``u_ingress.count_held``, ``u_regs.g_counter[5].count[31:0]``), the enable and scan enable of ``u_regs.g_counter[5].u_counter_gate.u_icg``
   * - Cells copied from the patched synthesis
     - 486 (119 INVx1, 71 AO221x1, 46 AO332x1, 35 OA331x1, 32 OR2x2, 31 AO32x1, 24 AND2x2 and 15 other kinds)
   * - Cells removed
     - 367: 290 gates of the old read select in ``u_regs``, 45 hold buffers and 32 slew buffers on its nets

In the first plan the random values alone chose the stand-ins. Its layout
failed the sign-off's equivalence check on six read data registers
(``u_regs.s_axil_rdata[19:22]``, ``[28]``, ``[29]``), while both netlists gave
the same values on every pattern: 8 of the 284 stand-ins differ from the new
net only on inputs that random values did not reach. Every stand-in is now
proved, and a net whose proof fails is copied instead.

Layout
------

The ECO stage (``flow/eco_change.tcl``) adds the cells and rewires the 33
endpoints, puts each new cell at the mean of the cells it connects to, clears
the fillers within 4 um and 3 rows of each (6,461), and legalizes with every
start cell locked (no new cell moved more than 10.9 um). The new counter's
clock gate takes its CLK and SE from the net of its sibling
``g_counter[0]``'s gate, and copies that gate's tree of one root and five leaf
buffers (six clock buffers), with the 32 registers shared among the leaves by
place. ``u_ingress.count_held`` is clocked from the leaf of
``u_ingress.count_cut``.

The new flip-flops join the ``clk_core`` chain of the nearest flip-flop of the
layout, which is chain 35 for both groups, with a lockup latch wherever the
chain changes clock gate:

::

  scan: 1 flip-flops behind '' after u_meta_queue.g_entry\[72\].packet_entry\[41\]$_DFF_P_, before u_meta_queue.g_entry\[72\].packet_entry\[51\]$_DFF_P_
  scan: 32 flip-flops behind 'u_regs.g_counter\[5\].u_counter_gate.u_icg' after u_ingress.beat_stamp\[57\]$_DFF_P_, before u_ingress.beat_stamp\[9\]$_DFF_P_
  scan: chain 35 has 3806 flip-flops (+33) and 81 lockup latches (+4)

The other seven chains are followed from port to port and equal the release's
chain report. The nets whose pins changed and every net with wire over a new
cell lose their wires (2,312), and the router wires them again
(``flow/eco_route.tcl``, 0 violations). Without the second group, the router
stopped with 254 new pins that old wires shut in (DRT-0073).

The routed top of release 1.1 is pictured in ``runs/pcf_top_eco.png``
(``make eco-picture``); at that scale it looks as release 1.0.1's.

The copied counter is a ripple incrementer, like the other five, and missed
setup by 159 ps at SS in LVT cells. The repair stage (``flow/eco_repair.tcl``)
repairs on the layout's extraction with every start cell and every net that
reaches no new cell marked untouchable, then legalizes with the start cells
locked and routes again (1,022 nets, 0 violations). Its target is 60 ps of
setup on the new paths, the slack of the release's own paths there, and it
stopped short of it (RSZ-0062) after moving 19 new cells to SLVT and sizing 5
up. It added 47 hold buffers (HB4xp67). repair_design is left
out: it moved 1,038 start cells, drivers of nets into the tiles, whatever
their marks.

Sign-off
--------

The ECO's configuration is ``signoff/pcf_top_eco.toml``: the locked
``signoff/pcf_top.limits.toml``, the patched sources and bench, the patched
synthesis as its synthesis netlist, and ``[frozen]`` from release 1.0.1's
routed top with ports, pin order, outline and placement kept and the 367
removed cells excepted. Its goals bound the cells moved at 0 and the cells
added and removed at twice the plan (1,040 and 734). Run ``eco-02`` at
commit 6077263 wrote the record::

  signoff run signoff/pcf_top_eco.toml -j 8 --record --out build/eco/signoff

  PASS  frozen       5 of 5 items passed, 532 s
  PASS  equiv        6 of 6 items passed, 1097 s
  PASS  slack        45 of 45 items passed, 1101 s
  PASS  gatesim      24 of 24 items passed, 1119 s
  PASS  ir           2 of 2 items passed, 2125 s
  PASS  mutants      2 of 2 items passed, 2942 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pcf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Run ``eco-03`` then judged the same layout with the release bars from commit
3440975, which holds those figures in ``runs/signoff.csv``. It took 70
minutes, and its whole output is in ``runs/pcf_top_eco-signoff.txt``::

  signoff run signoff/pcf_top_eco.toml -j 8 --release --out build/eco/signoff

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       5 of 5 items passed, 510 s
  PASS  mutants      2 of 2 items passed, 3379 s
  PASS  drc          3 of 3 items passed, 4128 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pcf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check counts 577 cells added (the 530 of the change and 47 hold
buffers), 367 removed, 0 resized and 0 moved, and 2,576 nets rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (``top-14``, a0018bb)
     - Release 1.1 (``eco-02``, 6077263)
   * - Setup SS, TT, FF (func)
     - +58.7, +164.7, +222.1 ps
     - +58.7, +164.7, +222.1 ps
   * - Hold FF, SS, TT (func and shift)
     - +7.6, +19.0, +14.7 ps
     - +7.0, +21.4, +14.0 ps
   * - ``clk_core`` arrival SS, clock skew, port skew
     - 432 ps, 45.2 ps, 23.3 ps
     - 432 ps, 45.2 ps, 23.4 ps
   * - Workload power
     - 105.1 mW
     - 105.1 mW
   * - IR drop VDD, VSS at workload power
     - 1.06%, 1.40%
     - 1.06%, 1.40%
   * - Final instances of the top's own, registers
     - 79,089, 23,184
     - 79,285, 23,217
   * - Synthesized cells, logic cells as the size check counts them
     - 52,165, 52,035
     - 52,396, 52,270
   * - Cell area, wire length, vias
     - 14,258 um2, 795,848 um, 875,837
     - 14,286 um2, 801,510 um, 882,524
   * - DRC markers in rules that stock blocks break too (not judged)
     - 325,132
     - 326,184

The worst setup path lies outside the change, so setup is unchanged. The new
counter's paths have the least setup of the change: after repair the layout's
extraction gave them +44.6 ps at SS. Hold at FF fell by 0.6 ps. The new
registers added loads to the clock leaves of ``g_counter[0]``'s gate and of
``count_cut``, which moves their arrivals slightly.

Project checks on the ECO's layout
----------------------------------

Each check ran first on ``eco-02``'s layout and outputs, and ``make eco-checks``
then ran all six on ``eco-03``'s, three at a time, and passed them all::

  run-targets: PASS: all 6 passed

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco-check-scan``
     - PASS, 40 chains, chain 35 at 3,806 flip-flops
   * - ``make eco-check-reset-x``
     - PASS, 3,770 samples, none unknown
   * - ``make eco-check-flat-timing``
     - PASS, func setup +53.9 ps (SS), hold +7.0 ps (FF); shift hold +21.4 ps (SS), +7.0 ps (FF)
   * - ``make eco-check-ir``, on ``eco-02``'s power table
     - PASS at 1.25 times the workload's power: worst copy 0.50% VDD and 0.46% VSS (``u_tile_e0``), the top's cells 1.02% and 1.07%, its SRAMs 1.23% and 1.46%, as in release 1.0.1 but for the SRAMs' VDD (1.24%)
   * - ``make eco-check-slvt``
     - PASS, 3.3% at the top
   * - ``make eco-check-equivalence``
     - EQUIVALENT (exit 0) against the patched RTL, about 5 minutes, with both syntheses' stages as hints; with the patched synthesis's stages alone the search ran out of its 900 s

``make handoff`` then built release 1.1's 18 views from the ECO's layout into
``build/handoff/1.1`` (extraction 91 s, three views 45 s, GDS merge 208 s),
and every SDC file, read alone, agreed with the project's constraints within
1 ps at SS and FF. The manifest's first line names the release and the ECO.

Not done
--------

- ``make signoff`` from a clean checkout, which now builds and signs off the
  ECO after both levels, was not run at this record's commits. It was run
  later from a clean checkout of 83a6ba1 and ended with exit 0
  (``runs/make-02-signoff-release-1.1.rst``, runs ``tile-10``, ``top-15`` and
  ``eco-04``). Before that, in a clean clone of
  26ddc5b with an empty ``HOME``, ``make eco-layout`` built both levels and the
  ECO in 8 minutes (exit 0). The plan, and the final DEF and GDS of the tile,
  the top and the ECO, have the same sha256 as the working build's that
  ``eco-02`` and ``eco-03`` judged. A first try stopped at the ECO's routing
  stage, because no rule named the top's chain report, and 26ddc5b adds it.
- The chain report of the ECO is written by the ECO's own trace of the chains
  (``flow/eco_route.tcl``), which the scan check then reads.
