Sign-off of the 1 GHz grade (release 1.2), and both grades side by side
=======================================================================

Runs with --record
------------------

Each level of the grade was signed off once with ``--record`` in the working
checkout, which wrote its figures into ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Run
     - Command, commit
     - Result
   * - ``tile-1ghz-01``
     - ``make GRADE=1ghz tile-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, c0a4ebb
     - SIGNOFF PASS, 27 checks passed, 13 minutes; setup +82.0 ps (SS), hold +7.7 ps
       (FF), 4.63 mW (``runs/pcf_tile_1ghz-signoff-1.2.txt``). A first run at c0a4ebb's
       parent failed power and IR: the tile's power named the bench's run
       ``test=workload``, which at the grade is ``test=workload,period_ns=1.0``.
   * - ``top-1ghz-01``
     - the same for the top, 9ee6afc's layout
     - SIGNOFF FAIL, crossings: ``u_lite_to_time.u_request_sync.stage1`` fed a lockup
       latch besides its second stage, since the folded scan runs had left it at the
       end of its gate's run. Fixed in the stitching (``scan_sync_pairs``), which
       rebuilt the top from its chains on.
   * - ``top-1ghz-02``
     - ``make GRADE=1ghz top-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, ff5f66a
     - SIGNOFF PASS, 29 checks passed, 46 minutes; setup +86.9 ps (SS), hold +7.7 ps
       (FF), 112.5 mW (``runs/pcf_top_1ghz-signoff-1.2.txt``)

Release runs from a clean checkout
----------------------------------

The repository was cloned at commit 527679e into an empty folder beside the
locked limits, with ``build`` linked to an empty folder, and run under ``env -i``
with an empty ``HOME`` and only ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT`` set::

  make signoff SIGNOFF_GRADES=1ghz SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8

It built both levels of the grade from synthesis, signed them off with the release
bars and ran the project's eight checks on them, all in 72 minutes, and then
failed in its last step, the drop-in check, after 9 s::

  run-targets: summary          (build/1ghz/logs/signoff)
    tile-signoff passed 860 s
    top-signoff passed 2471 s
    check-scan passed 25 s
    check-reset-x passed 1 s
    check-flat-timing passed 978 s
    check-ir passed 329 s
    check-slvt passed 4 s
    check-utilization passed 1 s
    check-equivalence passed 33 s
    check-tile-model passed 502 s
  run-targets: PASS: all 10 passed
  signoff-1ghz passed 4310 s
  signoff-drop-in FAILED 9 s       exit 2 after 4321 s

- ``tile-1ghz-02``: SIGNOFF PASS with the release bars, 28 checks passed, the lock
  check comparing the locked limits and the record check passing all 17 figures
  against ``tile-1ghz-01``'s (``runs/pcf_tile_1ghz-release-1.2.txt``).
- ``top-1ghz-03``: SIGNOFF PASS with the release bars, 30 checks passed, the record
  check passing all 18 figures against ``top-1ghz-02``'s
  (``runs/pcf_top_1ghz-release-1.2.txt``). Setup +86.9 ps, hold +7.7 ps, 112.5 mW, as
  recorded.

The drop-in step builds release 1.1's abstracts with ``make GRADE=900mhz``, and
``GRADE`` given on make's command line reached the layout scripts' environment,
which then looked for a grade overlay ``flow/pcf_tile_900mhz.tcl``. The Makefile no
longer exports ``GRADE`` (5233d18); in the working checkout ``make signoff-drop-in``
then passed. ``make signoff`` with the same command was run again from a clean
clone of 5233d18 (84 minutes). Both sign-offs passed again with the release bars
(the tile 28 checks, the top 30, the record compared) and all eight checks passed
(flat timing, IR and the view check with the same figures as above), and the
drop-in step, now reached, failed in its turn: the grade's sign-off builds its
GDS but not its abstracts, and the check found no
``build/1ghz/pcf_top/views/pcf_top.lef``::

  run-targets: summary
    signoff-1ghz passed 4454 s
    signoff-drop-in FAILED 594 s
  exit 2 after 5049 s

The drop-in step now builds the grade's abstracts first (2c131ae). In that same
clean clone, updated to 2c131ae, ``make signoff-drop-in`` then passed: the
grade's top abstract against release 1.1's with all 781 pins equal, and the tile's
with all 431. A third run of ``make signoff`` from a clean clone of 2c131ae, with the same
command under the same ``env -i``, ended with exit 0 after 4,589 s (76 minutes);
this is release 1.2's own run::

  tile-signoff passed 832 s     (tile-1ghz-04: SIGNOFF PASS, 28 checks, record 17 of 17)
  top-signoff passed 2322 s     (top-1ghz-05: SIGNOFF PASS, 30 checks, record 18 of 18)
  check-reset-x passed 1 s, check-scan 18 s, check-slvt 3 s,
  check-utilization 1 s, check-equivalence 24 s, check-ir 264 s,
  check-tile-model 420 s, check-flat-timing 787 s
  signoff-1ghz passed 3943 s
  signoff-drop-in passed 645 s  (top 781 pins and tile 431 pins equal)
  run-targets: PASS: all 2 passed

The runs of 5233d18's clone are ``tile-1ghz-03`` and ``top-1ghz-04`` in the run
list, with the same figures.

Project checks on the grade's layouts
-------------------------------------

From the run of 527679e above, on the layouts of ``tile-1ghz-02`` and
``top-1ghz-03``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``
     - PASS, the tile's 4 chains alone and all 40 through the top with the tile in
       its eight copies
   * - ``check-reset-x``
     - PASS, no unknown after reset in 3,770 samples, on release 1.1's patched RTL
   * - ``check-flat-timing``
     - PASS at 1.0 GHz, both netlists with each tile copy's own parasitics: func setup
       +82.0 ps (SS), +240.9 ps (FF), hold +23.4 ps (SS), +7.7 ps (FF); shift hold
       +23.4 and +7.7 ps
   * - ``check-ir``
     - PASS at 1.25 times peak power: worst copy ``u_tile_e0`` 0.59% VDD and 0.54%
       VSS, the top's cells 1.03% and 0.95%, its SRAMs 1.35% and 1.63%, against 3%
       (``runs/ir-copies-1ghz.txt``, ``runs/ir-copies-1ghz.png``)
   * - ``check-slvt``
     - PASS, 1.1% of the tile's instances, 3.1% of the top's
   * - ``check-utilization``
     - PASS, 54.6% at placement with taps against the starting 52%
   * - ``check-equivalence``
     - EQUIVALENT (exit 0) for both final netlists against release 1.1's patched
       RTL, ``scan_en`` held at 0
   * - ``check-tile-model``
     - PASS, 48 rows, the shift mode timed with the tile's shift views
   * - ``check-drop-in``
     - not reached in that run; in the clean build of 5233d18, with the step's fix
       of 2c131ae, PASS: 781 top pins and 431 tile pins equal, outlines equal

Also run on the working build at ff5f66a:

- ``make GRADE=1ghz check-tile-model``: PASS, 48 rows, the view from 0.3 ps below
  to 0.2 ps above flat timing; the shift mode timed with the tile's shift views.
- ``make GRADE=1ghz try-tile-model-optimistic-shift``: the check failed, as it
  must, on 20 of 48 rows, every one a shift row (the shift views made 6 ps
  optimistic read 5.9 to 6.3 ps above flat timing), so the shift rows read the
  shift views.
- ``make GRADE=1ghz try-drop-in``: 27 of 27 cases gave their verdict; on the
  grade's top abstract with ``s_axis_tdata[100]`` moved by one pitch the check
  failed with ``drop-in: pin s_axis_tdata[100]: ports differ: reference M5 RECT
  27.504 0 27.528 0.4, candidate M5 RECT 27.778 0 27.802 0.4``.
- ``make GRADE=1ghz handoff``: 24 files in ``build/1ghz/handoff/1.2``, the
  views of release 1.1 and each level's shift Liberty at three corners, each SDC
  read alone within 1 ps of the project's constraints (the top's func setup at
  FF 0.26 ps apart, the largest); the manifest names release 1.2, the grade and
  the commit.

Both grades
-----------

Figures of the sign-off runs; for release 1.1 the tile of ``tile-09`` and the
ECO's top of ``eco-02``, and where those records give none (the tile's setup at
FF and hold at SS, both levels' leakage at TT) a run of the sign-off command's
power and slack checks alone on release 1.1's layouts rebuilt in this checkout,
whose setup, hold and wire length equal the records'. Hold cells are counted by
``make hold-buffers``, SLVT by ``make check-slvt``, the tile's starting
utilization by ``make check-utilization``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, 900 MHz
     - Release 1.2, 1.0 GHz
   * - Tile: setup SS, FF (func)
     - +53.9, +265.8 ps
     - +82.0, +226.5 ps
   * - Tile: hold FF, SS (func and shift)
     - +8.2, +25.1 ps
     - +7.7, +23.4 ps
   * - Top: setup SS, FF (func)
     - +58.7, +222.1 ps
     - +86.9, +238.8 ps
   * - Top: hold FF, SS (func and shift)
     - +7.0, +21.4 ps
     - +7.7, +26.2 ps
   * - Workload power, tile; top
     - 4.20 mW; 105.1 mW
     - 4.63 mW; 112.5 mW
   * - Leakage at TT, tile; top's own cells
     - 0.040 mW; 0.950 mW
     - 0.041 mW; 0.949 mW
   * - SLVT share, tile; top
     - 1.0%; 3.3%
     - 1.1%; 3.1%
   * - IR drop at workload power, top VDD, VSS (limit 1.8%); tile alone (limit 0.6%)
     - 1.06%, 1.40%; 0.16%
     - 1.15%, 1.55%; 0.22%
   * - Placed cells, tile; top (registers)
     - 20,702; 79,285 (23,217)
     - 20,574; 79,658 (23,217)
   * - Hold cells, tile; top
     - 680; 3,727
     - 755; 3,896
   * - Tile utilization at placement with taps; routed
     - 54.5%; 56.9%
     - 54.6%; 56.9%
   * - Top's global route, edges over capacity
     - 38
     - 0
   * - Throughput in the bench
     - 500 packets per 1,000 cycles, 450 Mpps
     - 500 packets per 1,000 cycles, 500 Mpps

Release 1.1 from the same checkout
----------------------------------

``make tile-final eco-views`` and ``make eco-layout`` were run in the working
checkout at its start and again with every change of the grade in place (at
ff5f66a): the second run rebuilt the stages whose scripts had changed (the
scan stitching and the global route of both levels), and the tile's DEF and
GDS, release 1.0.1's top's DEF, the ECO's DEF and the abstracts of the tile and
the ECO's top had the same sha256 both times (the GDS of the top and of the ECO
were built only the second time). On those layouts the sign-off command's
slack checks gave the tile +53.918 ps setup and +8.222 ps hold, and the ECO's
top +58.738 ps and +7.047 ps with 801,510 um of wire and 882,524 vias, each
equal to ``runs/signoff.csv`` and ``eco-02``. A whole sign-off of release 1.1
was not run again in this checkout.
