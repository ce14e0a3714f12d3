Tile scan chains by clock gate, with lockup latches and delay cells
====================================================================

The signed-off tile of ``tile-06c`` held 5,112 hold buffers in 24,893 instances:
4,233 from the repair behind the tree, 523 on the global routes and 356 in the ECO.
``make hold-buffers`` (``scripts/hold_buffers.py``) sorts them by the pins that each
chain of repeaters ends on: 4,142 delayed only scan inputs (SI), 970 functional pins,
nearly all edge registers behind the tile's inputs, whose hold budget is 0.

Cause. The chains were stitched by place, in bands across the whole tile, while the
flip-flops of one clock gate are spread over most of it (a window half's 271
flip-flops over 58 by 94 um). So nearly every scan link joined two gates. The 3,000
worst scan-link hold paths at FF in shift mode were read on the signed-off layout with
sign-off's FF parasitics, and each split into the flip-flop's hold time, the
uncertainty, the skew between the two branches below their last common buffer, and the
5% derate on those two unshared parts (CRPR credits the shared part). Of the 3,000,
2,701 crossed gates:

.. list-table::
   :header-rows: 1

   * - Scan links
     - Paths
     - Hold time
     - Uncertainty
     - Skew
     - Derate, unshared
     - Hold need
     - Clock to QN
   * - across two gates
     - 2,701
     - 6.2 ps
     - 8.0 ps
     - 4.9 ps
     - 7.0 ps
     - 26.1 ps
     - 29.9 ps
   * - behind one gate
     - 299
     - 6.5 ps
     - 8.0 ps
     - 1.1 ps
     - 1.2 ps
     - 16.8 ps
     - 29.9 ps

A link across gates has 40 to 105 ps of unshared clock path, through the tree's upper
levels, the gate and its own subtree, so the derate alone costs 4 to 9 ps. Against the
tree stage's hold margin of 5 ps, 1,494 of the 3,000 fell short and took a buffer,
13.1 ps at FF on average. The worst link as signed off, still unbuffered::

  g_lane[1].u_lane.u_scratch.g_word[8].word[20] -> g_word[9].word[20]/SI   shift FF
  launch clock 126.86, capture clock 150.76, uncertainty 8.00, CRPR -14.87,
  library hold time 6.18, clock to QN 28.29      slack 5.15 ps
  = hold 6.18 + uncertainty 8.0 + skew 4.68 + derate 4.35 (unshared 39.1 and 48.1 ps)
    against 28.36 ps of data

Fix. ``flow/scan_stitch.tcl`` now groups each domain's flip-flops by the clock gate
that their clock net traces back to (flip-flops clocked straight from the root form
one more group), takes the groups in bands by the centre of their flip-flops, orders
each group in a serpentine whose bands widen to its spread, and cuts the domain into
chains of equal length. Inside a chain the runs of one gate are ordered out and back
from the ports. Where a chain changes gate, a ``DLLx1`` lockup latch, open while the
clock is low and clocked with the launching flip-flop, hands the bit on at the falling
edge. That gives 80 latches in 4 chains of 1,799 or 1,800 flip-flops. The hold repair
(tree, global route and ECO) now inserts ``HB4xp67`` delay cells, then pads with
buffers only the ends that those leave short.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-06c``
     - Stitching only
     - Stitching and delay cells
   * - Hold cells on scan links
     - 4,142
     - 155
     - 140
   * - Hold cells on functional paths
     - 970
     - 1,131 (and 1 shared)
     - 540
   * - Hold cells in all
     - 5,112 (BUFx2, BUFx4)
     - 1,287 (BUFx2, BUFx4)
     - 680 (674 HB4xp67)
   * - Lockup latches
     -
     - 80
     - 80
   * - Final instances
     - 24,893
     - 21,305
     - 20,702
   * - Cell area, utilization
     - 4,561.9 um2, 60.3%
     - 4,311.7 um2, 57.0%
     - 4,267.9 um2, 56.4%
   * - Scan wire at stitching, by place
     - 9,508 um
     - 27,416 um
     - 27,416 um
   * - Global route wire length
     - 215,036 um
     -
     - 231,340 um, no overflow
   * - Flow's setup SS, hold FF (extracted)
     - +77.8 ps, +5.5 ps
     - +44.3 ps, +8.8 ps
     - +44.1 ps, +8.5 ps
   * - Sign-off setup SS, hold FF
     - +86.0 ps, +5.1 ps
     -
     - +53.9 ps, +8.2 ps (partial run)
   * - Workload power
     - 4.23 mW
     -
     - 4.20 mW (partial run)

The stitching-only column is the same flow with the buffers as hold cells. The scan
wire is the sum of the distances between linked cells at stitching, in place of
routed length. The remaining scan hold cells sit on links inside one gate whose
flip-flops hang on different leaves, and on the first link from each scan input.
After the change the worst scan link at FF in shift mode lies inside one gate, with
8.2 ps of slack and a hold need of 21.8 ps (skew 3.8, derate 2.9).

Setup at the slow corner fell from +77.8 to +44.1 ps in the flow. The worst path is
now the lane's A register loop (``a_register[2]`` to ``a_register[31]``), with 40 ps
of skew against it, as the edge path before had 38; the loss was not analysed further.

Partial sign-off, ``signoff run signoff/pcf_tile.toml -j 1 --only slack,electrical``,
13 minutes; shift mode gave +2,701 ps of setup at SS and +8.2 ps of hold at FF::

  PASS  electrical   13 of 13 items passed, 767 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        30 of 30 items passed, 769 s
  figures: period_ns=1.111 setup_slack_ns=0.053918 hold_slack_ns=0.008222
  SIGNOFF PARTIAL pcf_tile (not signed off): 2 passed

``make check-scan`` flushed the tile's four chains through the final netlist, alone and
in each of the top's eight copies, and passed (``top-11``). The simulation's models now
change the outputs of flip-flops and latches 10 ps after the clock edge. The tile's
check passed without that too, but in a simulation without delays a lockup latch on a
deeper leaf of the tree than its flip-flop could close only after the bit that the same
edge launched.

The first layouts named each latch's output net like the latch itself, which a Verilog
netlist cannot hold, and sign-off's power run stopped on reading the tile's netlist::

  ERROR power        0 of 1 items passed, 113 s
          error run: yosys exited with 1: .../layout/final.v:116494: ERROR: Cannot add
          cell `\scan_lockup_1' because a signal with the same name was already created

The net is now ``scan_lockup_N_q``. The tile rebuilt with it is the layout that the
partial sign-off above read, line for line once both DEFs are sorted, but for those
80 net names.

A partial run of power alone (``--only power``, 17 minutes) read the renamed netlist and
gave 4.20 mW on the workload, against 4.23 mW, with 40 uW of leakage against 46::

  PASS  power        3 of 3 items passed, 1005 s
  figures: power_mw=4.1954

CI's equivalence step (``make ci-tile-equivalence``) on the placed tile with latches
ended without a proof::

  diagnosis: registers without partner (none found): candidate scan_lockup_1, ...
  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The latches feed only SI pins, which ``scan_en`` at 0 leaves unread, so the job's copy
of the netlist now turns each into a wire from D to Q. The step then proves the placed
tile equal to the RTL; the final netlist of ``tile-06c``, without latches, proved
equal with the old job.

A partial run of structure, equiv and rtl passed on the renamed netlist, with the
latches listed under ``[[allow]]``::

  PASS  structure    7 of 7 items passed, 45 s
          note: latches that are listed: 80
  PASS  equiv        5 of 5 items passed, 82 s
  PASS  rtl          5 of 5 items passed, 91 s

Partial runs of crossings and clocks (clock skew 15.2 ps, port skew 5.8 ps, slew 28.9
ps at TT) and CI's early sign-off of the placed tile passed as well::

  PASS  crossings    2 of 2 items passed, 178 s
  PASS  clocks       10 of 10 items passed, 1020 s
  PASS  exceptions   3 of 3 items passed, 435 s
  PASS  constrained  19 of 19 items passed, 435 s
  PASS  sdc          20 of 20 items passed, 436 s
  figures: timed_endpoints=29268 exceptions=4 excepted_endpoints=0

Not checked: the rest of the whole sign-off (bench, coverage, mutants, gatesim, size,
IR, DRC, LVS, levels), and flat timing across both levels.
``runs/signoff.csv`` still holds ``tile-06c``'s figures, so the record check of the next
whole run will flag the new slack, power and cell count until it is brought up to date
from that run.
