# Derwent-PCF

Derwent-PCF is the packet capture filter engine of a dual-100GbE capture card.
It takes the MAC's merged 256-bit AXI4-Stream, stamps and parses every packet
into a 64-byte normalized header window, runs a classic BPF program on each
window in one of 32 lanes, and sends the packets that pass, truncated and
behind a 16-byte record header, to the DMA engine as four packed ring streams.
It is built in ASAP7 at 900 MHz as two hardened levels: `pcf_tile`, four
filter lanes placed eight times, and `pcf_top`, with the parser, time unit,
registers, program store, spine, payload buffer, metadata queue, compactor and
all six SRAMs.

<img src="runs/pcf_top.png" alt="routed pcf_top: eight tiles either side of the spine over the hub" height="420">

Both levels are signed off. `pcf_tile` and `pcf_top` each passed a whole run of
the sign-off command (SIGNOFF PASS), the top's with every check including drc
and the tile's own run (levels). Excerpts of both runs are in
`runs/pcf_tile-signoff.txt` and `runs/pcf_top-signoff.txt`. Those runs had a
metadata queue of 76 entries. It now has 105 (see Open items), and the top
has not been synthesized or laid out again since, so its sign-off no longer
matches the RTL.

The table gives each target against the latest measured figure and the run
that gave it. Runs are recorded in `runs/` and `runs/runs.csv`, and the sign-off
command's main figures in `runs/signoff.csv`.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Throughput | 0.5 packet a cycle (500 per 1,000 cycles) at line rate, against 297.6 Mpps needed | 500 packets per 1,000 cycles in the workload run; every program length of 1, 2, 3, 63 and 64 at 500 | tile-06c and top-08 sign-off bench, 1825dd8 |
| Timing, `pcf_tile` | setup and hold met in every mode, SS with 5% OCV, hold also at FF | setup +86 ps (SS), hold +5.1 ps (FF), func and shift, extracted | tile-06c, 1825dd8 |
| Timing, `pcf_top` | the same | setup +119 ps (SS), hold +1.8 ps (FF), shift hold +14.7 ps (SS), extracted | top-08, 33ed04c |
| Timing across both levels | the same | setup +86.0 ps (SS), hold +1.8 ps (FF); shift hold +7.1 ps (FF) | `make check-flat-timing` on tile-06c and top-08 |
| SLVT share | at most 35% of instances at each level | 1.0% tile, 2.0% top (final layouts) | `make check-slvt`, 33ed04c |
| Tile starting utilization | 52% | 54.3% at placement with taps; 60.8% after clock tree and hold repair | `make check-utilization`, tile-02 and tile-06c |
| Static IR drop, tile copies | at most 3% at 1.25 times peak power, each copy | worst copy 0.51% VDD, 0.46% VSS (`u_tile_e0`), the top's drop at its pins included; the top's own cells 1.18% and SRAMs 1.48% | `make check-ir` on both levels' sign-off power (runs/ir-copies.txt, maps in runs/ir-*.png), 33ed04c |
| Static IR drop, top | the specification's share is 1.8% at workload power | 1.07% VDD, 1.42% VSS, worst at the program store's SRAMs | top-08, 33ed04c |
| Static IR drop, tile alone | 0.6% at workload power (the specification's share) | 0.17% VDD, 0.15% VSS | tile-06c, 1825dd8 |
| Size | about 224,000 placed instances | 8 x 19,345 + 55,055 = 209,815 at detailed placement; 8 x 24,893 + 97,878 = 297,022 after the clock trees and hold repair | tile-02, top-08 |
| Top's own logic | at most 1.5 times the planned 32,000 cells | 47,862 synthesized cells, 47,749 without buffers and ties, as the check counts them | top-08, 33ed04c |
| SRAM power for IR | 8 mW per 256x128, 1.5 mW per 64x28 | given to the power analysis by the locked limits | |

## RTL freeze

The RTL is frozen at commit 5251351, its last change, on which both levels
were signed off. A later RTL change needs a reason from a report, a review or a
failing test, and is recorded with it.

| Level | Die outline | Die area | Core | Utilization |
|---|---|---|---|---|
| `pcf_tile` | 63.612 x 125.280 um | 7,969 um2 | 61.452 x 123.120 um inside a 1.08 um margin | sized for the specification's 52%; 54.3% at placement with taps, 60.8% after the clock tree and hold repair |
| `pcf_top` | 160 x 720 um, 4 x 18 bump pitches of 40 um | 115,200 um2 | 157.788 x 717.660 um | set by the tiles and the bumps; the top's own cells fill 26% of the free core at placement and 34% routed |

## Documents

- `doc/specification.rst`: the specification, with the floorplan, spine,
  clocking and timing budgets
- `doc/interface.rst`: ports, registers and the outcome of every access
- `doc/integration.rst`: notes for the chip that places the block
- `doc/design_review.rst`: the design review's findings and what covers each
- `doc/verification.rst`: the testbench and its runs
- `doc/model.rst`: the reference model and the test cases
- `runs/`: the record of each run that decided something, layout pictures,
  IR maps and excerpts of the sign-off reports
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools,
  their versions and which step each runs

## Building

The build needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, OpenSTA, Yosys, Verilator, KLayout, Python 3 with pytest and
matplotlib, the tools named in `tools/README.rst`, and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS signs a level
off. `build/` holds every result and may be a link to a folder elsewhere.

| Command | Result |
|---|---|
| `make ci` | the test command, in three branches side by side on 15 cores: the testbench with coverage and mutants; the tile's flow through placement, its views, the top's synthesis, the top's floorplan to its taps with the floorplan check, and the top's early sign-off on its synthesized netlist; model tests, the tile's equivalence, floorplan check and early sign-off. 22 minutes on 8 shared cores, about 10 expected on 15 (`runs/ci-timing.rst`) |
| `make tile-place`, `make top-place` | each level through detailed placement |
| `make tile-final`, `make top-final` | each level routed, with its final reports |
| `make tile-gds`, `make top-gds`, `make tile-views`, `make top-views` | the GDS of each level, each level's LEF, Liberty and netlist, the tile's SPEF |
| `make handoff` | every hand-off view of both levels from the checkout in `build/handoff`, with a manifest (`doc/integration.rst`) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make checks` | the project's own checks: scan shift, four-state reset, flat timing, the tile's timing view against flat timing, IR of every tile copy with its maps, SLVT share, tile utilization |

## Open items

Nothing is on the pending list. What is still open or thin, with its figure:

- The top's mutant run catches all 30 drawn mutants, `u_time_to_core.toggle_seen`
  inverted among them, since the testbench holds each stamp to the cycle in
  which the specification has the core load the time. In the tile,
  `u_decode.store_a` stuck at 1 survives. It only opens the scratch word select
  when no instruction uses it, which by reading changes no output, and the
  command's proof did not settle it. The enable it defeats saves an estimated
  0.05 mW a tile (testbench document, Coverage and mutants).
- The top's hold slack at FF is +1.8 ps, at sign-off and in flat timing, the
  thinnest margin of the design.
- The tile's Liberty views are written on the router's own extraction, which
  reads about 10% more capacitance than sign-off's. Against flat timing on the
  paths through the tile's ports the views read from 4.0 ps less to 0.9 ps more
  slack (`runs/tile-model-check.rst`); the hand-off SPEF is sign-off's own.
- The metadata queue now has 105 entries, so that an egress stall of 64 cycles
  at line rate with minimum-size packets does not hold ingress (71 packets in
  flight, 32 for the stall, 2 for the boundary registers). Stalls within one
  burst of line-rate traffic add up, because the compactor takes minimum-size
  packets no faster than they arrive. A longer stall holds ingress and loses
  nothing. The layouts and sign-off figures in this README were made with 76
  entries and have not been rebuilt since.
- Hold repair added 4,589 buffers to each tile and 21,250 to the top (tree
  stage and ECO), mostly on scan paths between neighbouring flip-flops, so the
  final layouts hold 297,022 instances against about 224,000 as placed.
- The top's global route ended with one track of overflow on one edge; the
  detailed router closed it with no violation.
- Figures on paths and power of the SRAMs are estimates: their timing views
  are typical only, and their power is the stated 8 and 1.5 mW.
- The rtl check proves all but 10 of the top's 64,869 compare points; those
  (`u_ingress.meta_length`) rest on 20,000 random cycles.
- CI passed whole in a clean clone of commit c72889d with an empty HOME, 12
  steps in three branches in 22 minutes, against its 20-minute aim, on 8 cores
  of a machine loaded by other work; the top's mutants set the time. The 15
  cores that the branches are sized for were not measured, and about 10 minutes
  is expected there.
