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

## Release 1.0

This is release 1.0 of Derwent-PCF, built from commit d0ba208. Both levels were
rebuilt from synthesis in an empty build folder at that commit, and each passed a
whole run of the sign-off command with the release bars (`signoff run
--release`, SIGNOFF PASS, nothing open): `pcf_tile` as run `tile-08` (32
minutes, 28 checks passed) and `pcf_top` as run `top-12` (77 minutes, 30 checks
passed). The project's own checks (`make checks`) passed on the same layouts
but for one: the check of the tile's timing view against flat timing misses its
bar by 0.2 ps on one path (Open items). The scan shift, four-state reset, flat
timing, IR of every tile copy, SLVT share and utilization checks all passed.
The output of both runs is in `runs/pcf_tile-signoff.txt` and
`runs/pcf_top-signoff.txt`, and the records in `runs/tile-08-release.rst` and
`runs/top-12-release.rst`. Every figure in this README comes from these runs at
d0ba208 unless its row names another.

The release holds what `make handoff` builds from the commit into
`build/handoff`, with a manifest of each file's size, sha256, level, corner or
mode and commit (`doc/integration.rst`, Views):

- `pcf_tile`: GDS, LEF, Liberty at the slow, typical and fast corners, the
  netlist, SPEF, and the SDC of the functional and shift modes;
- `pcf_top`: GDS with the tile's layout in its eight places (the SRAMs, which
  have no layout in the kit, as black boxes), LEF, Liberty at the three
  corners, the netlist, SPEF and the SDC of both modes;
- the IR maps of both levels at 1.25 times peak power and the drop at each tile
  copy's pins (`runs/ir-*.png`, `runs/ir-copies.txt`);
- the integration notes (`doc/integration.rst`): pins, clocks and their
  latencies, bumps and supply, the IR budget, scan chains, resets, corners and
  the estimated figures.

What stays open in the release is listed under Open items, each with its
figure. Nothing is on the sign-off's pending list.

## Targets and measured figures

Runs are recorded in `runs/` and `runs/runs.csv`, and the sign-off command's
main figures in `runs/signoff.csv`.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Throughput | 0.5 packet a cycle (500 per 1,000 cycles) at line rate, against 297.6 Mpps needed | 500 packets per 1,000 cycles in the sign-off bench at both levels | tile-08 and top-12, d0ba208 |
| Timing, `pcf_tile` | setup and hold met in every mode, SS with 5% OCV, hold also at FF | setup +53.9 ps (SS), hold +8.2 ps (FF), func and shift, extracted | tile-08, d0ba208 |
| Timing, `pcf_top` | the same | setup +61.2 ps (SS), hold +7.4 ps (FF) in func and shift, shift hold +25.7 ps (SS), extracted | top-12, d0ba208 |
| Timing across both levels | the same | setup +53.9 ps (SS), hold +7.4 ps (FF) in func; shift hold +28.9 ps (SS) and +9.0 ps (FF), each tile copy with its own parasitics | `make check-flat-timing` on tile-08 and top-12, d0ba208 |
| SLVT share | at most 35% of instances at each level | 1.0% tile, 3.8% top (final layouts) | `make check-slvt`, d0ba208 |
| Tile starting utilization | 52% | 54.5% at placement with taps (54.0% without); 56.9% routed, as the sign-off counts it | `make check-utilization`, tile-08, d0ba208 |
| Static IR drop, tile copies | at most 3% at 1.25 times peak power, each copy | worst copy 0.50% VDD, 0.46% VSS (`u_tile_e0`), the top's drop at its pins included; the top's own cells 1.03% and 1.00%, its SRAMs 1.24% and 1.46% | `make check-ir` on both levels' sign-off power (runs/ir-copies.txt, maps in runs/ir-*.png), d0ba208 |
| Static IR drop, top | the specification's share is 1.8% at workload power | 1.06% VDD, 1.40% VSS, worst at the program store's SRAMs | top-12, d0ba208 |
| Static IR drop, tile alone | 0.6% at workload power (the specification's share) | 0.16% VDD, 0.16% VSS | tile-08, d0ba208 |
| Size | about 224,000 placed instances | 8 x 19,358 + 60,493 = 215,357 at detailed placement; 8 x 20,702 + 79,273 = 244,889 routed, with the clock trees, 911 lockup latches and 9,373 hold cells | tile-08, top-12, d0ba208 |
| Planned size of each level | 36,000 cells for `pcf_tile`, 100,000 for `pcf_top`, at most 1.5 times | 17,866 and 52,207 cells, buffers and ties aside, as the size check counts them (17,871 and 52,322 synthesized) | tile-08, top-12, d0ba208 |
| Die area | `pcf_tile` 7,960 to 7,975 um2, `pcf_top` at most 115,250 um2 | 7,969.3 um2 and 115,200 um2 | tile-08, top-12, d0ba208 |
| Workload power | (no limit; used for the IR budget) | 4.20 mW a tile; 105.3 mW at the top, the SRAMs at their stated power | tile-08, top-12, d0ba208 |
| SRAM power for IR | 8 mW per 256x128, 1.5 mW per 64x28 | given to the power analysis by the locked limits | |
| Mutants | the sign-off's mutant check | `pcf_top` 30 of 30 (20 of 20 in control logic); `pcf_tile` 29 of 30 (20 of 20 in control), `u_decode.store_a` survives (Open items) | tile-08, top-12, d0ba208 |
| Equivalence | each netlist equal to the RTL | both final netlists proved equivalent to the RTL by the equivalence tool, 69 s for both | `make check-equivalence`, d0ba208 |

## RTL freeze

The RTL is frozen at commit 8578f15, its last change, which set the metadata
queue to 105 entries (Open items); both levels of this release were synthesized
from it. A later RTL change needs a reason from a report, a review or a failing
test, and is recorded with it.

| Level | Die outline | Die area | Core | Utilization |
|---|---|---|---|---|
| `pcf_tile` | 63.612 x 125.280 um | 7,969 um2 | 61.452 x 123.120 um inside a 1.08 um margin | sized for the specification's 52%; 54.5% at placement with taps, 56.9% routed |
| `pcf_top` | 160 x 720 um, 4 x 18 bump pitches of 40 um | 115,200 um2 | 157.788 x 717.660 um | set by the tiles and the bumps; the top's own cells take 14,309 um2 routed |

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
| `make ci` | the test command, in three branches side by side on 15 cores: the testbench with coverage and mutants; the tile's flow through placement, its views, the top's synthesis, the top's floorplan to its taps with the floorplan check, and the top's early sign-off on its synthesized netlist; model tests, the tile's equivalence, floorplan check and early sign-off. 13.6 minutes in a clean clone with an empty HOME on 15 cores, against a 20-minute aim (`runs/ci-timing.rst`) |
| `make tile-place`, `make top-place` | each level through detailed placement |
| `make tile-final`, `make top-final` | each level routed, with its final reports |
| `make tile-gds`, `make top-gds`, `make tile-views`, `make top-views` | the GDS of each level, each level's LEF, Liberty and netlist, the tile's SPEF |
| `make handoff` | every hand-off view of both levels from the checkout in `build/handoff`, with a manifest (`doc/integration.rst`) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make release` | every level to GDS, then the sign-off command with the release bars on each, the tile first |
| `make checks` | the project's own checks: scan shift, four-state reset, flat timing, the tile's timing view against flat timing, IR of every tile copy with its maps, SLVT share, tile utilization, equivalence of both final netlists |

## Open items

Nothing is on the pending list. What is still open or thin, with its figure:

- Hold is the thinnest margin: +7.4 ps at FF at the top, in both modes, and
  +8.2 ps in the tile. Flat timing across both levels gives the same +7.4 ps
  at FF in the functional mode and +9.0 ps in shift.
- Setup fell from +86 ps to +53.9 ps in the tile and from +119 ps to +61.2 ps at
  the top when the chains were stitched by clock gate (runs `tile-07`,
  `top-11`). The tile's worst path is now the lane's A register loop with more
  clock skew against it; the loss was not analysed further.
- The metadata queue has 105 entries: 71 packets in flight at line rate, 32 for
  an egress stall of 64 cycles with minimum-size packets, and 2 for the
  boundary registers. The bench's stall case filled 103 of them, so the depth
  has no margin beyond the stated stall. Stalls within one burst of line-rate
  traffic add up; a longer stall holds ingress and loses nothing.
- In the tile, `u_decode.store_a` stuck at 1 survives the mutant check. It only
  opens the scratch word select when no instruction uses it, which by reading
  changes no output, and the check's proof ended undecided at its frame bound.
  The enable it defeats saves an estimated 0.05 mW a tile (testbench document,
  Coverage and mutants).
- The sign-off's rtl check proves all but 10 of the top's 73,572 compare points;
  those (`u_ingress.meta_length`) rest on its 20,000 random cycles. The
  equivalence tool's own proof of the same final netlist against the RTL
  (`make check-equivalence`, `scan_en` held at 0) ended EQUIVALENT with exit
  code 0, which leaves nothing undecided in the functional mode.
- `make check-tile-model` fails, a listed miss. Against flat timing on the
  paths through the tile's ports, the tile's view reads from 3.1 ps less to
  5.2 ps more slack, and 5.2 ps, on the top's `scan_in[19]` port into
  `u_tile_w2/scan_in[3]` at setup at the slow corner, is over the check's 5 ps
  bar. Read in full, the view agrees with the tile to 0.5 ps on that path; 5.9
  ps is the port budget's reference register, which moves from a hub register
  into a tile when the tiles are timed flat, so the check's method compares two
  references on paths from the top's ports. The check stays as it is
  (`runs/tile-model-check.rst`, Release build), so `make checks` and `make
  signoff` end in its error after every other check has passed. The tile's
  views are written on the router's own extraction, which reads more
  capacitance than sign-off's.
- The top's Liberty view leaves out the path exceptions given with `-through`
  or `-to`, as the timing tool warns, so it may be tighter than the top
  (`runs/handoff-01-views.rst`).
- The top's global route ended with 18 tracks over capacity on 16 gcell
  edges, each with free tracks; the detailed router closed them with no
  violation.
- The sign-off's DRC does not judge markers in rules that the kit's stock
  blocks break too: 323,479 in 16 rules at the top, on the 231 of its 1,152
  windows that the deck ran, and 18,340 in 10 rules in the tile, on 36 of its
  91 windows. The other windows were not run.
- Figures on paths and power of the SRAMs are estimates: their timing views
  are typical only, and their power is the stated 8 and 1.5 mW.
- The hand-off SDC files of the shift mode, read alone, give more slack than
  sign-off: 319 ps more setup at the top and 3 to 7 ps more hold at SS at both
  levels. The functional files agree with sign-off to 0.01 ps. The cause was not
  found (`runs/handoff-01-views.rst`).
