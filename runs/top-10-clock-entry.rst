Clock entry of the top between tile rows 0 and 1
================================================

``top-08`` clocked the top's registers at a mean of 573 ps at the slow corner,
half the period. The ``clk_core`` pin sat at the south-west corner of the die,
beside the hub, and the tree builder placed the root of the tree in the spine
between rows 0 and 1 (x = 77, y = 328 um), midway along its sinks, which run
from the hub's south edge to the spine's row 3 stage. The trunk from the pin
to that root was four BUFx12f and 161 ps of the 604 ps that the hub's
registers see in the flow's extraction::

    BUF 0 clkbuf_0_clk_core  BUFx12f   2.00   1.22   9.5  33.2
    BUF 1 clkbuf_1_0_0_...   BUFx12f  22.25  84.11  43.4  70.6
    BUF 2 clkbuf_2_0_0_...   BUFx12f  38.18 173.47  82.3 110.2
    BUF 3 clkbuf_3_0_0_...   BUFx12f  76.63 232.88 121.4 149.0
    BUF 4 clkbuf_4_0_0_...   BUFx12f  76.63 327.64 161.2 192.5   first fork

(level, cell, x and y in um, arrival at input and output in ps, slow corner).
Of the 19,828 register clock pins 18,172 lie in the hub, 1,656 in the spine.
The tiles' pins were reached at 355 to 372 ps.

The trunk is common to every ``clk_core`` path, so between registers the
timer credits its OCV back as clock reconvergence pessimism. It counted fully
in three places. Input ports are timed from a register's clock arrival with no
common path credited (``s_axis_tdata[5]``: launch at 615.3 ps late, capture at
525.3 ps early, CRPR 0). ``clk_lite``'s root took 24 buffers to reach
``clk_core``'s mean arrival. And every clock edge drove the 400 um trunk.

The pin now enters the west edge in the 4 um gap between rows 0 and 1, level
with the root; the pin plan is the only change. The root buffer is placed in
the spine at x = 76.6, y = 331.4 um and forks at once. Global placement also
moved: 20,343 of 20,374 registers changed place, so the whole top flow from
the pins on is a new sample, not the old layout with a shorter trunk.

To tell the pin from the placement, the old placement was taken with the pin
moved on it and the tree stage run again (placement estimate, slow corner):

.. list-table::
   :header-rows: 1

   * - Tree stage, placement estimate
     - Old pin
     - Pin moved, same placement
     - Full rerun
   * - Mean register clock arrival, slow and fast
     - 596.2 ps, 377.2 ps
     - 485.9 ps, 284.4 ps
     - 443.0 ps, 264.0 ps
   * - Hold buffers of the tree stage's repair, endpoints
     - 18,886 at 5,694
     - 18,844 at 5,498
     - 13,153 at 4,562
   * - Unshared clock path, 1,000 worst setup ends, median (p90)
     - 241 (376) ps
     - 242 (378) ps
     - 192 (232) ps
   * - Worst setup, an input port (``m_axis_tready`` to the egress gates)
     - +78.8 ps
     - +171.2 ps
     - +118.6 ps

On the same placement the pin takes 110 ps off the insertion delay and adds
92 ps to the worst input port path, but takes nothing off the unshared clock
path or the hold repair, as a common trunk should. The fewer hold buffers of
the full rerun come with its new placement and tree, and another placement
could give them back. A tree stage with the old pin at three threads gave the
old figures exactly (596.2 ps, 24 delay buffers), so the thread count is not
the cause.

The whole flow, ``make top-final`` from the floorplan to the GDS, took 19 minutes at
three threads. Its figures against ``top-08``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-08``
     - ``top-10``
   * - Mean register clock arrival, SS, TT, FF (sign-off)
     - 573, 434, 355 ps
     - 422, 313, 252 ps
   * - Clock skew; port skew of ``clk_core`` in func at SS, in shift (sign-off)
     - 41.6 ps; 9.0 ps, 20.1 ps
     - 40.8 ps; 11.3 ps, 29.5 ps
   * - Clock slew at register pins, TT (sign-off)
     - 30.0 ps
     - 30.0 ps
   * - Setup SS, hold FF (sign-off, func)
     - +119.3 ps, +1.8 ps
     - +152.4 ps, +1.4 ps
   * - Shift hold SS, FF (sign-off)
     - +14.7 ps, +1.8 ps
     - +15.9 ps, +1.4 ps
   * - Flow's extracted setup (slow), hold (fast)
     - +105.2 ps, +2.4 ps
     - +144.1 ps, +2.6 ps
   * - Worst input port setup, slow (flow's extraction)
     - +113.8 ps
     - +158.2 ps
   * - Hold cells in the layout; on input port paths
     - 30,013; 794
     - 22,455; 652
   * - Buffers in ``clk_lite``'s delay chain
     - 24
     - 15
   * - Clock tree buffers of ``clk_core`` and its gates
     - 1,425
     - 1,397
   * - Clock network power, TT, input activity 0.1
     - 4.70 mW
     - 4.43 mW
   * - Top's own cell area, instances
     - 14,750 um2, 97,892
     - 14,121 um2, 90,916
   * - Global route overflow, router violations
     - 1 track on 1 edge, 0
     - 1 track on 1 edge, 0

Clock power is the ``Clock`` group of report_power on each final database
with its flow extraction, the TT libraries and the same default activity (0.1
at the inputs, clocks from their periods), not the workload's activity. The
whole ``top-08`` run gave 4.20 mW from the workload; that was not run here.

Partial sign-off of the new layout, ``signoff run signoff/pcf_top.toml -j 3
--only slack,electrical,clocks`` (clocks added for the latency and skew)::

    PASS  electrical   13 of 13 items passed, 1286 s
      note: neither Liberty nor the SDC limits fanout
    PASS  slack        45 of 45 items passed, 1289 s
      note: paths that touch fakeram7_64x28, fakeram_256x128 are estimates: the timing views are typical only
      note: timed by the project's Liberty views as given, not flat: pcf_tile
    PASS  clocks       22 of 22 items passed, 4079 s
    figures: period_ns=1.111 setup_slack_ns=0.15236 hold_slack_ns=0.001408
    SIGNOFF PARTIAL pcf_top (not signed off): 3 passed

The worst setup path of ``top-08`` started at an input port, where OCV applies
to the whole insertion delay. That path is now out of the worst five of
``clk_core``, and a path between registers limits instead::

    top-08  0.1193  m_axis_tready (input port) -> u_egress.u_spare_gate.u_icg
    top-10  0.1524  u_compactor.current_ring[0] -> u_compactor.out_from_chunk[15]

The worst hold at FF is +1.4 ps, from ``u_spine.root_insn_first`` to the scan
input of ``u_spine.root_insn_word[48]``, against +1.8 ps between payload
stages in ``top-08``. Both sit at the flow's 2 ps hold margin.

Not run or not checked: the rest of sign-off (power on the workload, IR drop,
DRC, LVS, routing and antennas on the new layout, gatesim, equivalence), flat
timing across both levels, and the tile, which was not rebuilt. The run was held
to three cores, so each stage ran three threads where the flow pins eight, and
the old pin's tree stage came out the same at both counts. The spine trunk with a tap per row was judged
from the figures above and not built, for the reason that the specification's
clock tree section gives.
