CI in three branches
====================

CI ran its 12 steps one after another and took 1,971 s (33 minutes) in a clean
clone of commit 33ed04c. The top's bench, coverage and mutants took 1,043 s of
it at 4 jobs, and the top's early sign-off on its placed DEF 438 s. The steps now
run in three branches side by side, and the top is no longer placed in CI.

.. list-table::
   :header-rows: 1

   * - Branch
     - Steps, in order
     - Threads on 15 cores
   * - bench
     - top-function
     - 8
   * - flow
     - tile-flow, tile-views, top-synthesis, top-floorplan, top-check, top-early
     - 4
   * - checks
     - model, tile-function, tile-equivalence, tile-check, tile-early
     - 2

Two trials on 3 cores decided the flow branch. Routing the tile for its views
took 179 s (clock tree 56 s, routing 58 s, ECO 25 s, final 20 s, views 17 s), and
the whole branch comes to about 9 minutes at 3 threads, below the bench branch.
The top's synthesis therefore keeps reading the views of the tile's final
layout. The top's early sign-off took 267 s on its synthesized netlist at 3 jobs,
and was stopped after 8.5 minutes on a DEF of its taps stage (its tap rule had
passed after 15 s), so CI reads the netlist and leaves the top's taps to the
whole sign-off.

Clean clone
-----------

Commit c72889d was cloned, ``build`` linked to an empty folder under
``/var/cache``, and ``.ci/run`` started with an empty ``HOME`` on 8 of the 15
cores (``taskset``), with ``CI_BENCH_JOBS=5``, ``CI_FLOW_THREADS=2`` and
``CI_CHECK_JOBS=1``. Other work shared the machine throughout: the 1-minute load
average was 17.0 on the mean and 20.5 at most, and the run's processes got 3.4
cores on the mean. All 12 steps passed in 1,319 s (22.0 minutes)::

    top-function       passed    1319 s  bench
    tile-flow          passed      99 s  flow
    tile-views         passed     362 s  flow
    top-synthesis      passed      74 s  flow
    top-floorplan      passed      10 s  flow
    top-check          passed       6 s  flow
    top-early          passed     498 s  flow
    model              passed      10 s  checks
    tile-function      passed      18 s  checks
    tile-equivalence   passed      38 s  checks
    tile-check         passed       4 s  checks
    tile-early         passed     642 s  checks
    total                        1319 s
    12 passed, 0 failed

The mutants (1,316 s) set the time, and the flow branch took 1,049 s. The run
missed the 20-minute aim on a loaded machine with 8 cores. The full set of 15
cores was not measured. Scaled from the 4-job figure, the bench branch should
take about 9 minutes at 8 jobs on cores of its own, and the flow branch about 9
minutes by the trials above, so about 10 minutes in all is expected. This is an
estimate.

CI no longer judges the top's taps, its placed utilization against the lower
bound, or its stitched chains. The floorplan check on the taps stage names the
last two as left to the placed check, which ``make top-check`` runs on the
placed top, and the whole sign-off judges the taps.

Clean clone on 15 cores
-----------------------

Commit 060d23e, which holds the release's sources, was cloned on the
machine, ``build`` linked to an empty folder under ``/var/cache``, and
``.ci/run`` started under ``env -i`` with an empty ``HOME``, only ``PATH``,
``FLOW_HOME`` and ``PDK_ROOT`` set, and the default thread counts (8, 4 and 2).
It installed pytest itself. Nothing else ran on the machine. All 12 steps passed
in 814 s (13.6 minutes)::

    top-function       passed     809 s  bench
    tile-flow          passed      41 s  flow
    tile-views         passed     187 s  flow
    top-synthesis      passed      53 s  flow
    top-floorplan      passed      10 s  flow
    top-check          passed       5 s  flow
    top-early          passed     217 s  flow
    model              passed       8 s  checks
    tile-function      passed      10 s  checks
    tile-equivalence   passed      15 s  checks
    tile-check         passed       1 s  checks
    tile-early         passed     313 s  checks
    total                         809 s
    12 passed, 0 failed

CI is within its 20-minute aim. The top's bench with coverage and mutants sets
the time; the flow branch took 513 s and the checks branch 347 s. The estimate
of about 10 minutes above was short by 3.5 minutes, all of it in the bench
branch.

Release 1.0.1
-------------

``.ci/run`` was run again in a clean clone of commit 591df34, which carries the
release 1.0.1 changes (the views from sign-off's extraction, which add the
tile's extraction to ``tile-views``, and the Python packages installed from
``requirements.txt``), under ``env -i`` with an empty ``HOME`` and only
``PATH``, ``FLOW_HOME`` and ``PDK_ROOT`` set. Nothing else ran on the machine.
All 12 steps passed in 666 s (11.1 minutes)::

  top-function       passed     662 s  bench
  tile-views         passed     199 s  flow
  tile-early         passed     277 s  checks
  12 passed, 0 failed

Release 1.1
-----------

In a clean clone of commit 1d3956f, which adds the ECO and lets the
equivalence job take several stage folders, ``.ci/run`` ran the same way with
an empty ``HOME``. The sign-off run ``eco-03`` had ended before it started, and
nothing else ran on the machine. All 12 steps passed in 609 s (10.2 minutes);
the tile's equivalence step, which reads the changed job, passed in 13 s::

  top-function       passed     609 s  bench
  tile-views         passed     155 s  flow
  tile-equivalence   passed      13 s  checks
  tile-early         passed     208 s  checks
  total                         609 s
  12 passed, 0 failed
