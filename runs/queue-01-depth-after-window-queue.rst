Metadata queue depth read again after the six-entry window queue
================================================================

With the ingress window queue at six entries, packet starts are taken at line
rate without a hold, and a line-rate stream no longer falls into step with the
pass at the start of each burst. At the metadata queue's former depth of 105,
the 64-cycle egress stall of the backpressure run then held ingress for one
cycle in two of its four bursts, and ``META_ENTRIES`` went to 106. The
specification's depth table still added 71, 32 and 2 to 105, and the queue
depth table of the testbench document still gave the counts read with the
five-entry window queue.

The counts were read again in scratch copies of the sources, with the bench's
test patch applied and one copy at 105 entries. A scratch monitor, bound first
to the queue and then to the top so that it also saw the stream ports, printed, for each interval in which the queue was not empty, the peak
count, the peak before the first egress stall, the count when egress resumed
and the cycles with ``s_axis_tvalid`` high and ``s_axis_tready`` low. The
monitor was not committed. The workload, program length and backpressure runs
(seed 1) went through the sign-off command's design and bench groups, at the
1.111 ns core period and again with ``+period_ns=1.0``. Lines from the
backpressure run at 106 entries and 1.111 ns::

   12554000 ps egress stall of 64 cycles after 300 packets: ingress not ready in 0 cycles from the stall to the end of the burst
   12776000 ps meta queue busy from 10993000 ps: peak 104 at 11956000 ps, peak before the first egress stall 71, count at that stall 70, egress stall cycles 64, ingress held cycles 0
   20797000 ps egress stall of 500 cycles: ingress not ready in 435 cycles from the stall to the end of the burst

and at 105 entries::

   12552000 ps ERROR egress stall of 64 cycles after 300 packets: ingress held for 1 cycles by a 64-cycle egress stall at line rate

The peak in flight with egress keeping up is still 71, in the workload and
program length runs and before the stall in every burst. After the stall the
count peaks at 104 in the first and last bursts, one above 71 + 32, 206 and
128 cycles after egress resumes. The sum of 71, 32 and 2 is therefore 105 and
not the RTL's 106. The specification's table now carries a row of 1 for
that packet, and adds up to 106 with no margin at those two phases. Both core
periods gave the same counts and the same held cycles.

.. list-table::
   :header-rows: 1

   * - Traffic
     - 105 entries, held cycles
     - 105 entries, peak count
     - 106 entries, held cycles
     - 106 entries, peak count
   * - line rate, egress never stalled (workload and program length runs)
     - not counted
     - 71
     - not counted
     - 71
   * - 64-cycle stall after 300 packets
     - 1
     - 104
     - 0
     - 104
   * - 64-cycle stall after 308 packets
     - 0
     - 102
     - 0
     - 102
   * - 64-cycle stall after 316 packets
     - 0
     - 103
     - 0
     - 103
   * - 64-cycle stall after 324 packets
     - 1
     - 104
     - 0
     - 104
   * - 500-cycle stall
     - 437
     - 105 (full)
     - 435
     - 106 (full)

With the five-entry window queue the peaks after the 64-cycle stalls had been
103, 102, 103 and 102, and the 500-cycle stall held ingress for 436 cycles.
With 106 entries the three runs end in BENCH PASS at both periods. With 105
the backpressure run ends in BENCH FAIL at both, on the two bursts above.

The design group failed in every one of these copies, on its rule that the
bench does not reach inside the design, because of the monitor's bind. That
failure belongs to the scratch monitor alone, which is why the counts are read
outside sign-off.

Not run: the other nine bench runs and seeds other than 1, coverage, mutants,
gate-level runs, synthesis and layout with 106 entries, so the top's size at
106 is an estimate (about 52,300 cells) and the layouts and their sign-off
figures predate the change. The lock check was not applicable in the copies.
