Top scan chains by clock gate, with lockup latches and delay cells
===================================================================

The signed-off top of ``top-08`` held 30,013 hold buffers in its 97,892 instances
(97,878 cells besides the 14 macros): 18,957 from the repair behind the tree, 8,763
on the global routes and 2,293 in the ECO. The repair logs of the tree and the ECO
alone give 8 x 4,589 + 21,250 = 57,962 for both levels; the global routes added 523 in
each tile and 8,763 in the top. ``make hold-buffers`` sorts them by the pins that each
chain of repeaters ends on:

.. list-table::
   :header-rows: 1

   * - Class
     - ``top-08``
     - ``top-11``
   * - Scan links (only SI pins behind the buffer)
     - 19,273
     - 304
   * - Functional paths
     - 10,393
     - 2,566
   * - Shared (SI and functional pins behind one buffered net)
     - 282
     - 180
   * - Ports between top and tile (a tile pin before or behind the buffer)
     - 65
     - 5
   * - All hold cells
     - 30,013
     - 3,055 (2,940 HB4xp67)

Of the scan buffers, 9,200 stood before SI pins in the ingress (parser and window
queue) and 6,790 in the metadata queue; after the change 134 and 16 do. Of the
functional ones, 4,765 padded 600 SRAM input pins, mostly the payload SRAMs'
write data (about eight buffers a pin), and the rest the parser, the window queue, the
spine's root window register and verdict chains and the ingress beat registers. After
the change 915 delay cells and buffers pad 447 SRAM pins. A shared buffer sits on a
flip-flop's output net that the repair buffered whole, ahead of a slew buffer that
feeds both logic and the next SI.

Cause. As in the tile (``tile-07``), the chains were stitched by place across the
flip-flops of different clock gates: the metadata queue's 76 entries, the parser's
slots, the payload stages and the window queue each have gates of their own. The 6,534
worst scan-link hold paths at FF in shift mode, read on the signed-off layout with
sign-off's FF parasitics, split as follows (CRPR on, derate on the unshared parts):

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
     - 3,663
     - 6.2 ps
     - 8.0 ps
     - 4.5 ps
     - 6.1 ps
     - 24.8 ps
     - 30.2 ps
   * - behind one gate
     - 2,871
     - 6.2 ps
     - 8.0 ps
     - 0.6 ps
     - 0.7 ps
     - 15.5 ps
     - 30.2 ps

The thinnest margin of the top, +1.8 ps, was such a link between the payload's two
stage gates::

  u_payload (even_stage_gate -> odd_stage_gate), SI, shift FF
  = hold 6.83 + uncertainty 8.0 + skew 6.41 + derate 7.78 (unshared 70.8 and 85.0 ps)
  = 29.02 ps needed against 30.86 ps of data        slack 1.83 ps

The links that took most padding crossed from the spine's root window gate to a
window queue entry's gate, with 198 and 226 ps of unshared clock path and 21 ps of
derate alone, or between metadata queue entries (117 and 138 ps unshared, 13 ps of
derate).

Fix. The same stitching, lockup latches and hold repair as the tile's. The top's own
eight chains hold 3,304 flip-flops each on ``clk_core``, 342 on ``clk_lite`` and 193
on ``clk_time``, as before, with 213 lockup latches. In the first run the delay cell
alone left the payload SRAMs' write data 30 to 40 ps short of hold after the tree
(RSZ-0064). That run was stopped at global route, and the repair now pads the ends
that the delay cell leaves short with buffers in a second pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-08``
     - ``top-11``
   * - Hold cells: tree, global route, ECO
     - 18,957, 8,763, 2,293
     - 2,142, 695, 218
   * - Final instances
     - 97,892
     - 71,043
   * - Cell area with the macros, utilization (flow)
     - 84,298 um2, 74.4%
     - 82,271 um2, 72.7%
   * - Global route wire length
     - 890,859 um
     - 895,274 um, 3 edges over
   * - Flow's setup SS, hold FF (extracted)
     - +105.2 ps, +2.4 ps
     - +81.8 ps, +7.5 ps
   * - Sign-off setup SS, hold FF (shift hold FF)
     - +119.3 ps, +1.8 ps (+1.8 ps)
     - +67.9 ps, +7.3 ps (+7.3 ps), partial run
   * - Scan links, sum of the distances between linked cells
     - 31,300 um
     - 65,088 um
   * - Workload power, without the tiles
     - 73.1 mW (107.0 with them)
     - 71.4 mW, partial run

At placement the top held 58,239 instances against 55,055, 213 more of them latches
(the rest of the rise was not sorted), and 27.6% of its free core
against 26.3% (floorplan check, which also traced all eight chains through the latches
and passed). Its worst setup slack with ideal clocks fell from +184.6 to +78.9 ps; the
paths behind that were not read. Global routing ended with 3 edges over capacity, which
the detailed router closed with no violation.

.. list-table::
   :header-rows: 1

   * - Both levels
     - Before
     - After
   * - Hold cells, eight tiles and the top
     - 8 x 5,112 + 30,013 = 70,909
     - 8 x 680 + 3,055 = 8,495
   * - Instances, eight tiles and the top
     - 8 x 24,893 + 97,878 = 297,022
     - 8 x 20,702 + 71,029 = 236,645

Partial sign-off, ``signoff run signoff/pcf_top.toml -j 3 --only slack,electrical``,
with the tile's views of ``tile-07`` and the tile's report of ``tile-06c``, 15 minutes::

  PASS  electrical   13 of 13 items passed, 863 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        45 of 45 items passed, 866 s
          note: paths that touch fakeram7_64x28, fakeram_256x128 are estimates: the timing views are typical only
  figures: period_ns=1.111 setup_slack_ns=0.067945 hold_slack_ns=0.007283
  SIGNOFF PARTIAL pcf_top (not signed off): 2 passed

The thinnest hold is now a link inside one metadata queue entry's gate
(``g_entry[2].packet_entry[51]`` to ``[69]``, SI), +7.3 ps at FF, with 5.4 ps of
skew and 2.2 ps of derate over 18 and 26 ps of unshared clock path.

The worst setup path at SS is a scan link, which the functional mode times too: the
lockup latch ``scan_lockup_198`` opens at the falling edge behind the spine's row 3
verdict gate at the die's north end and drives, through eleven repeaters over 510 um, the
SI of a window queue flip-flop in the hub, +67.9 ps. Two links run over 500 um, both
from a lockup latch, where a chain passes from the spine's far groups to the hub's;
before the change no link was longer than 100 um. A latch leaves such a link half a
cycle, so these two are the first place to look if setup tightens. The chain order
that cuts a domain by the gates' bands does not yet keep a chain's groups close.

A partial run of power alone (``--only power``, 14 minutes) counted no power for the
tiles::

  PASS  power        5 of 5 items passed, 832 s
          note: the power of fakeram_256x128, fakeram7_64x28, pcf_tile is only what Liberty
          and power.macro_mw state, if anything, so power and IR drop are estimates
  figures: power_mw=71.356

Its macro share, 50.6 mW, is the SRAMs' alone, and ``top-08``'s 84.4 mW was those and
eight times the tile's 4.23 mW. Without the tiles the top drew 73.1 mW before and 71.4
mW after, its own cells 22.6 and 20.8 mW. With eight tiles at ``tile-07``'s 4.20 mW the
whole would be about 105 mW, an estimate that no run made.

``make check-scan`` shifted patterns through all 40 chains, the tile's four alone and
the top's 40 with the tile's netlist in its eight copies, and passed::

  scan: chain 38: 342 flip-flops, first bit out after 342 cycles, 3091 bits matched, 0 wrong, not inverted, ok
  scan: chain 39: 193 flip-flops, first bit out after 193 cycles, 3240 bits matched, 0 wrong, inverted, ok
  scan: PASS, 40 chains

The first layouts named each latch's output net like the latch (see ``tile-07``). The
top rebuilt with the new names gave the same figures and counts as before the rename.

A partial run of structure and crossings passed, with the 213 latches listed; no
synchronizer's first stage feeds a lockup latch::

  PASS  structure    7 of 7 items passed, 55 s
          note: latches that are listed: 213
  PASS  crossings    11 of 11 items passed, 139 s

CI's early sign-off of the placed top passed too::

  PASS  placement    2 of 2 items passed, 14 s
  PASS  constrained  19 of 19 items passed, 327 s
  PASS  exceptions   3 of 3 items passed, 327 s
  PASS  sdc          22 of 22 items passed, 328 s

Not checked at the top: the rest of the whole sign-off (equivalence, rtl, gatesim,
clocks, IR, DRC, LVS, levels), the power with the tiles' and flat timing across both
levels.
``runs/signoff.csv`` still holds ``top-08``'s figures, so the record check of the next
whole run will flag the new figures until it is brought up to date.
