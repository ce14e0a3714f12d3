Project checks on bad inputs
============================

The six checks that ``make checks`` runs beside the sign-off command were each given a
scratch copy with one fault in it. The copies lie in ``build/checks/bad`` and went to
the ordinary targets through make variables, so each script ran as it does on the real
layouts. Every run ended with the script's exit code 1, which make reports as an error.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Target
     - Bad input
     - Seen
   * - ``check-scan``
     - the tile's final DEF with one flip-flop of chain 3 bypassed, the SI pin of the
       flip-flop after it moved onto the net before it
     - chain 3 gives its first bit after 1,799 shift cycles instead of 1,800, and 56 bits
       come out with the wrong polarity
   * - ``check-reset-x``
     - a copy of ``rtl/pcf_egress.sv`` whose reset keeps ``m_axis_tvalid`` instead of
       clearing it
     - ``m_axis_tvalid`` is unknown in 36 samples after the resets have acted
   * - ``check-flat-timing``
     - the top's placed netlist cut off after 3 MB
     - every mode and corner stops at the netlist's syntax error
   * - ``check-ir``
     - the top's power table with every instance at 20 times its power
     - the top's own cells drop 29.4% on VDD and 29.3% on VSS, above 3%
   * - ``check-slvt``
     - the tile's final DEF with two in five of its LVT cells renamed to SLVT
     - the tile holds 40.6% SLVT instances, above 35%
   * - ``check-utilization``
     - the tile's placed DEF with every INVx1, BUFx2 and SDFHx1 replaced by its largest
       sibling (INVx13, BUFx16f, SDFHx4)
     - 67.4% of the free core, outside 50 to 60%

Each check also fails when an input is missing. On the day of these runs the top was
placed but not routed, so ``make check-flat-timing`` stopped at once::

  flat-timing: FAIL: the routed levels are not there yet, missing: build/pcf_top/signoff/layout/final.v

Scan shift
----------

::

  make check-scan CHECK_TILE_LAYOUT=build/checks/bad/tile_bypass.def CHECK_DIR=build/checks/bad

  scan: chain 2: 1799 flip-flops, first bit out after 1799 cycles, 130 bits matched, 0 wrong, inverted, ok
  scan: chain 3: 1800 flip-flops, first bit out after 1799 cycles, 73 bits matched, 56 wrong, not inverted, MISS
  scan: FAIL: the simulation failed: exit status 1, see build/checks/bad/scan_tile/simulation.log

The flip-flops start unknown in the four-state simulation, so a chain's output stays
unknown until the first shifted bit has passed every flip-flop. A chain one flip-flop
short shows its first bit a cycle early, and from then on half of its bits have the
wrong polarity, because the inversion of SDFH chains follows the number of flip-flops.

Four-state reset
----------------

::

  make check-reset-x TOP_RTL="... build/checks/bad/rtl/pcf_egress.sv" CHECK_DIR=build/checks/bad

  reset-x: ERROR 48.928 ns: m_axis_tvalid is 0x
  reset-x: RESET_X samples 3770 unknown 36
  reset-x: FAIL: the simulator exited with 1, see build/checks/bad/reset_x/simulation.log

Flat timing
-----------

::

  make check-flat-timing CHECK_TOP_SIGNOFF=build/checks/bad/flat_top CHECK_DIR=build/checks/bad

  flat-timing: FAIL: func at slow did not finish (exit 1), see build/checks/bad/flat_timing/func_slow.log
  flat-timing:   Error: 171 build/checks/bad/flat_top/layout/final.v line 101304, syntax error

A trial with the routed tile and the placed top's whole netlist, which has no parasitics
and no clock tree yet, read and linked both levels and timed every mode and corner. It
reported the fast corner's hold misses at the payload SRAMs' inputs, which the top's
hold repair after its clock tree is to mend, and failed for the missing parasitics::

  flat-timing: func slow: setup 3.4 ps, hold 3.3 ps, 8 tile copies, parasitics of tile, met
  flat-timing: func fast: setup 283.3 ps, hold -20.8 ps, 8 tile copies, parasitics of tile, MISSED
  flat-timing: FAIL: the figures above have ideal clocks and lack parasitics; missing: ...

Drop per tile copy
------------------

The scratch folders held the stand-in power tables of both levels, the top's scaled by
20, each beside a report that gives its bench and power as passing::

  make check-ir CHECK_TOP_SIGNOFF=build/checks/bad/ir_top CHECK_TILE_SIGNOFF=build/checks/bad/ir_tile \
    CHECK_DIR=build/checks/bad CHECK_IR_TABLE=build/checks/bad/ir-copies.txt CHECK_IR_PICTURES=build/checks/bad/ir-

  ir: u_tile_e0      MY  276/253         7.97        1.78    9.75   1.39         6.69        2.08    8.77   1.25
  ir: top cells                                            205.50  29.36                           204.83  29.26
  ir: FAIL: above 3.0%: top cells VDD at 29.36%, top cells VSS at 29.26%

SLVT share and utilization
--------------------------

::

  make check-slvt CHECK_TILE_LAYOUT=build/checks/bad/tile_slvt.def

  slvt: pcf_tile       24893   14786       0   10107     0      40.6%
  slvt: FAIL: above 35%: pcf_tile at 40.6%

  make check-utilization CHECK_TILE_PLACED=build/checks/bad/tile_utilization.def

  utilization: 67.4% with taps (66.8% without), against the starting target of 52%, +15.4 points
  utilization: allowed 50% to 60%, since the specification states no range
  utilization: FAIL

Equivalence of the final netlists
---------------------------------

A copy of the top's final netlist (top-08 layout, commit 33ed04c) had one AND2x2
cell, ``_4049_``, made an OR2x2, and the equivalence script ran on it as
``make check-equivalence`` runs it on the real netlist::

  EQUIV_MACRO_LIBS="... pcf_tile_slow.lib" EQUIV_BLACKBOXES=pcf_tile \
    tclsh tools/equiv.tcl pcf_top "clk_core clk_lite clk_time" build/eqbad/final_bad.v ...

  equivalence: build/eqbad/final_bad.v against the RTL of pcf_top ends with exit code 1, no proof

The unchanged netlists of both levels were proved equal in 9.5 minutes.
