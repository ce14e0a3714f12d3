Hand-off views of the signed-off levels
=======================================

``make handoff`` was run on the build of the signed-off runs ``tile-06c`` (1825dd8)
and ``top-08`` (33ed04c), at commit 01fc06a, held to two cores (``taskset``). It took
1,194 s and wrote 18 views and the manifest into ``build/handoff``. After the SDC
writer was replaced (below), a second call at cd19a16 rewrote the four SDC files and
the manifest in 427 s, on a clean tree. Every file that both levels' sign-off runs
read came out the same, so the hand-off holds exactly the judged layouts: the sha256
of ``pcf_tile.gds``, ``pcf_top.gds``, the tile's LEF and its three Liberty views equal
those in the inputs of the top's sign-off report, and the top's ``final.def``,
``final.v``, ``final.gds`` and ``final.spef`` equal the seeded ones.

The stamps made these steps run, and each that had run before gave the same
output:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Why it ran
   * - Tile synthesis
     - 20 s
     - the RTL's assertions changed in 5251351, after the tile's last synthesis
   * - Tile ECO
     - 34 s
     - the ECO's inputs now include the tile's sign-off report
   * - Tile views, three corners
     - 16 s
     - the view script changed (the Liberty files came out byte for byte the same)
   * - Top synthesis
     - 48 s
     - the RTL's assertions, as for the tile
   * - Top clock tree to final
     - 841 s
     - the shift constraints changed in 33ed04c, after the top's layout was built
       (clock tree 274 s, global route 237 s, detailed route 100 s, fill 8 s,
       ECO 141 s, final 81 s)
   * - Top views, three corners
     - 69 s
     - new
   * - Extraction, tile and top
     - 118 s
     - new
   * - SDC, four modes
     - 20 s
     - new (written by the router's timing; replaced since)
   * - Copies and manifest
     - 28 s
     - new

Note that the top's layout was built before the shift constraints that its sign-off
read. Rebuilt with them, every stage gave the same database, so the sign-off stands.

Parasitics
----------

The router's own extraction (the flow's ``final.spef``) does not match sign-off's. On
the tile, with the same rules and via resistances, its nets carry 20% more capacitance
on average (from -8% to +186% a net) and 27.74 pF in total against 25.18 pF. The
hand-off SPEF is therefore extracted by OpenROAD, as sign-off extracts it, from the
final DEF with the kit's rules and the via resistances of the kit's wire values. Both
levels' files equal sign-off's ``SS.spef`` but for the date line. The kit's rules hold
one process corner, so sign-off's SS, TT and FF files are the same, and one file
serves all three.

The tile's Liberty views are still written on the router's extraction, so they carry
its extra capacitance. The check of the view against flat timing is in
``tile-model-check``.

Top timing view
---------------

write_timing_model served the top at each corner (about 23 s a corner), with the
tile's view of the same corner and the SRAMs' typical views loaded, from its
constraints without ``set_driving_cell``. The slow view has 410 data inputs, 381
outputs, 396 setup and 393 hold arcs (the three reset ports have no hold relation)
and 748 clock-to-output arcs. At each corner the router warned that the model leaves
out the path exceptions given with ``-through`` or ``-to``, and may be too tight. In
the top's constraints these are the crossings between the core, lite and time
domains. The top's view was not timed against the top; no level above it exists here.

Constraints
-----------

The first SDC files were written by the router's timing engine. Read alone into
OpenSTA, the tile's shift file timed no path from ``scan_in[0]`` and gave a setup
slack of 8,975 ps, where the project's constraints give 2,737 ps. Its port budgets
named, as ``-reference_pin``, a register behind a clock gate, and with the scan enable
held at 1 OpenSTA passes no rising edge through the gate, so every input delay that
named it was lost::

  report_arrival g_lane[3].u_lane.u_window.g_buffer[1].g_half[0].half_data[133]$_DFF_P_/CLK
  (clk_core v) r ---:--- f 5208.82:5248.38

OpenSTA now writes each file after reading the netlist, the hand-off SPEF and the
project's constraints at the slow corner, and picks its own register at the mean
clock arrival. A second OpenSTA session reads the written file alone and must give
the same worst setup and hold slack, or make deletes the file and stops. None of the
four files sources another.

.. list-table::
   :header-rows: 1

   * - File
     - Written, setup / hold (ps)
     - Read back alone (ps)
     - Sign-off at SS (ps)
   * - ``pcf_tile.func.sdc``
     - 86.04 / 16.89
     - 86.04 / 16.89
     - 86.04 / 16.89
   * - ``pcf_tile.shift.sdc``
     - 2,737.03 / 22.14
     - 2,737.03 / 22.14
     - 2,733.39 / 16.89
   * - ``pcf_top.func.sdc``
     - 119.36 / 14.75
     - 119.36 / 14.75
     - 119.28 / 14.75
   * - ``pcf_top.shift.sdc``
     - 5,902.66 / 26.12
     - 5,902.66 / 26.12
     - 5,903.49 / 14.75

The functional files agree with sign-off to 0.1 ps. In the shift mode setup differs by
up to 4 ps, and sign-off's shift hold equals its functional hold at every corner of
both levels, which the files do not give; the cause was not found.

Release 1.0 build
-----------------

For release 1.0, ``make handoff`` was run at commit d0ba208 on the layouts built
from that commit in an empty build folder, those of the release runs ``tile-08``
and ``top-12``, while the tile's release run went on. It took 801 s on a clean
tree and wrote the 18 views and the manifest, each file with the full commit
d0ba2083424a. Its steps: tile SPEF 23 s, tile SDC 141 s for both modes with
their read-back, top views 49 s for three corners, top SPEF 96 s, top SDC 461 s.
The GDS files are the flow's ``final.gds``, which the sign-off runs' DRC and LVS
read.

.. list-table::
   :header-rows: 1

   * - File
     - Written, setup / hold (ps)
     - Read back alone (ps)
     - Sign-off at SS (ps)
   * - ``pcf_tile.func.sdc``
     - 53.92 / 25.12
     - 53.92 / 25.12
     - 53.92 / 25.12
   * - ``pcf_tile.shift.sdc``
     - 2,704.11 / 32.11
     - 2,704.11 / 32.11
     - 2,701.05 / 25.12
   * - ``pcf_top.func.sdc``
     - 61.20 / 25.67
     - 61.20 / 25.67
     - 61.20 / 25.67
   * - ``pcf_top.shift.sdc``
     - 4,825.42 / 28.88
     - 4,825.42 / 28.88
     - 4,505.94 / 25.67

The functional files agree with sign-off to 0.01 ps. In the shift mode the top's
file reads 319 ps more setup slack than sign-off and both levels' files 3 to 7 ps
more hold at SS; sign-off's shift hold again equals its functional hold. The
cause was not found, as before, and the shift files are the less certain view.

Checks seen to fail
-------------------

The SDC step failed once on a read-back log that its recipe did not find (``read back
gives '' against 'setup 86.04 hold 16.89'``), deleting the file. The manifest step
fails on a bad input: an SDC that sources a file (``handoff: FAIL:
.../pcf_top.func.sdc sources another file``), an empty file (``.../pcf_tile.lef is
missing or empty``) and a top GDS that does not place the tile the given number of
times (``--copies 9``: ``pcf_top.gds places pcf_tile 8 times, not 9``).

Not checked
-----------

The top's LEF and Liberty were read by no other tool. The hand-off GDS files are the
ones that sign-off's DRC and LVS judged, by hash; they were not checked again.

Release 1.0.1 build
-------------------

For release 1.0.1, ``make handoff`` was run under ``env -i`` with an empty
``HOME`` in the clean checkout of commit a0018bb, after ``make signoff`` had
built and signed off both levels there (``tile-09``, ``top-14``). It took 1,253
s, beside the last of the project's checks, and wrote the 18 views and the
manifest, each file with the full commit a0018bb1e7fa. Its new steps: the top's
extraction (102 s) and three views (45 s), and the four SDC files, each written
with both corners loaded and read alone at SS and FF
(``handoff-02-shift-constraints``). Both levels' SPEF files are the views'
extraction and equal sign-off's ``SS.spef`` of ``tile-09`` and ``top-14`` but
for the date line. The tile's GDS and Liberty views have the same sha256 as
those that ``top-14`` read. The top's view raised its reset ports' setup arcs
as ``handoff-03-top-exceptions`` gives.
