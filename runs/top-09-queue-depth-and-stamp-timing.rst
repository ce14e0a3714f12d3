Metadata queue sized for an egress stall, and the stamp's load cycle checked
============================================================================

The metadata queue had been cut from 96 to 76 entries to fit the top's former
size limit (``top-08``). With 71 packets in flight at line rate that left 5
entries, so an egress stall of about 10 cycles held ingress while the payload
ring still had room for some 185 minimum-size packets. The specification now
asks the queue to absorb an egress stall of 64 cycles at line rate with
minimum-size packets without holding ingress, and derives 105 entries: the 71
packets in flight, the 32 that arrive during the stall, and the 2 that the
ingress stop rule keeps back for the boundary registers. ``META_ENTRIES`` is
the only RTL change. Synthesis and layout were not run again, so the top's
size at 105 entries is an estimate of about 52,000 cells (150 cells an entry
over the 47,862 of ``top-08``).

The backpressure run gained five bursts of the workload's packets at line
rate, each with one egress stall. A separate simulation of that run (seed 1)
with a monitor bound to the queue read its count. After a 64-cycle stall the
count stays 32 above its line-rate level until the burst ends, because the
compactor takes exactly 32 packets every 64 cycles, as many as arrive. The
stalls of one burst therefore add up, which the specification now says. The
peak of 103 and the 2 entries kept back meet the 105 exactly, so the depth has
no margin beyond the 64 cycles that it was derived for.

.. list-table::
   :header-rows: 1

   * - Burst
     - 76 entries, cycles without ready
     - 105 entries, cycles without ready
     - 105 entries, peak queue count
   * - 64-cycle stall after 300 packets
     - 58
     - 0
     - 103
   * - 64-cycle stall after 308 packets
     - 56
     - 0
     - 102
   * - 64-cycle stall after 316 packets
     - 58
     - 0
     - 103
   * - 64-cycle stall after 324 packets
     - 56
     - 0
     - 102
   * - 500-cycle stall
     - 494
     - 436
     - 105

The top's surviving mutant, ``u_time_to_core.toggle_seen`` inverted, loads the
core's time copy one or two cycles early. The bench held each stamp only to a
window, which such a copy meets. The specification's time crossing now states
the load cycle, and the bench checks every stamp against it from the exact
picosecond times of both clocks' edges. In a scratch copy with the mutation
and that module's assertions taken out, every one of the twelve runs fails::

    ERROR ring 1 seq 1: stamp 1528 for a first beat at 1572065 ps is not the
    time held at edge 391 to 392, whose toggle the core loaded last

Partial sign-off runs (lock, design, bench, coverage and mutants, three jobs)
on the RTL and testbench as committed with the stamp check, against the last
whole runs (``top-08`` and ``tile-06c``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - This run
   * - ``pcf_top`` lines and branches
     - 1,384 and 611, all covered
     - 1,384 and 611, all covered
   * - ``pcf_top`` mutants over all modules
     - 29 of 30
     - 30 of 30
   * - ``pcf_top`` mutants in control logic
     - 20 of 20, one more set aside
     - 20 of 20, one more proved equivalent
   * - ``pcf_top`` bench, all twelve runs
     - 17 items passed, 23.5 s of simulation
     - 17 items passed, 22.8 s of simulation
   * - ``pcf_tile`` bench, through the top's runs
     - 15 items passed
     - 15 items passed, 23.6 s of simulation
   * - ``pcf_tile`` lines and branches
     - 1,384 and 611, all covered
     - 1,384 and 611, all covered
   * - ``pcf_tile`` mutants over all modules
     - 29 of 30
     - 29 of 30, ``u_decode.store_a`` stuck at 1 surviving
   * - ``pcf_tile`` mutants in control logic
     - 20 of 20
     - 20 of 20

The tile's survivor, ``u_decode.store_a`` stuck at 1 in ``scratch_access``,
changes no output. Two more simulations of the workload run, with and
without the mutation and a monitor on each lane's scratch words, gave the
toggles that the enable saves: per tile 6,049 more select toggles, 112,946
more of the read multiplexer's AND terms and 36,554 more of its output.
With 1.1 fJ a toggle from the tile's sign-off power check, the enable saves
about 0.05 mW a tile.

Not run: synthesis, layout and every check past the function group at either
level, so the layouts and their sign-off figures still have 76 entries.
