Tile clock tree, routing and ECO
================================

The placed tile was taken on to GDS by the stages ``cts``, ``global_route``,
``detail_route``, ``fill``, ``eco`` and ``final``, each timing the functional and the
shift mode at the slow and the fast corner. The tree was built with its wires estimated
on M5, LVT buffers and a skew bound of 30 ps. The scan enable was rebuilt as a tree of
63 leaves under 8 branches and one buffer at the port, in place of the chains of up to
nine buffers that the slew repair at placement had left. The SDC was read again behind
the tree, so that the port budgets count from the tree's mean arrival, and setup and
hold were repaired at both corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree (estimates)
     - Routed, extracted
   * - Worst setup slack, slow corner
     - +70.7 ps (ideal clock)
     - +81.8 ps
     - +77.8 ps
   * - Worst hold slack, fast corner
     -
     - +4.1 ps
     - +5.5 ps
   * - Worst hold slack, slow corner
     -
     -
     - +17.1 ps
   * - Mean insertion delay, slow / fast corner
     -
     - 238.7 / 144.3 ps
     - 227.4 / 136.0 ps
   * - Utilization
     - 54.3%
     - 59.9%
     - 60.3%
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Router violations
     -
     -
     - 0

Hold took 4,233 buffers behind the tree, 8 on the global routes and 356 in the ECO.
Almost all of them sit on scan paths from one flip-flop's QN to the next one's SI, which
are checked in both modes and miss by up to 25 ps at the fast corner where neighbours
hang on different leaves of the tree. Without a margin about 1,050 such paths miss, and
with 5 ps about 3,800. The ``window_data`` and ``insn_*`` edge registers took the rest,
since their inputs arrive at the tree's mean with a hold budget of 0::

  Startpoint: win_data[238] (input port clocked by clk_core)
  Endpoint: window_data[238]$_DFF_P_
  Corner: fast
  -26.95   slack (VIOLATED)       before the hold repair

The tree builder gave a latency of 241.2 to 255.4 ps, 14.2 ps of skew and a
largest slew of 39.5 ps at a register.

The ECO timed the routed and filled tile on its own extraction (no sign-off run had yet
read this layout), found no setup, slew or capacitance miss, padded hold to a margin of
2 ps and routed the 356 new buffers incrementally without a violation.

From the synthesized netlist to the GDS and views the flow takes about 4 minutes on 8
threads: the tree stage 40 to 60 s, global route 24 s, detailed route 16 s, the ECO
17 s and the GDS merge 55 s.
