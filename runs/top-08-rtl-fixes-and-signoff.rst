Top rebuilt for the first whole run's misses, then signed off whole
====================================================================

``top-07`` left gatesim, size, crossings and levels failing, and drc not run. Three
RTL changes answered them, each from its report, and the top was laid out again from
synthesis with the flow unchanged.

Crossings. Synthesis had mapped the reset synchronizer's test bypass
(``test_mode ? rst_async_n : settled_n``) to a consensus-form OA222, which kept
``rst_core_n`` live into 983 registers in func mode. The bypass of each domain reset and
of each reset status is now an ``AO22x1`` kit cell with ``~test_mode`` on its second
pair, kept under dont_touch in synthesis. A partial run (crossings and structure) on
the layout built with it passed crossings, 11 of 12 items, the twelfth being the
pending row that it made obsolete.

Size. The top's synthesized logic was 49,952 cells against the 48,000 that 1.5 times
its planned 32,000 allows. The metadata queue costs about 150 cells an entry, and the
packets in flight at line rate are 71 in the workload and program length runs, the
same figure in both, which is two batches of 32 and those being parsed. At 80 entries
synthesis gave 48,368; at 76 it gives 47,862. The workload still carries 500 packets
per 1,000 cycles, and the backpressure run fills the queue to 76 and holds ingress with
no loss. The registers run needed a change of its own for the smaller queue, recorded
in ``tile-06``.

.. list-table::
   :header-rows: 1

   * - Queue entries
     - Synthesized logic cells
     - Metadata queue cells
   * - 96
     - 49,952
     - 14,664
   * - 80
     - 48,368
     - 12,459
   * - 76
     - 47,862
     - about 11,900

Gatesim. The assertions now start only after their reset has been low for eight cycles
in a row (four in the lite and time domains), as ``tile-06`` gives in detail.

The layout from synthesis to GDS took about 14 minutes with 8 threads. Its figures
against ``top-07b``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-07b``
     - ``top-08``
   * - Worst setup at placement, ideal clocks
     - +72.2 ps
     - +184.6 ps
   * - Placed utilization of the free core
     - 0.284
     - 0.263 (floorplan check, range 0.25 to 0.40)
   * - Global route overflow, last pass
     - 2
     - 1 track on 1 edge
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Flow's extracted setup (slow), hold (fast)
     - +126.1 ps, +3.7 ps
     - +105.2 ps, +2.4 ps
   * - Clock latency, slow and fast
     - 583 ps, 365 ps
     - 566 ps, 348 ps
   * - Hold buffers from the tree stage's repair
     -
     - 18,886

The route went to detailed routing with one track of overflow left on one edge, which
the detailed router closed with no violation.

DRC. A partial run of drc alone on this GDS, 8 jobs, took 54 minutes for the 231
sampled windows of 10 um and passed::

  PASS  drc          3 of 3 items passed, 3245 s
          note: the deck ran on 231 of the die's 1152 windows; --seed draws others
          note: 320793 markers lie in 13 rules that stock blocks break too, and are not judged

The estimate of several hours in ``top-07`` came from the first windows of a run that
also held the other checks; most windows take one to three minutes.

The early sign-off of the placed top, which CI now runs, found four exceptions of the
shift SDC matching no path: the bounds on the reset status (``u_time_reset.sync_n``,
``u_lite_reset.sync_n``) into the other domains. With the kit-gate bypass, ``test_mode``
at 1 blocks that path, so they were removed. The first whole run, started before that,
was stopped; the second took 95 minutes with 6 jobs and signed the top off::

  PASS  size         2 of 2 items passed
          pass cells: 47749 cells (at most 48000), buffers and ties aside; 32000 planned
  PASS  crossings    11 of 11 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
          pass drop/VDD: 1.0723 % (at most 1.8), 7.51 mV at u_program_store.u_sram_low.u_ram
          pass drop/VSS: 1.4164 % (at most 1.8), 9.92 mV at u_program_store.u_sram_high.u_ram
  PASS  drc          3 of 3 items passed, 5532 s
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS pcf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-07`` (and ``top-07b``)
     - ``top-08``
   * - Setup (SS), hold (FF), shift hold (SS)
     - +110.1 ps, +4.7 ps, +18.9 ps
     - +119.3 ps, +1.8 ps, +14.7 ps
   * - Clock arrival (SS), skew, slew at TT
     - 539 ps, 31.9 ps, 23.4 ps
     - 573 ps (clk_core), 41.6 ps, 30.0 ps
   * - Synthesized logic cells
     - 50,460
     - 47,749
   * - Placed cells of the top's own
     - 95,709
     - 97,878
   * - Power on the workload
     - 106.4 mW
     - 107.0 mW
   * - Static IR drop, VDD and VSS
     - 1.06%, 1.41% (``top-07b``)
     - 1.07%, 1.42%
   * - Coverage, mutants (all, control)
     - 100% and 100%, 96.7% and 100%
     - 100% and 100%, 96.7% and 100%
   * - Checks failed
     - gatesim, size, crossings, ir, levels; drc not run
     - none

The hold slack at FF, +1.8 ps, is the thinnest margin of the top; flat timing across
both levels with each copy's parasitics gives the same +1.8 ps (``make
check-flat-timing``).

One mutant survives: ``u_time_to_core.toggle_seen`` inverted. The core then loads the
held time in every cycle in which the synchronized toggle has not moved, so its copy
can change a cycle or two before the toggle announces it. The bench bounds each stamp
by the time domain's updates with the crossing's latency as a window, and does not see
that. A test that pins the cycle of the core's load to the toggle is not written yet.
