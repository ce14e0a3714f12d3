# Derwent-PCF

Derwent-PCF is the packet capture filter engine of a dual-100GbE capture card.
It takes the MAC's merged 256-bit AXI4-Stream, stamps and parses every packet
into a 64-byte normalized header window, runs a classic BPF program on each
window in one of 32 lanes, and sends the packets that pass, truncated and
behind a 16-byte record header, to the DMA engine as four packed ring streams.
It is built in ASAP7 as two hardened levels: `pcf_tile`, four filter lanes
placed eight times, and `pcf_top`, with the parser, time unit, registers,
program store, spine, payload buffer, metadata queue, compactor and all six
SRAMs. Release 1.3 runs at 900 MHz. Release 1.4 is the same block at 1.0 GHz,
a speed grade that drops into the chip's floorplan in its place.

<img src="runs/pcf_top.png" alt="routed pcf_top of release 1.3: eight tiles either side of the spine over the hub" height="420">

## Releases 1.3 and 1.4

Releases 1.3 and 1.4 are built from one RTL, that of releases 1.1 and 1.2
with four repairs in the top's own logic. Each repair is seen at the ports of
`pcf_top`, and each has a test in the project's testbench that fails without
it (`eco/top_repairs_tests.patch`, testbench document).

| Repair | Releases 1.1 and 1.2 | Releases 1.3 and 1.4 |
|---|---|---|
| Window queue of six entries in place of five, and a metadata queue of 106 entries in place of 105 | a packet start held for a cycle at the start of every line-rate burst and after an odd start spacing | each start taken max(beats of the previous packet, 2) cycles after the one before while the ring and the queue have room; a 64-cycle egress stall at line rate still holds ingress in no cycle |
| `s_axis_tready` and the AXI4-Lite readies and valids gated by the settled domain reset | a beat, or a request, taken at the third edge of a domain reset, and the request never answered | nothing taken from the third edge after a reset port falls; an access taken earlier and not answered gets SLVERR after the reset (`doc/interface.rst`, Register map) |
| The front busy for an admitted start only | with capture stopped, program and `PROG_LEN` writes refused and `STATUS.IDLE` low at random under traffic | the writes answer OKAY and `STATUS` reads 0x01 |
| The compactor gives a record's completing tail and the next record's first chunk one cycle | egress at 0.8 beat a cycle for records of 56 and 72 bytes in turn (320 beats in 400 cycles in the bench) | one beat a cycle |

Both grades are new layouts from synthesis with one floorplan and one flow:
the placement density, channels and chain order that release 1.2 brought in
are now both grades' own. The top's power, and the IR drop that it drives, are
taken over the workload run's steady window of line-rate traffic, as the
tile's are. Release 1.3 has the 12 um spine that the requirements allow
between tiles. Release 1.4 keeps release 1.2's 16 um spine, because at 12 um
its top's global route kept 2 to 11 gcell edges over capacity in every run
tried (`runs/repairs-02-grade-spine.rst`). It therefore misses the
requirements' 12 um, which `signoff/pending`, the floorplan check and Open
items list.

Release 1.3 is signed off as runs `tile-11` and `top-16`, with their figures
written into `runs/signoff.csv`, and then `tile-12` and `top-17` with the
release bars, the locked limits and those figures compared. Release 1.4 is
signed off as `tile-1ghz-05`, with the release bars, and `top-1ghz-06`, with
its figures written, and then `top-1ghz-07` with the release bars. Each run is
SIGNOFF PASS (`runs/pcf_tile-signoff.txt`, `runs/pcf_top-signoff.txt`,
`runs/pcf_top_1ghz-signoff.txt` and the `-release.txt` file of each level). The
project's checks pass on both grades' layouts: scan shift through all 40
chains, four-state reset, flat timing in both modes, the tile's views against
flat timing, IR of every tile copy, SLVT share, tile utilization and the
equivalence of both final netlists with the RTL. A clean clone with an empty
HOME rebuilt all four layouts byte for byte, and CI passed in another
(`runs/repairs-01-layout-and-signoff.rst`). The layouts that these runs
judged are those that every commit from 5c6751c on builds, byte for byte.

| Figure | Release 1.3 (900 MHz) | Release 1.4 (1.0 GHz) |
|---|---|---|
| Setup SS, FF (func), tile | +53.9 ps, +265.8 ps | +82.0 ps, +226.5 ps |
| Setup SS, FF (func), top | +129.6 ps, +312.2 ps | +75.4 ps, +228.1 ps |
| Hold FF, SS (func and shift), tile | +8.2 ps, +25.1 ps | +7.7 ps, +23.4 ps |
| Hold FF, SS (func and shift), top | +7.4 ps, +20.9 ps | +8.3 ps, +27.0 ps |
| Workload power over the steady window, top; one tile | 109.3 mW; 4.20 mW | 116.9 mW; 4.63 mW |
| Leakage at TT, one tile; the top's own cells | 0.040 mW; 0.952 mW | 0.041 mW; 0.953 mW |
| IR drop at workload power, top VDD, VSS; tile | 1.09%, 1.46%; 0.16% | 1.16%, 1.57%; 0.22% |
| Spine between the tile columns | 12 um | 16 um (the requirements allow 12) |
| SLVT share, tile; top | 1.0%; 2.7% | 1.1%; 2.9% |
| Instances, tile; top (hold cells) | 20,702 (680); 85,406 (4,858) | 20,574 (755); 83,459 (4,412) |

`make handoff` builds release 1.3's views into `build/handoff/1.3` and
`make GRADE=1ghz handoff` release 1.4's into `build/1ghz/handoff/1.4`: GDS, LEF,
netlist and SPEF of each level, Liberty of both modes at three corners, and an
SDC file for each mode at SS and at FF, with a manifest (`doc/integration.rst`,
Views).

Both grades' tops and tiles drop into the chip's floorplan where release 1.1
stood: the outline and all 781 pins of the top, and all 431 of the tile, are
equal to release 1.1's in layer, shape and order along their edges (`make
check-drop-in-1.1` on release 1.1's abstracts, built at its commit 2c131ae).

## Targets and measured figures

Runs are recorded in `runs/` and `runs/runs.csv`, and the sign-off command's
main figures in `runs/signoff.csv`. Release 1.3's figures come from `tile-11`
(commit 6b2140d) and `top-16` (commit acce548), release 1.4's from
`tile-1ghz-05` (commit 21b94a2) and `top-1ghz-06` (commit 5c6751c), and
the project's checks ran on those runs' layouts at the same commits.

| Target | Requirement | Release 1.3 (900 MHz) | Release 1.4 (1.0 GHz) |
|---|---|---|---|
| Throughput | 0.5 packet a cycle at line rate (297.6 Mpps needed at 900 MHz; 500 Mpps at 1.0 GHz) | 500 packets per 1,000 cycles at both levels (tile-11, top-16) | 500 per 1,000 cycles (tile-1ghz-05, top-1ghz-06) |
| Timing, `pcf_tile` | setup and hold met in every mode, SS with 5% OCV, hold also at FF | setup +53.9 ps (SS), hold +8.2 ps (FF), func and shift, extracted (tile-11) | setup +82.0 ps, hold +7.7 ps (tile-1ghz-05) |
| Timing, `pcf_top` | the same | setup +129.6 ps (SS), hold +7.4 ps (FF) and +20.9 ps (SS), func and shift (top-16) | setup +75.4 ps (SS), hold +8.3 ps (FF) and +27.0 ps (SS), func and shift (top-1ghz-06) |
| Timing across both levels | the same | setup +53.9 ps (SS), hold +7.4 ps (FF) in func and shift, hold +20.9 ps (SS), each tile copy with its own parasitics (`make check-flat-timing`) | setup +76.2 ps (SS), hold +7.7 ps (FF) in func and shift, hold +23.4 ps (SS) (`make GRADE=1ghz check-flat-timing`) |
| Tile view against flat timing | the view may read at most 5 ps more slack than the tile (the project's bar) | from 0.4 ps less to 0.2 ps more, 48 rows, both modes with the shift views (`make check-tile-model`) | from 0.3 ps less to 0.2 ps more, 48 rows (`make GRADE=1ghz check-tile-model`) |
| Static IR drop, top | the specification's share, 1.8% at workload power | 1.09% VDD, 1.46% VSS, at the program store's SRAMs (top-16) | 1.16% VDD, 1.57% VSS, at the program store's SRAMs (top-1ghz-06) |
| Static IR drop, tile alone | the specification's share, 0.6% at workload power | 0.16% VDD, 0.16% VSS (tile-11) | 0.22% VDD, 0.19% VSS (tile-1ghz-05) |
| Static IR drop, tile copies | at most 3% at 1.25 times peak power, each copy | worst copy 0.50% VDD, 0.46% VSS (`u_tile_e0`), the top's drop at its pins included; the top's own cells 0.92% and 0.90%, its SRAMs 1.28% and 1.54% (`make check-ir`, `runs/ir-copies.txt`) | worst copy 0.59% VDD, 0.54% VSS (`u_tile_e0`); the top's own cells 1.01% and 1.01%, its SRAMs 1.36% and 1.64% (`runs/ir-copies-1ghz.txt`) |
| Channels between tiles | no wider than 12 um | spine 12.000 um, rows 4.128 um apart (floorplan check) | spine 16.000 um, rows 4.128 um apart: missed, listed in `signoff/pending` |
| SLVT share | at most 35% of instances at each level | 1.0% tile, 2.7% top (`make check-slvt`) | 1.1% tile, 2.9% top (`make GRADE=1ghz check-slvt`) |
| Tile starting utilization | 52% | 54.5% at placement with taps, 56.9% routed (`make check-utilization`) | 54.6% at placement with taps (`make GRADE=1ghz check-utilization`) |
| Size | about 224,000 placed instances | 8 x 20,702 + 85,406 = 251,022 routed, with the clock trees, lockup latches and hold cells | 8 x 20,574 + 83,459 = 248,051 routed |
| Planned size of each level | 36,000 cells for `pcf_tile`, 100,000 for `pcf_top`, at most 1.5 times | 17,866 and 54,823 cells, buffers and ties aside (tile-11, top-16) | 17,895 and 54,432 cells (tile-1ghz-05, top-1ghz-06) |
| Die area | `pcf_tile` 7,960 to 7,975 um2, `pcf_top` at most 115,250 um2 | 7,969.3 um2 and 115,200 um2 | the same |
| Workload power | (no limit; it sets the IR budget) | 4.20 mW a tile, 109.3 mW at the top with the SRAMs at their stated power | 4.63 mW and 116.9 mW |
| SRAM power for IR | 8 mW per 256x128, 1.5 mW per 64x28 | given to the power analysis by the locked limits | the same |
| Mutants | the sign-off's mutant check | `pcf_top` 30 of 30 (20 of 20 in control logic); `pcf_tile` 29 of 30 (20 of 20 in control), `u_decode.store_a` survives (Open items) | `pcf_top` 30 of 30 (20 of 20 in control); `pcf_tile` 29 of 30 (20 of 20 in control), the same survivor |
| Coverage | the sign-off's coverage check | 1,433 of 1,433 lines, 641 of 641 branches | the same |
| Equivalence | each netlist equal to the RTL | both final netlists proved equivalent by the equivalence tool (`make check-equivalence`) | both proved equivalent (`make GRADE=1ghz check-equivalence`) |
| Hand-off SDC against the project's constraints | each file alone within 1 ps of their worst setup and hold at its corner (the project's bar) | 8 files, one for each level, mode and corner (SS, FF), each +0.00 ps (`make handoff`) | 8 files, each +0.00 ps (`make GRADE=1ghz handoff`) |
| Scan | every chain shifts | 40 chains shifted through both levels (`make check-scan`) | 40 chains shifted (`make GRADE=1ghz check-scan`) |

## Earlier releases

Earlier releases build from their own commits. Their records stay in `runs/`.

| Release | What it is | Commit | Sign-off runs and record |
|---|---|---|---|
| 1.0.1 | the first hand-off at 900 MHz, with views on sign-off's extraction | a0018bb | `tile-09`, `top-14`; `runs/tile-09-release-1.0.1.rst`, `runs/top-14-release-1.0.1.rst` |
| 1.1 | release 1.0.1 with the register `COUNT_HELD`, by an ECO on its routed top | 83a6ba1 (clean `make signoff`), 2c131ae | `eco-02` to `eco-04`; `runs/eco-02-count-held-layout.rst`, `runs/make-02-signoff-release-1.1.rst` |
| 1.2 | release 1.1 at 1.0 GHz, both levels from their own flow | 2c131ae | `tile-1ghz-01` to `-04`, `top-1ghz-02` to `-05`; `runs/grade-01-chain-order-loss.rst` to `runs/grade-04-signoff.rst` |

At commit 2c131ae `make top-final`, `make eco-layout` and `make GRADE=1ghz
top-final` build releases 1.0.1, 1.1 and 1.2, and `make signoff` signs them
off. The ECO's scripts and patches stay in the tree for that commit and are
no longer part of the build or CI: `flow/eco_change.tcl`, `flow/eco_route.tcl`,
`flow/eco_repair.tcl`, `flow/eco_common.tcl`, `scripts/eco_cones.py`,
`eco/count_held_rtl.patch`, `signoff/pcf_top_eco.toml` and
`designs/pcf_top_eco.json`.

## RTL

The RTL was frozen at commit 8578f15 for release 1.0. It has changed since
for the `COUNT_HELD` register of release 1.1, now part of `rtl/`, and for the
four repairs of release 1.3 (commits 9d49391, 1c20d21, d923493, 2482825 and
25a1220), each made for a failing test at the ports. Both grades of the
current releases are synthesized from it.

| Level | Die outline | Die area | Core | Utilization |
|---|---|---|---|---|
| `pcf_tile` | 63.612 x 125.280 um | 7,969 um2 | 61.452 x 123.120 um inside a 1.08 um margin | sized for the specification's 52%; 54.5% at placement with taps, 56.9% routed |
| `pcf_top` | 160 x 720 um, 4 x 18 bump pitches of 40 um | 115,200 um2 | 157.788 x 717.660 um | set by the tiles and the bumps; the top's own cells take 15,160 um2 routed in release 1.3 |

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
- `eco/`: the bench patches that the build applies to a copy of the locked
  bench, and the RTL patch of release 1.1, with what was simulated
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools,
  their versions and which step each runs

## Building

The build needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, OpenSTA, Yosys, Verilator, KLayout, Python 3 with the packages of
`requirements.txt` (pytest, matplotlib, numpy; `make python-packages` installs
them, and `make signoff`, `make checks` and `make handoff` run it first), the
tools named in `tools/README.rst`, and the sign-off command `signoff`, which is
the project's sign-off: only its SIGNOFF PASS signs a level off. `build/` holds
every result and may be a link to a folder elsewhere.

| Command | Result |
|---|---|
| `make ci` | the test command, in three branches side by side on 15 cores: the testbench with coverage and mutants; the tile's flow through placement, its views, the top's synthesis, the top's floorplan to its taps with the floorplan check, and the top's early sign-off on its synthesized netlist; model tests, the drop-in check's cases, the tile's equivalence, floorplan check and early sign-off. `.ci/run` in a clean clone of 04c2f6e with an empty HOME passed its 13 steps in 7.0 minutes, against a 20-minute aim (`runs/ci-timing.rst`) |
| `make tile-place`, `make top-place` | each level through detailed placement |
| `make tile-final`, `make top-final` | each level routed, with its final reports |
| `make tile-gds`, `make top-gds`, `make tile-views`, `make top-views` | the GDS of each level, each level's LEF, Liberty of both modes at three corners, and netlist |
| `make handoff` | every hand-off view of release 1.3 in `build/handoff/1.3`, with a manifest that names the release (`doc/integration.rst`); each SDC file, one for each level, mode and corner, is read back alone at its corner and must agree with the project's constraints within 1 ps |
| `make signoff` | both grades side by side, each in its own build folder: both levels to GDS, the sign-off command on the tile and then the top, and the project's checks on their layouts; then the drop-in check of the 1 GHz grade's abstracts against the 900 MHz grade's. It exits 0 only when every step passed and otherwise names each step that failed. `SIGNOFF_GRADES=1ghz` (or `900mhz`) limits it to one grade; `SIGNOFF_FLAGS=--release` gives the release bars |
| `make release` | both levels to GDS, then the sign-off command with the release bars on each, the tile first |
| `make checks` | the project's own checks, three at a time, each into `build/checks/logs`: scan shift, four-state reset, flat timing, the tile's timing view against flat timing, IR of every tile copy with its maps, SLVT share, tile utilization, equivalence of both final netlists; it names each check that failed |
| `make ir-record RECORD_RUN=... RECORD_COMMIT=...` | the IR table and maps in `runs/`, renewed from the named sign-off runs in `build/` (`make check-ir` writes into `build/` only) |
| `make try-tile-model-optimistic`, `make try-tile-model-optimistic-shift` | the view check tried on views, or shift views, made 6 ps optimistic; each passes when the check fails |
| `make try-floorplan-wide-channel` | the floorplan check tried on a copy of the top's taps floorplan with the spine widened from 12 to 16 um; it passes when the check fails on the channels (`runs/check-floorplan-bad-input.rst`) |
| `make GRADE=1ghz check-drop-in`, `make GRADE=1ghz try-drop-in` | the 1 GHz grade's top and tile abstracts against the 900 MHz grade's (outline, symmetry, every pin's direction, use, shapes and order along its edge); and the check tried on the grade's own abstracts with one pin moved by a pitch, renamed or the outline widened, where it must fail (`tests/drop_in_cases.py`) |
| `make check-drop-in-1.1 RELEASE_1_1_BUILD=...` | either grade's abstracts against release 1.1's, from a build folder that release 1.1's commit made |
| `GRADE=1ghz` with any target above | the 1 GHz grade (release 1.4) in `build/1ghz`: `make GRADE=1ghz tile-final top-final`, `make GRADE=1ghz handoff` (into `build/1ghz/handoff/1.4`), `make GRADE=1ghz checks`; `GRADE=900mhz` is the default |

## Open items

What is still open or thin, with its figure:

- Release 1.4's spine is 16 um, against the 12 um that the requirements allow
  between tiles (`signoff/pending`, `runs/repairs-02-grade-spine.rst`). `make
  GRADE=1ghz top-check` fails on its four channels across the spine. At 12 um
  the grade's top kept 2 to 11 gcell edges over capacity at the upper west
  payload SRAM's pin face in every run tried, where the ingress's cells in the
  SRAMs' channel and in the west of the hub are joined across the SRAM on M6.
  Moving that logic or the SRAMs' pins was not tried.
- `make signoff`, which builds and signs off both grades from a clean
  checkout in one command, was not run for releases 1.3 and 1.4. Each level
  was signed off in the working checkout, one run at a time, and a clean clone
  with an empty HOME rebuilt the layouts, byte for byte the same.
- Both tops' global routes reach no overflow only through relief rounds that
  pad cells near the last overflowing gcells: release 1.3 in the sixth of 8
  rounds (15 edges after repair), release 1.4 in the sixth (3 after repair).
  The route is not monotonic in small changes, and a later change upstream may
  leave an edge, at which the stage stops.
- Hold is the thinnest margin: +7.4 ps at FF at the top of release 1.3 and
  +8.3 ps at release 1.4's, +8.2 ps and +7.7 ps in the tiles, in both modes.
  Flat timing across both levels gives the same at FF.
- The tile's A register loops part near the root of its clock tree: release
  1.3's tile, which is release 1.0.1's, loses about 21 ps of reconvergence
  credit there and its repair stops 18.3 ps short, and release 1.4's tile
  (repair margin 40 ps) still loses 11.6 ps of CRPR
  (`runs/grade-01-chain-order-loss.rst`). The stock tree builder cuts the sinks
  by place and cannot keep a group under one branch.
- The metadata queue's 106 entries leave no margin at two of the four phases
  of a 64-cycle egress stall at line rate, where the count reaches 104 and 2
  are kept back (`runs/queue-01-depth-after-window-queue.rst`). Stalls within
  one burst of line-rate traffic add up; a longer stall holds ingress and loses
  nothing.
- In the tile, `u_decode.store_a` stuck at 1 survives the mutant check. It only
  opens the scratch word select when no instruction uses it, which by reading
  changes no output. The enable it defeats saves an estimated 0.05 mW a tile
  (testbench document, Coverage and mutants).
- The sign-off's rtl check proves all but 10 of the top's 76,359 compare
  points; those (`u_ingress.meta_length`) rest on its 20,000 random cycles. The
  equivalence tool's own proof of the same final netlist against the RTL
  (`make check-equivalence`, `scan_en` held at 0) ended EQUIVALENT, which
  leaves nothing undecided in the functional mode.
- The new tests' own limits are listed in the testbench document (What is not
  covered): among them, the egress rate check allows 4 beats in 400 cycles,
  early AXI4-Lite accesses across a lite reset are all taken at its first edge,
  and the case with the core also in reset during a lite reset has no test.
- Release 1.3's layout flow reads the kit's sequential Liberty, in which a
  clock gate whose SE is held at 1 passes no rising edge in the timing tool,
  so the flow's shift-mode repair does not see the registers behind clock
  gates; release 1.4's flow reads the project's copy in which the gates pass
  the clock. Sign-off and the project's checks time them in both.
- Where the chip drives a reset port from a register on the same clock, the
  top's view is tighter than flat timing by the capture clock's arrival,
  because its reset arcs carry the port's bound that ignores clock latency
  (`runs/handoff-03-top-exceptions.rst`).
- The sign-off's DRC does not judge markers in rules that the kit's stock
  blocks break too: 319,714 in 14 rules at release 1.3's top, on the 231 of
  its 1,152 windows that the deck ran, and about 18,300 in 10 rules in each
  tile, on 36 of its 91 windows. The other windows were not run.
- Figures on paths and power of the SRAMs are estimates: their timing views
  are typical only, and their power is the stated 8 and 1.5 mW.
