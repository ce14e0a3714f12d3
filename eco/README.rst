COUNT_HELD change and bench patches
===================================

Release 1.1 added the read-only register ``COUNT_HELD`` at offset 0x044: the
``clk_core`` cycles in which ``s_axis_tvalid`` is high and ``s_axis_tready``
low, 32 bits, wrapping, and cleared by the core reset alone. Its logic is part
of ``rtl/``. ``count_held_rtl.patch`` is the change as the release 1.1
ECO made it, and the build does not apply it.

The locked bench files stay as they are. The build copies ``tb/``, ``model/``
and ``tests/`` to ``build/src`` (``build/1ghz/src`` for the 1 GHz grade) and
applies ``count_held_tests.patch`` and then ``top_repairs_tests.patch``
(``BENCH_PATCHES`` in the Makefile). The sign-off configurations read the
bench from that copy, and the testbench document describes it.

The release 1.1 layout ECO and its scripts (``flow/eco_change.tcl``,
``flow/eco_route.tcl``, ``flow/eco_repair.tcl``, ``flow/eco_common.tcl``,
``scripts/eco_cones.py``, ``signoff/pcf_top_eco.toml``,
``designs/pcf_top_eco.json`` and ``count_held_rtl.patch``) are not part of the
build. They run at commit 2c131ae, the commit of releases 1.1 and 1.2, where
``make eco-layout`` builds release 1.1 from the patched synthesis and release
1.0.1's routed top. Its sign-off is recorded in
``runs/eco-02-count-held-layout.rst``.

Patches
-------

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Change
   * - ``count_held_rtl.patch``
     - ``rtl/pcf_ingress.sv``, ``rtl/pcf_regs.sv``, ``rtl/pcf_top.sv``
     - ``pcf_ingress`` registers ``s_axis_tvalid & !s_axis_tready`` into a new one-cycle pulse ``count_held`` beside ``count_discarded`` and ``count_cut``, cleared by the core reset. ``pcf_top`` wires it to ``pcf_regs``, where ``COUNTERS`` goes from 5 to 6, so the counters' own loop builds the new counter exactly as the others (a clock gate enabled by the pulse or the core reset, and a 32-bit count on ``clk_core`` with synchronous clear). The read select and the counter address range take 0x044, so a read goes through the same path as the other counters, which the lite side reads directly because the two clocks are synchronous. A read during the core reset answers SLVERR with data 0, as for every ``COUNT_*`` register.
   * - ``count_held_tests.patch``
     - ``model/pcf_model.py``, ``model/test_model.py``, ``tb/pcf_tb_pkg.sv``, ``tb/pcf_tb.sv``
     - The model gains ``core_in_reset`` (the core's reset from the port through the synchronizer) and ``held_count``, with four known-answer tests. The testbench counts the same way at the ports and checks every ``COUNT_HELD`` read against that count, over the cycles from just before the address is taken to the data.
   * - ``top_repairs_tests.patch``
     - ``tb/pcf_tb.sv``
     - Applied after ``count_held_tests.patch``. Checks of start spacing at line rate (workload and program length runs), egress at one beat a cycle for records of unequal length (program length and backpressure runs), a power-on with the resets apart with no register response after the lite reset (lite reset run), program and ``PROG_LEN`` writes with capture disabled under traffic and accesses across a lite reset (register run), four core resets at line rate (core reset run), no ready or valid at an edge that a domain takes in reset (every run), and egress beats taken at edges 1 to 3 after a core reset port falls (every run).

The offset is kept in ``pcf_regs`` and in the testbench package, not in
``pcf_pkg``, because ``pcf_pkg`` is also a source of the hardened tile, whose
sources must not change. The change touches no file of ``pcf_tile``. The new
logic is 33 flip-flops, one clock gate, a 32-bit incrementer and a wider read
select, all in ``pcf_top``. The pulse's flip-flop belongs beside the ingress
boundary registers, since it reads the ``s_axis_tvalid`` port as
``beat_valid`` does. The places where the bench reads ``COUNT_HELD`` are given
in the testbench document (Runs).

The bench takes no generated input for this check, so the generated cases in
``tests/cases`` are unchanged and the model's check of the committed cases
still passes. ``tests/cases/eco_mutants`` holds the mutants of the new logic,
which the bench does not read. Each applies with ``patch -p1 --fuzz=0`` to
``rtl/``.

Applying the patches
--------------------

For release 1.1, from the repository root of a checkout of a commit whose
``rtl/`` has no ``COUNT_HELD`` (such as 2c131ae), into a scratch copy::

   root=$(pwd)
   mkdir -p /var/cache/eco-work
   cp -a rtl tb model tests signoff tools Makefile design.json constraints scripts flow doc designs requirements.txt /var/cache/eco-work/
   cd /var/cache/eco-work
   patch -p1 < "$root/eco/count_held_rtl.patch"
   patch -p1 < "$root/eco/count_held_tests.patch"

Both patches were applied this way to a clean copy of the commit's ``rtl``,
``tb`` and ``model``, and gave files identical to those simulated.

Simulation
----------

Every run was pinned to two cores, which the other work on the machine
left free. The testbench, through the sign-off command on the patched copy::

   cd /var/cache/eco-work && taskset -c 13,14 signoff run signoff/pcf_top.toml -j 2 --only lock,design,bench --out /var/cache/eco-work/out-bench

::

   PASS  design       14 of 14 items passed, 16 s
   PASS  bench        17 of 17 items passed, 446 s
   figures: bench_packets_per_kcycle=500 bench_steady_from_ns=3801 bench_steady_to_ns=8245
   SIGNOFF PARTIAL pcf_top (not signed off): 2 passed; not applicable: lock; not run: coverage, mutants, ...

All twelve runs end in BENCH PASS. The lock check is not applicable in a
copy, so the copy's limits were not compared with the locked ones. The runs
took 33.4 s of simulation together, under the 40 s that the bench is allowed,
with a mutant run sharing the same two cores. An earlier run of the same bench
without the last printed line took 26.8 s unshared, as the unpatched bench did
(26.8 s). Lines from the runs:

::

   ring fill: admitted 600 discarded 1 captured 474 dropped 126 cut 0 held 619, 474 records checked
   egress stall of 64 cycles after 300 packets: ingress not ready in 0 cycles from the stall to the end of the burst, COUNT_HELD 1645, 1646 and 1646
   egress stall of 500 cycles: ingress not ready in 436 cycles from the stall to the end of the burst, COUNT_HELD 1649, 1650 and 2086
   core reset 1: admitted 176 discarded 1 captured 139 dropped 37 cut 0 held 16, 504 records checked
   COUNT_HELD 218 with ingress held, 0 after a core reset with records in flight

The model's tests in the patched copy::

   cd /var/cache/eco-apply && taskset -c 13,14 python3 -m pytest -q model/test_model.py

::

   165 passed in 18.17s

The mutant check, on the patched copy with the bench before its last printed
line was added::

   cd /var/cache/eco-work && taskset -c 13,14 signoff run signoff/pcf_top.toml -j 2 --only mutants --out /var/cache/eco-work/out-mutants

::

   PASS  mutants      2 of 2 items passed, 1230 s
           note: survivor 96 (control): rtl/pcf_compactor.sv:296: 'idle[ring] <= '0' stuck at 0, in the logic of u_compactor.idle

That is 30 of 30 mutants over all modules and 19 of 20 in control logic, both
over their bars. None of the 50 drawn lies in the new logic, so no mutant of
``COUNT_HELD`` was tried. The same check on an unpatched copy
(``/var/cache/eco-orig``, same command) drew the same mutants and passed 30 of
30 and 20 of 20:

::

   PASS  mutants      2 of 2 items passed, 1414 s
           note: control: set aside by rule, without proof, and redrawn: 96. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

Mutant 96 lies outside the change. In the unpatched run the check's own
analysis set it aside as changing only such pins, and redrew it. In the
patched run that analysis left an empty log within its CPU limit, so the
mutant stands as a survivor. Since it changes no output that a test can see,
no better test was written, and the design was not changed for it. The ECO's
own sign-off may show the same 19 of 20.

Mutants of the new logic
------------------------

Ten mutants of the new logic are kept as patches in
``tests/cases/eco_mutants``, each applying with ``patch -p1 --fuzz=0`` to the
patched copy. Every one changes a line that the RTL patch adds or changes, or
the new counter's own clock gate. The results below are those of the bench
with ``count_held_tests.patch`` as committed and without
``top_repairs_tests.patch``, on the RTL before the repairs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
     - First failing check
   * - ``held_on_transfer``
     - ``count_held`` from ``s_axis_tvalid & s_axis_tready``
     - killed, 12 of 12 runs fail
     - workload: ``power-on: COUNT_HELD 2, expected 0 to 0``
   * - ``held_on_valid``
     - ``count_held`` from ``s_axis_tvalid`` alone
     - killed, 12 of 12 runs fail
     - workload: ``power-on: COUNT_HELD 2, expected 0 to 0``
   * - ``held_pulse_not_reset``
     - ``count_held`` keeps its value through the core reset
     - killed, 1 of 12 runs fails (survived the first test patch)
     - reset_core: ``core reset with ingress held: COUNT_HELD 12, expected 11 to 11``
   * - ``held_reads_cut``
     - 0x044 reads ``counter[4]``
     - killed, 9 of 12 runs fail
     - workload: ``workload: COUNT_HELD 0, expected 1 to 1``
   * - ``held_offset_048``
     - ``REG_COUNT_HELD`` is 0x048
     - killed, 12 of 12 runs fail
     - workload: ``workload: COUNT_HELD 4000, expected 1 to 1``
   * - ``held_unmapped``
     - counter range ends at ``REG_COUNT_CUT``
     - killed, 12 of 12 runs fail
     - workload: ``power-on: COUNT_HELD read answered SLVERR``
   * - ``held_cut_swapped``
     - held and cut swapped in ``count_event``
     - killed, 9 of 12 runs fail
     - workload: ``workload: COUNT_HELD 0, expected 1 to 1``
   * - ``held_gate_no_reset``
     - gate of counter 5 not enabled by the core reset
     - killed, 2 of 12 runs fail
     - reset_core: ``core reset 1: COUNT_HELD 27, expected 16 to 16``
   * - ``held_previous_ready``
     - ``count_held`` takes ``s_axis_tready`` of the cycle before
     - killed, 4 of 12 runs fail
     - limits: ``longest packets with idle cycles: COUNT_HELD 668, expected 666 to 666``
   * - ``held_one_cycle_late``
     - ``count_held`` registered one cycle later
     - killed, 2 of 12 runs fail
     - backpressure: ``ring fill: ingress held: COUNT_HELD 403, expected 404 to 407``

With the first test patch, ``held_pulse_not_reset`` survived with every
run ending in BENCH PASS, and the other nine failed at the same first check as
above. The mutant shows only when the cycle before a core reset holds a
beat, and none of that bench's core resets did. The bench now holds ingress
with an egress stall and resets the core while the MAC is in mid-packet. The
pulse left from the last held cycle then adds 1 to the count after the reset,
which the next checkpoint finds. The RTL patch was not changed.

Each run used its own copy of the sources with both patches applied, and one
mutant patch for a mutant run::

   root=$(pwd)
   mkdir -p /var/cache/eco-mutants/base
   cp -a rtl tb model tests signoff tools Makefile design.json designs constraints scripts flow doc requirements.txt /var/cache/eco-mutants/base/
   cd /var/cache/eco-mutants/base
   patch -p1 --fuzz=0 < "$root/eco/count_held_rtl.patch"
   patch -p1 --fuzz=0 < "$root/eco/count_held_tests.patch"
   cp -a /var/cache/eco-mutants/base /var/cache/eco-mutants/runs/NAME
   cd /var/cache/eco-mutants/runs/NAME
   patch -p1 --fuzz=0 < "$root/tests/cases/eco_mutants/NAME.patch"
   taskset -c 11,12 signoff run signoff/pcf_top.toml -j 2 --only lock,design,bench --out /var/cache/eco-mutants/runs/NAME/out-bench

For the committed test patch the base copy was the first one with the bench
edited. Both patches applied to that commit's ``rtl``, ``tb`` and ``model``
gave files identical to it.

Two runs went side by side, one on cores 11 and 12 and one on cores 13 and
14. All ten mutants were run with the first test patch and again with the
current one, and the unmutated copy with each. The unmutated copy passes with
the current test patch:

::

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        17 of 17 items passed, 206 s
   SIGNOFF PARTIAL pcf_top (not signed off): 2 passed; not applicable: lock; not run: coverage, mutants, ...

Its twelve runs took 30.0 s of simulation together, with a mutant run on the
other two cores. The reset_core run prints:

::

   12276000 ps core reset with ingress held: admitted 2 discarded 1 captured 2 dropped 0 cut 0 held 11, 1017 records checked

The Simulation section above was run with the first test patch. With the
current one, the model's tests were run again in the copy
(``taskset -c 11,12 python3 -m pytest -q model/test_model.py``, 165 passed).
The sign-off command's own mutant check was not run again.

Tests of the top's repairs
--------------------------

``top_repairs_tests.patch`` tests four rules at the ports of ``pcf_top``
that the RTL before the repairs breaks: packet starts at line rate, egress
capacity, program loads with capture disabled under traffic, and no transfer
in a domain reset. The checks follow the specification and the interface
specification, with the AXI4-Lite outcomes across a lite reset as the
register map gives them. The bench already has the twelve runs that the
sign-off command allows, so the patch adds no run and puts each check into
the run whose subject it is. The testbench document describes the checks,
their edge counts and their weaknesses.

The patch was applied to a copy as above, after ``count_held_tests.patch``,
and the bench was run through the sign-off command, pinned to two cores::

   patch -p1 --fuzz=0 < eco/count_held_tests.patch
   patch -p1 --fuzz=0 < eco/top_repairs_tests.patch
   taskset -c 11,12 signoff run signoff/pcf_top.toml -j 2 --only lock,design,bench --out OUT

The repaired RTL is ``rtl/`` and ``doc/`` of commit 2482825, put into a second
copy. For the 1 GHz grade the copy's ``designs/pcf_top_1ghz.json`` reads the
copy's own ``rtl/``, ``tb/``, ``tests/cases`` and model, and the same command
runs ``signoff/pcf_top_1ghz.toml``.

On the RTL before the repairs (``rtl/`` of commit 432d894), four runs fail,
each at a new check::

   FAIL  bench        13 of 17 items passed, 101 s
           fail run/test=workload: BENCH FAIL, after: 1589000 ps ERROR workload: s_axis_tready low while a packet start waits at edge n+10, 2 cycles after the previous start
           fail run/test=proglen: BENCH FAIL, after: 189000 ps ERROR proglen segment 0 (PROG_LEN 1): s_axis_tready low while a packet start waits at edge n+10, 2 cycles after the previous start
           fail run/test=reset_core: BENCH FAIL, after: 1938000 ps ERROR s_axis_tready high at clk_core edge 3 after rst_core_n fell, with the core's reset in force
           fail run/test=registers: BENCH FAIL, after: 13867000 ps ERROR capture disabled under line-rate traffic: 26 of 40 PROG_LEN and PROG_HI[5] writes refused, the first write 0x0028868a to 0x42c answered SLVERR

Further lines of the same runs::

   ERROR odd start spacing: s_axis_tready low while a packet start waits at edge n+98, 2 cycles after the previous start
   ERROR records of 56 and 72 bytes: egress moved 320 beats in 400 cycles at line rate (800 a 1,000 cycles), one a cycle expected
   ERROR capture disabled under line-rate traffic: 11 of 20 STATUS reads not 0x01 under mask 0x1f, the first OKAY 0x00000000
   ERROR late TIME_SET_LO write raised after the fall of rst_lite_n: taken at clk_lite edge 3 after rst_lite_n fell and never answered
   ERROR early ID read raised before the fall of rst_lite_n: taken at clk_lite edge 1 and answered OKAY 0x50434601 after the reset, SLVERR with data 0 expected

On the repaired RTL every new check passes at both periods::

   records of 56 and 72 bytes: 400 egress beats in the 400 cycles of the burst's middle half
   capture disabled under line-rate traffic: 0 of 40 writes refused, 0 of 20 STATUS reads not 0x01, 0 of 10 PROG_HI[5] reads wrong
   early TIME_SET_LO write raised before the fall of rst_lite_n: released at clk_lite edge 18, taken at 1, response raised after the reset at 24 and taken at 24

.. list-table::
   :header-rows: 1

   * - Runs
     - RTL before the repairs, 1.111 ns
     - RTL of 2482825, 1.111 ns
     - RTL of 2482825, 1.000 ns
   * - ``workload``, ``proglen``, ``reset_core``, ``registers``
     - FAIL
     - PASS
     - PASS
   * - ``backpressure``
     - PASS
     - FAIL
     - FAIL
   * - the other seven
     - PASS
     - PASS
     - PASS
   * - simulation, all twelve runs
     - 13.9 s, ``registers`` stopped at its twentieth failure
     - 19.7 s
     - 15.2 s

The ``backpressure`` run fails on the repaired RTL of 2482825 at an existing
check, not a new one: two of the four 64-cycle egress stalls at line rate hold
ingress for one cycle, which the specification's queue depth rules out
(``egress stall of 64 cycles after 300 packets: ingress held for 1 cycles by a
64-cycle egress stall at line rate``, and the same after 324 packets). The
bench without this patch fails there in the same way on that RTL. With the
metadata queue at 106 entries (commit 25a1220) the workload, program length
and backpressure runs (seed 1) pass at both periods with the bench's test
patch (``runs/queue-01-depth-after-window-queue.rst``). The other nine runs
were not run on that RTL. The
patch adds about 7,500 ``clk_core`` cycles over the four runs (``registers``
3,252, ``proglen`` 1,986, ``reset_core`` 1,442, ``workload`` 864). The model
is unchanged, so its tests were not run again.

Not run or not done
-------------------

* Before the release 1.1 layout ECO, gate-level runs, coverage and every later
  check were not run, because the released netlists lacked the new register.
  The ECO's sign-off ran them on its own netlist
  (``runs/eco-02-count-held-layout.rst``).
* The count's wrap at 2^32 is shown by the model's tests alone. The bench
  never reaches it, as for the other counters.
* In the lite and time reset runs ingress is never held, so the reads there,
  the first-cycle reads among them, find a count of 0. Non-zero counts are
  read after a lite reset only in the capture stop run.
* The reference model document (Scope, which leaves counters to the bench)
  does not describe the model's ``core_in_reset`` and ``held_count``, which
  exist only in the build's patched copy of ``model/``.
* The ``ID`` register keeps its value, so software can tell release 1.1 from
  1.0 only by the SLVERR that release 1.0 gives at 0x044.
* The sign-off command's coverage, mutant and gate-level checks were not
  run with ``top_repairs_tests.patch``, nor on the current RTL, and no mutant
  of the repairs was tried.
