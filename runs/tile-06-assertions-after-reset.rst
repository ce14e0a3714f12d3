Tile sign-off with the assertions held until reset
==================================================

The tile's layout was not changed in these runs: its netlist came out of synthesis
the same, cell for cell, and the flow reused every stage. What changed is the RTL that
the bench and gatesim run around the tile's netlist, and the bench itself.

Gatesim failed in ``tile-05`` on an assertion of the metadata queue in the two cycles
before the settled core reset had acted. The first fix disabled each module's checks
until its reset had been seen low once. Its whole run (``tile-06a``) hung in the
registers run of the bench instead, because the metadata queue had meanwhile come down
from 96 to 76 entries (see ``top-08``) and that run queued 24 packets with egress held
straight after 1,200 at line rate::

  FAIL  bench        14 of 15 items passed
          fail run/test=registers: BENCH FAIL, after: 81000000 ps ERROR watchdog:
          test registers still running at 81000 ns

A full queue holds ingress by design, so about 95 packets in flight could not all be
taken. The run now lets the counting traffic drain before it holds egress, and keeps
every check of the busy pipeline after capture disable.

The second run (``tile-06b``) passed the bench, and gatesim failed on other assertions,
in runs from seeds 1 and 2 at 2 ns::

  %Error: pcf_sequencer.sv:214: Assertion failed in pcf_tb.dut.u_sequencer.window_sent_in_time
  %Error: pcf_spine.sv:400: Assertion failed in pcf_tb.dut.u_spine.g_check[2].verdict_three_after_last

From a random start the core reset's plain flip-flops (``delay_n``, ``settled_n``) and the
synchronizer's first sample can read low, then high for a cycle, before the reset port's
value reaches them. One low sample therefore did not show that the reset had acted, and
the tiles, whose reset arrives up to four register stages later, were still in their
random state. A register chain holds at most seven random values ahead of the reset, so
the checks now start after eight low cycles in a row in the core and tile domains, and
four in the lite and time domains, whose chains are three long. A Verilator build of the
RTL bench with random starts (``--x-initial unique``, seeds 1 to 3 and all ones) showed
the two failures with the previous RTL and none with the new one, in the headers,
opcodes, registers, workload and the three reset runs.

The third whole run (``tile-06c``, 8 jobs, 33 minutes) signed the tile off::

  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS pcf_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
  levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-05``
     - ``tile-06c``
   * - Gatesim
     - 0 of 24
     - 24 of 24
   * - Setup, hold (worst corner)
     - +86.0 ps SS, +5.1 ps FF
     - +86.0 ps SS, +5.1 ps FF
   * - Coverage, lines and branches
     - 100%, 99.1%
     - 100%, 100%
   * - Mutants caught, all and control
     - 93.3%, 100%
     - 96.7%, 100%
   * - Power, static IR drop
     - 4.23 mW, 0.174%
     - 4.23 mW, 0.174% (1.22 mV)
   * - DRC
     - 0, 17,665 stock markers in 10 rules
     - 0, the same stock markers

One mutant survives: ``u_decode.store_a`` stuck at 1 in the lane decoder's
``scratch_access``. That term only zeroes the scratch word select when no instruction
uses the scratch, so that the read mux stays quiet; the write enable is taken from
``ex_store_a`` and ``ex_store_x`` apart, and the read word is used only by the scratch
loads. By that reading the mutant changes no output and no test can catch it; the
command's own proof did not settle it on a design of this size, so it stays a survivor.
