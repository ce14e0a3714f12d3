# Derwent-PCF

Derwent-PCF is the packet capture filter engine of a dual-100GbE capture card.
It takes the MAC's merged 256-bit AXI4-Stream, stamps and parses every packet
into a 64-byte normalized header window, runs a classic BPF program on each
window in one of 32 lanes, and sends the packets that pass, truncated and
behind a 16-byte record header, to the DMA engine as four packed ring streams.
It is built in ASAP7 as two hardened levels: `pcf_tile`, four filter lanes
placed eight times, and `pcf_top`, with the parser, time unit, registers,
program store, spine, payload buffer, metadata queue, compactor and all six
SRAMs. Releases 1.0.1 and 1.1 run at 900 MHz; release 1.2 is the same block at
1.0 GHz, a speed grade that drops into the chip's floorplan in place of release
1.1.

<img src="runs/pcf_top.png" alt="routed pcf_top: eight tiles either side of the spine over the hub" height="420">

## Release 1.2, the 1 GHz grade

Release 1.2 is release 1.1 with `clk_core` at 1.000 ns (`clk_lite` 2.000 ns,
`clk_time` 4.0 ns as before), so that the block carries 500 Mpps: the same
function (release 1.1's RTL with the `COUNT_HELD` patch, as `make eco-sources`
writes it), the same outline, pins, pin shapes and bumps. The RTL does not
change for the grade. It is built with `GRADE=1ghz` into `build/1ghz`, from the
grade's constraints (`constraints/*_1ghz.func.sdc`), flow settings
(`flow/*_1ghz.tcl`) and sign-off configurations (`signoff/*_1ghz.toml`, each
including the locked limits of its name). Releases 1.0.1 and 1.1 build from the
same checkout as before: with the grade's changes in place, `make tile-final
eco-views eco-layout` rebuilt release 1.1's tile, top and ECO with the same
sha256 for the tile's DEF and GDS, both tops' DEF and the abstracts as before
them, and the sign-off command's slack checks on them equal the recorded
figures (`runs/grade-04-signoff.rst`).

<img src="runs/pcf_top_1ghz.png" alt="routed pcf_top of the 1 GHz grade" height="420">

The grade's tile signed off as run `tile-1ghz-01` (commit c0a4ebb) and its top
as `top-1ghz-02` (commit ff5f66a), each SIGNOFF PASS with its figures written
with `--record` into `runs/signoff.csv` (`runs/pcf_tile_1ghz-signoff.txt`,
`runs/pcf_top_1ghz-signoff.txt`). Release 1.2's own run is `make signoff
SIGNOFF_GRADES=1ghz SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8` from a clean
checkout with an empty HOME. At commit 527679e it built both levels from
synthesis and signed them off with the release bars, the tile as `tile-1ghz-02`
(28 checks passed) and the top as `top-1ghz-03` (30 passed), each SIGNOFF PASS
with the locked limits and the recorded figures compared, and passed the eight
project checks on their layouts; its last step, the drop-in check, then failed
on a Makefile fault. Run again from a clean checkout of 5233d18, everything
passed again and the drop-in step failed on a second fault (the grade's
abstracts were not built); with that fixed (2c131ae) the step passed in the
same clean build. Release 1.2's own run, `make signoff` from a clean checkout
of 2c131ae, ended with exit 0 after 76 minutes: the tile and the top SIGNOFF
PASS with the release bars, the locked limits and the recorded figures
compared (28 and 30 checks), the eight project checks and the drop-in check
passed (`runs/grade-04-signoff.rst`). Release 1.2 is commit 2c131ae.

| Figure | Release 1.1 (900 MHz) | Release 1.2 (1.0 GHz) |
|---|---|---|
| Setup SS, FF (func), tile | +53.9 ps, +265.8 ps | +82.0 ps, +226.5 ps |
| Setup SS, FF (func), top | +58.7 ps, +222.1 ps | +86.9 ps, +238.8 ps |
| Hold FF, SS (func and shift), tile | +8.2 ps, +25.1 ps | +7.7 ps, +23.4 ps |
| Hold FF, SS (func and shift), top | +7.0 ps, +21.4 ps | +7.7 ps, +26.2 ps |
| Workload power, top; one tile | 105.1 mW; 4.20 mW | 112.5 mW; 4.63 mW |
| Leakage at TT, one tile; the top's own cells | 0.040 mW; 0.950 mW | 0.041 mW; 0.949 mW |
| IR drop at workload power, top VDD, VSS; tile | 1.06%, 1.40%; 0.16% | 1.15%, 1.55%; 0.22% |
| SLVT share, tile; top | 1.0%; 3.3% | 1.1%; 3.1% |
| Instances, tile; top (hold cells) | 20,702 (680); 79,285 (3,727) | 20,574 (755); 79,658 (3,896) |

The record of the grade, in order: `runs/grade-01-chain-order-loss.rst` (the
setup lost when the chains were stitched by clock gate, read at its cause, and
the grade's fixes), `runs/grade-02-trial-and-path-classes.rst` (a trial at
1.0 GHz and the 100 worst setup paths of each level by class),
`runs/grade-03-top-global-route.rst` (the top's global route taken to no
overflow) and `runs/grade-04-signoff.rst` (sign-off, the project's checks, the
table of both grades and the hand-off). `make GRADE=1ghz handoff` builds the
grade's views into `build/1ghz/handoff/1.2`; they add a Liberty view of each
level for the shift mode, and the integration notes give the grade's clocks,
latencies, power and IR beside release 1.1's (`doc/integration.rst`, Release
1.2).

## Release 1.1

Release 1.1 adds the read-only register `COUNT_HELD` at 0x044, the
`clk_core` cycles in which `s_axis_tvalid` is high and `s_axis_tready` low
(`doc/interface.rst`). It is made by an ECO on release 1.0.1's routed top,
since the change came after the RTL freeze. The released RTL, bench and flow
stay as they are, and the RTL and bench changes are patches in `eco/` that make
applies to a copy of the sources. The tile is release 1.0.1's, byte for byte.

The top of release 1.1 is signed off from commit 3440975 as run `eco-03`,
`signoff run signoff/pcf_top_eco.toml -j 8 --release`, SIGNOFF PASS with the
release bars (31 checks passed, 70 minutes, nothing open). The configuration includes the locked top
limits unchanged, reads the patched sources, bench and synthesis, and freezes
release 1.0.1's ports, pin order, outline and placement. The record check
compares its figures with those that run `eco-02` wrote with `--record` on the
same layout. The project's checks pass on the ECO's layout: scan shift through
all 40 chains, four-state reset, flat timing, IR of every tile copy, SLVT
share, and the equivalence of the ECO's netlist with the patched RTL. The
record is `runs/eco-02-count-held-layout.rst`, and the sign-off output
`runs/pcf_top_eco-signoff.txt`.

| Change since 1.0.1 | Release 1.0.1 | Release 1.1 |
|---|---|---|
| `COUNT_HELD` at 0x044 | SLVERR, read data 0 | the count; 33 flip-flops, a clock gate and a 32-bit incrementer in the top |
| Cells of the top | 79,089 final instances | 577 added, 367 removed, none moved or resized, 2,576 nets rerouted |
| Scan chain 35 | 3,773 flip-flops, 77 lockup latches | 3,806 flip-flops, 81 lockup latches |
| Timing of the top | setup +58.7 ps (SS), hold +7.6 ps (FF), +19.0 ps (SS) | setup +58.7 ps, hold +7.0 ps, +21.4 ps |
| Power, IR drop | 105.1 mW, 1.06% VDD, 1.40% VSS | 105.1 mW, 1.06%, 1.40% |

`make signoff` was run from a clean checkout of commit 83a6ba1 with an empty
HOME and `SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`: it built every level and the
ECO from the committed sources, signed off the tile (`tile-10`, 28 checks
passed), release 1.0.1's top (`top-15`, 30 passed) and the ECO (`eco-04`, 31
passed), each SIGNOFF PASS with the release bars and the locked limits
compared, then passed all 14 project checks, and ended with exit 0 after 4
hours 4 minutes. Its layouts are byte for byte those that `eco-02` and `eco-03`
judged, and every figure equals theirs (`runs/make-02-signoff-release-1.1.rst`).

Both releases build from this checkout. `make top-final` and
`make handoff HANDOFF_RELEASE=1.0.1` give release 1.0.1's top and views;
`make eco-layout` and `make handoff` give release 1.1's, with the manifest
naming the ECO, and `make signoff` builds and signs off both in turn.

## Release 1.0.1

This is release 1.0.1 of Derwent-PCF, built from commit a0018bb. The RTL is
that of release 1.0. The repository was cloned at that commit into an empty
folder and `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8` was run in it
with an empty HOME: it built both levels from synthesis, ran the sign-off
command with the release bars on the tile and then on the top, and ran every
project check, and it ended with exit 0 after 2 hours 48 minutes. `pcf_tile` passed as run
`tile-09` (27 checks passed, 30.5 minutes) and `pcf_top` as run `top-14` (29
checks passed, 76 minutes), SIGNOFF PASS with nothing open. The check of the
locked limits found no copy of them beside the clean checkout and was not
applicable there; run alone in the working checkout on the same committed
files, it passed at both levels. `make handoff` then built the 18 views and
the manifest from the same checkout (21 minutes). The output of both runs is in
`runs/pcf_tile-signoff.txt` and `runs/pcf_top-signoff.txt`, and the records in
`runs/tile-09-release-1.0.1.rst` and `runs/top-14-release-1.0.1.rst`. Every
figure in this README comes from these runs at a0018bb unless its row names
another.

Changes since release 1.0 (d0ba208):

| Change | Before (1.0) | After (1.0.1) | Record |
|---|---|---|---|
| The tile's and the top's timing views are written on sign-off's extraction, not the router's (10 to 20% more capacitance); the top is rebuilt on the tile's new views | top setup +61.2 ps (SS), hold +7.4 ps (FF), hold +25.7 ps (SS), 105.3 mW | top setup +58.7 ps, hold +7.6 ps, hold +19.0 ps, 105.1 mW | `runs/views-01-signoff-extraction.rst` |
| The view check times both sessions against one port reference and covers both modes, setup and hold at SS and FF, every group of the tile's ports each way (48 rows) | view up to 5.2 ps above flat timing, the check failed | view from 0.4 ps below to 0.2 ps above flat timing, the check passes; it fails on views made 6 ps optimistic | `runs/tile-model-check.rst` |
| The shift-mode hand-off SDC files: the checks' and hand-off's timing reads the kit's sequential Liberty with the clock gates' clock arc unconditioned, and the writer loads the slow and fast corners | the top's shift file read 319 ps more setup than sign-off, both levels' shift files 3 to 7 ps more hold at SS | every file, read alone, within 0.05 ps of sign-off's worst setup and hold at SS and at FF | `runs/handoff-02-shift-constraints.rst` |
| The top's Liberty: the reset ports' setup arcs ask what their set_max_delay bound asks | looser than the top by the capture clock arrival (353.6 ps at SS on `rst_core_n`) | equal to the bound within 0.03 ps on `rst_core_n` at SS; no other exception touches a port path | `runs/handoff-03-top-exceptions.rst` |
| `make signoff`, `make checks` and `make handoff` install the Python packages of `requirements.txt`; every step runs and the target names each that failed; `check-ir` writes into `build/` only, `make ir-record` renews `runs/` | stopped at `check-ir` on a machine without matplotlib, rewrote the committed IR record, and ended in the view check's error | exit 0 | `runs/make-01-signoff-targets.rst` |
| Flat timing reads the same clock gate Liberty, so its shift mode times the registers behind clock gates | shift hold +28.9 ps (SS), +9.0 ps (FF) | shift hold +19.0 ps (SS), +7.6 ps (FF) | `make check-flat-timing` |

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
  latencies, bumps and supply, the IR budget, scan chains, resets, corners, the
  views and the estimated figures.

Release 1.0 (d0ba208, runs `tile-08` and `top-12`) is recorded in
`runs/tile-08-release.rst` and `runs/top-12-release.rst`. What stays open is
listed under Open items, each with its figure. Nothing is on the sign-off's
pending list.

## Targets and measured figures

Runs are recorded in `runs/` and `runs/runs.csv`, and the sign-off command's
main figures in `runs/signoff.csv`.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Throughput | 0.5 packet a cycle (500 per 1,000 cycles) at line rate, against 297.6 Mpps needed | 500 packets per 1,000 cycles in the sign-off bench at both levels | tile-09 and top-14, a0018bb |
| Timing, `pcf_tile` | setup and hold met in every mode, SS with 5% OCV, hold also at FF | setup +53.9 ps (SS), hold +8.2 ps (FF), func and shift, extracted | tile-09, a0018bb |
| Timing, `pcf_top` | the same | setup +58.7 ps (SS), hold +7.6 ps (FF) in func and shift, hold +19.0 ps (SS), extracted | top-14, a0018bb |
| Timing, `pcf_top` of release 1.1 | the same | setup +58.7 ps (SS), hold +7.0 ps (FF) in func and shift, hold +21.4 ps (SS), extracted | eco-02, 6077263; eco-04, 83a6ba1 (clean `make signoff`) |
| Timing across both levels | the same | setup +53.9 ps (SS), hold +7.6 ps (FF) in func; shift hold +19.0 ps (SS) and +7.6 ps (FF), each tile copy with its own parasitics | `make check-flat-timing` on tile-09 and top-14, a0018bb |
| Timing across both levels, release 1.1 | the same | setup +53.9 ps (SS), hold +7.0 ps (FF) in func; shift hold +21.4 ps (SS) and +7.0 ps (FF) | `make eco-check-flat-timing` on tile-09 and eco-02, 6077263; on tile-10 and eco-04, 83a6ba1 |
| SLVT share | at most 35% of instances at each level | 1.0% tile, 3.2% top (final layouts) | `make check-slvt`, a0018bb |
| Tile starting utilization | 52% | 54.5% at placement with taps (54.0% without); 56.9% routed, as the sign-off counts it | `make check-utilization`, tile-09, a0018bb |
| Static IR drop, tile copies | at most 3% at 1.25 times peak power, each copy | worst copy 0.50% VDD, 0.46% VSS (`u_tile_e0`), the top's drop at its pins included; the top's own cells 1.02% and 1.07%, its SRAMs 1.24% and 1.46% | `make check-ir` on both levels' sign-off power (runs/ir-copies.txt, maps in runs/ir-*.png), a0018bb |
| Static IR drop, top | the specification's share is 1.8% at workload power | 1.06% VDD, 1.40% VSS, worst at the program store's SRAMs | top-14, a0018bb |
| Static IR drop, release 1.1 | the same bars | top 1.06% VDD, 1.40% VSS; at 1.25 times peak power the worst tile copy 0.50% and 0.46%, the top's cells 1.02% and 1.07% | eco-02 and `make eco-check-ir`, 6077263; eco-04 and `make eco-check-ir`, 83a6ba1 |
| Static IR drop, tile alone | 0.6% at workload power (the specification's share) | 0.16% VDD, 0.16% VSS | tile-09, a0018bb |
| Size | about 224,000 placed instances | 8 x 19,358 + 60,269 = 215,133 at detailed placement; 8 x 20,702 + 79,089 = 244,705 routed, with the clock trees, 911 lockup latches and 9,165 hold cells | tile-09, top-14, a0018bb |
| Planned size of each level | 36,000 cells for `pcf_tile`, 100,000 for `pcf_top`, at most 1.5 times | 17,866 and 52,035 cells, buffers and ties aside, as the size check counts them (17,871 and 52,165 synthesized) | tile-09, top-14, a0018bb |
| Die area | `pcf_tile` 7,960 to 7,975 um2, `pcf_top` at most 115,250 um2 | 7,969.3 um2 and 115,200 um2 | tile-09, top-14, a0018bb |
| Workload power | (no limit; used for the IR budget) | 4.20 mW a tile; 105.1 mW at the top, the SRAMs at their stated power | tile-09, top-14, a0018bb |
| SRAM power for IR | 8 mW per 256x128, 1.5 mW per 64x28 | given to the power analysis by the locked limits | |
| Mutants | the sign-off's mutant check | `pcf_top` 30 of 30 (20 of 20 in control logic); `pcf_tile` 29 of 30 (20 of 20 in control), `u_decode.store_a` survives (Open items) | tile-09, top-14, a0018bb |
| Equivalence | each netlist equal to the RTL | both final netlists proved equivalent to the RTL by the equivalence tool, 63 s for both | `make check-equivalence`, a0018bb |
| Equivalence, release 1.1 | the ECO's netlist equal to the patched RTL | proved equivalent by the equivalence tool, and equal to the patched synthesis in the sign-off's check | `make eco-check-equivalence`, eco-02, 6077263; eco-04, 83a6ba1 |
| Tile view against flat timing | the view may read at most 5 ps more slack than the tile (the project's bar) | from 0.4 ps less to 0.2 ps more, 48 rows: both modes, setup and hold at SS and FF, every group of the tile's ports each way | `make check-tile-model`, a0018bb |
| Hand-off SDC against sign-off | each file alone within 1 ps of sign-off's worst setup and hold at SS and FF (the project's bar) | every file within 0.05 ps at SS and at FF (the tile's shift setup at FF: 2,821.79 against 2,821.84 ps) | `make handoff`, a0018bb |
| Release 1.2: throughput | 500 Mpps at 1.0 GHz, the grade's `bench_packets_per_kcycle` at least 500 | 500 packets per 1,000 cycles at both levels | tile-1ghz-01, c0a4ebb; top-1ghz-02, ff5f66a |
| Release 1.2: timing, `pcf_tile` | setup and hold met in both modes at SS (5% OCV) and FF, `clk_core` 1.000 ns, 35/8 ps uncertainty | setup +82.0 ps (SS), hold +7.7 ps (FF), func and shift, extracted | tile-1ghz-01, c0a4ebb |
| Release 1.2: timing, `pcf_top` | the same | setup +86.9 ps (SS), hold +7.7 ps (FF), hold +26.2 ps (SS), func and shift | top-1ghz-02, ff5f66a |
| Release 1.2: timing across both levels | the same | setup +82.0 ps (SS), hold +7.7 ps (FF) in func; shift hold +23.4 ps (SS) and +7.7 ps (FF), each tile copy with its own parasitics | `make GRADE=1ghz check-flat-timing` on tile-1ghz-02 and top-1ghz-03, 527679e |
| Release 1.2: static IR drop | 1.8% at the top and 0.6% in the tile at workload power; 3% at every tile copy at 1.25 times peak power | top 1.15% VDD, 1.55% VSS; tile 0.22%; at 1.25 times peak the worst copy 0.59% VDD, 0.54% VSS (`u_tile_e0`), the top's cells 1.03% and 0.95%, its SRAMs 1.35% and 1.63% (`runs/ir-copies-1ghz.txt`) | top-1ghz-02, tile-1ghz-01; `make GRADE=1ghz check-ir` on tile-1ghz-02 and top-1ghz-03, 527679e |
| Release 1.2: SLVT share | at most 35% of each level's instances | 1.1% tile, 3.1% top | `make GRADE=1ghz check-slvt`, ff5f66a |
| Release 1.2: tile starting utilization | 52% | 54.6% at placement with taps, 56.9% routed | `make GRADE=1ghz check-utilization`, tile-1ghz-01 |
| Release 1.2: outline, pins, bumps | release 1.1's, as goals on `die_area_um2` | 7,969.3 and 115,200 um2; the drop-in check passes on all 781 top pins and 431 tile pins | tile-1ghz-01, top-1ghz-02; `make GRADE=1ghz check-drop-in`, ff5f66a |
| Release 1.2: equivalence | both final netlists equal to release 1.1's patched RTL | both EQUIVALENT (exit 0) from the equivalence tool, with `scan_en` held at 0 | `make GRADE=1ghz check-equivalence` in the clean checkout of 527679e |
| Release 1.2: tile views against flat timing | at most 5 ps more slack than flat timing, 48 rows, the shift mode with the shift views | from 0.3 ps below to 0.2 ps above | `make GRADE=1ghz check-tile-model`, ff5f66a |
| Release 1.2: top's global route | no overflow before detailed routing | 0 edges over capacity after 5 relief rounds (4 after repair); detailed routing 0 violations | `runs/grade-03-top-global-route.rst`, ff5f66a |

## RTL freeze

The RTL is frozen at commit 8578f15, its last change, which set the metadata
queue to 105 entries (Open items); both levels of this release were synthesized
from it. A later RTL change needs a reason from a report, a review or a failing
test, and is recorded with it.

| Level | Die outline | Die area | Core | Utilization |
|---|---|---|---|---|
| `pcf_tile` | 63.612 x 125.280 um | 7,969 um2 | 61.452 x 123.120 um inside a 1.08 um margin | sized for the specification's 52%; 54.5% at placement with taps, 56.9% routed |
| `pcf_top` | 160 x 720 um, 4 x 18 bump pitches of 40 um | 115,200 um2 | 157.788 x 717.660 um | set by the tiles and the bumps; the top's own cells take 14,258 um2 routed |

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
- `eco/`: the RTL and bench patches of the release 1.1 ECO, with what was
  simulated and the mutants of the new logic
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools,
  their versions and which step each runs

## Building

The build needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, OpenSTA, Yosys, Verilator, KLayout, Python 3 with the packages of
`requirements.txt` (pytest, matplotlib, numpy; `make python-packages` installs
them, and `make signoff`, `make checks` and `make handoff` run it first), the
tools named in `tools/README.rst`, the SMT solver Z3 (`z3`, for the ECO's
plan), and the sign-off command `signoff`, which is
the project's sign-off: only its SIGNOFF PASS signs a level off. `build/` holds
every result and may be a link to a folder elsewhere.

| Command | Result |
|---|---|
| `make ci` | the test command, in three branches side by side on 15 cores: the testbench with coverage and mutants; the tile's flow through placement, its views, the top's synthesis, the top's floorplan to its taps with the floorplan check, and the top's early sign-off on its synthesized netlist; model tests, the tile's equivalence, floorplan check and early sign-off. 10.2 minutes for its 12 steps in a clean clone of 1d3956f with an empty HOME on 15 cores, against a 20-minute aim (`runs/ci-timing.rst`); `.ci/run` in a clean clone of 2fb4cd4 with an empty HOME passed its 13 steps, the drop-in check's cases among them, in 7.4 minutes |
| `make tile-place`, `make top-place` | each level through detailed placement |
| `make tile-final`, `make top-final` | each level routed, with its final reports |
| `make tile-gds`, `make top-gds`, `make tile-views`, `make top-views` | the GDS of each level, each level's LEF, Liberty and netlist |
| `make handoff` | every hand-off view of release 1.1 from the checkout in `build/handoff/1.1`, the top's from the ECO's layout, with a manifest that names the release (`doc/integration.rst`); each SDC file is read back alone at SS and FF and must agree with the project's constraints within 1 ps. `HANDOFF_RELEASE=1.0.1` builds release 1.0.1's views into `build/handoff/1.0.1` |
| `make signoff` | both grades side by side, each in its own build folder: for 900 MHz every level to GDS and the ECO on the top, the sign-off command on the tile, the top and the ECO in turn, then the project's checks on release 1.0.1's levels and on the ECO's layout; for 1.0 GHz both levels, their sign-off and the project's checks on them; then the drop-in check of the grade's abstracts against release 1.1's. It exits 0 only when every step passed and otherwise names each step that failed. `SIGNOFF_GRADES=1ghz` (or `900mhz`) limits it to one grade; `SIGNOFF_FLAGS=--release` gives the release bars |
| `make release` | every level to GDS, then the sign-off command with the release bars on each, the tile first |
| `make checks` | the project's own checks, three at a time, each into `build/checks/logs`: scan shift, four-state reset, flat timing, the tile's timing view against flat timing, IR of every tile copy with its maps, SLVT share, tile utilization, equivalence of both final netlists; it names each check that failed |
| `make ir-record RECORD_RUN=... RECORD_COMMIT=...` | the IR table and maps in `runs/`, renewed from the named sign-off runs in `build/` (`make check-ir` writes into `build/` only) |
| `make eco-sources`, `make eco-synth` | the release 1.1 ECO's patched copy of the sources in `build/eco/src`, and its synthesis (`runs/eco-01-count-held-synthesis.rst`) |
| `make eco-layout` | the release 1.1 top: the ECO's plan from release 1.0.1's routed top and the patched synthesis, then the change placed, routed, repaired, its final reports and GDS in `build/eco/layout` (`runs/eco-02-count-held-layout.rst`) |
| `make eco-signoff`, `make eco-checks` | the sign-off command on the ECO's configuration (`signoff/pcf_top_eco.toml`), and the project's checks on the ECO's layout: scan shift, four-state reset, flat timing, IR of every tile copy, SLVT share, equivalence with the patched RTL |
| `make try-tile-model-optimistic` | the view check tried on views made 6 ps optimistic; it passes when the check fails |
| `make try-floorplan-wide-channel` | the floorplan check tried on a copy of the top's taps floorplan with the spine widened from 12 to 16 um; it passes when the check fails on the channels (`runs/check-floorplan-bad-input.rst`) |
| `GRADE=1ghz` with any target above | the 1 GHz grade (release 1.2) in `build/1ghz`: `make GRADE=1ghz tile-final top-final`, `make GRADE=1ghz handoff` (into `build/1ghz/handoff/1.2`, with the shift-mode Liberty views), `make GRADE=1ghz checks`; `GRADE=900mhz` is the default |
| `make GRADE=1ghz check-drop-in`, `make GRADE=1ghz try-drop-in` | the grade's top and tile abstracts against release 1.1's (outline, symmetry, every pin's direction, use, shapes and order along its edge), from the default build folder; and the check tried on the grade's own abstracts with one pin moved by a pitch, renamed or the outline widened, where it must fail (`tests/drop_in_cases.py`) |
| `make GRADE=1ghz try-tile-model-optimistic-shift` | the view check tried on shift views made 6 ps optimistic; it passes when the check fails |

Releases from this checkout: release 1.0.1 is `make top-final` and `make
handoff HANDOFF_RELEASE=1.0.1`; release 1.1 is `make eco-layout` and `make
handoff`; release 1.2 is `make GRADE=1ghz top-final` and `make GRADE=1ghz
handoff`. `make signoff` signs off all three.

## Open items

Nothing is on the pending list. What is still open or thin, with its figure:

- `make signoff` of both grades together from a clean checkout was not run
  (release 1.2's own run limits it to the grade, and release 1.1's part took 4
  hours 4 minutes at 83a6ba1); release 1.1 was not signed off again in this
  checkout, though its layouts rebuild with the same sha256 and slack figures.

- The ECO's plan finds the changed endpoints by random values on 262,144
  patterns. A difference that they miss would stay in the layout; the sign-off's
  equivalence check with the patched synthesis and the equivalence tool's proof
  against the patched RTL both found none.
- In release 1.2 the top's VSS drop at workload power is 1.55% against its
  share of 1.8%, worst at the program store's SRAMs (release 1.1: 1.40%).
- Hold is the thinnest margin: +7.7 ps at FF at both levels of release 1.2,
  +7.0 ps at FF at the top of release 1.1 (+7.6 ps
  in release 1.0.1), in both modes, and +8.2 ps in the tile. Flat timing across
  both levels gives the same at FF in both modes.
- Setup fell from +86 ps to +53.9 ps in the tile and from +119 ps to +58.7 ps at
  the top when the chains were stitched by clock gate (runs `tile-07`,
  `top-11`). `runs/grade-01-chain-order-loss.rst` reads the cause: in the tile,
  the A register loop's launch and capture now part at the tree's first level
  in place of its fifth, which cost 21.1 ps of reconvergence credit, and the
  repair stopped 18.3 ps short on its data path; at the top, a scan link ran
  510 um in half a cycle. Release 1.1 keeps both. The 1 GHz grade fixes the
  scan link (runs folded, longest link 199 um) and the repair (40 ps margin),
  but its A loops still part near the tree's root (CRPR 11.6 ps): the stock
  tree builder cuts the sinks by place and has no means to keep a group under
  one branch.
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
- Release 1.0.1's clean runs (`tile-09`, `top-14`) did not compare the locked
  limits: that checkout had no copy of them beside it, so the lock check was not
  applicable there, and it passed alone in the working checkout. Release 1.1's
  clean `make signoff` compared them in all three runs (`tile-10`, `top-15`,
  `eco-04`).
- Release 1.1's layout flow reads the kit's sequential Liberty, in which a clock gate
  whose SE is held at 1 passes no rising edge in the timing tool, so the flow's
  shift-mode repair does not see the registers behind clock gates. Sign-off and
  the project's checks time them, and shift hold passes with +19.0 ps at SS and
  +7.6 ps at FF. The hand-off's shift SDC files need a timer that passes the
  gated clock in that case (`doc/integration.rst`, Views).
- Release 1.1's timing views cover the functional mode only (release 1.2 adds
  a shift-mode Liberty view of each level). Where the chip drives a
  reset port from a register on the same clock, the top's view is tighter than
  flat timing by the capture clock's arrival (353.6 ps at SS on `rst_core_n`),
  because its reset arcs carry the port's bound that ignores clock latency
  (`runs/handoff-03-top-exceptions.rst`).
- Release 1.1's top's global route ended with 38 tracks over capacity on 38
  gcell edges, none short of tracks; the detailed router closed them with no
  violation. The grade's ends with none, but only after relief rounds that pad
  cells near and on the nets of the last overflowing gcells: 4 edges after
  repair, 0 after the fifth of at most 8 rounds, and the route is not monotonic
  in small changes (`runs/grade-03-top-global-route.rst`). A later change
  upstream may leave an edge, and the stage then stops.
- The sign-off's DRC does not judge markers in rules that the kit's stock
  blocks break too: 325,132 in 16 rules at the top, on the 231 of its 1,152
  windows that the deck ran, and 18,340 in 10 rules in the tile, on 36 of its
  91 windows. The other windows were not run.
- Figures on paths and power of the SRAMs are estimates: their timing views
  are typical only, and their power is the stated 8 and 1.5 mW.
