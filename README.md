# Derwent-PCF

Derwent-PCF is the packet capture filter engine of a dual-100GbE capture card.
It takes the MAC's merged 256-bit AXI4-Stream, stamps and parses every packet
into a 64-byte normalized header window, runs a classic BPF program on each
window in one of 32 lanes, and sends the packets that pass, truncated and
behind a 16-byte record header, to the DMA engine as four packed ring streams.
It is built in ASAP7 as two hardened levels: `pcf_tile`, four filter lanes
placed eight times, and `pcf_top`, with the parser, time unit, registers,
program store, spine, payload buffer, metadata queue, compactor and all six
SRAMs. Release 1.5 runs at 900 MHz. Release 1.4 is the block at 1.0 GHz
without release 1.5's last two repairs, a speed grade that drops into the
chip's floorplan in its place. The 1 GHz grade of release 1.5 is not closed
(Open items).

<img src="runs/pcf_top.png" alt="routed pcf_top of release 1.5: eight tiles either side of the spine over the hub" height="420">

## Release 1.5

Release 1.5 is the RTL of releases 1.3 and 1.4 with two more repairs in the
top's own logic, so it carries six repairs since releases 1.1 and 1.2. Each
is seen at the ports of `pcf_top`, and each has a test in the project's
testbench that fails without it (`eco/top_repairs_tests.patch`, testbench
document).

| Repair | Earlier releases | Release 1.5 |
|---|---|---|
| Window queue of six entries in place of five, and a metadata queue of 106 entries in place of 105 (release 1.3) | a packet start held for a cycle at the start of every line-rate burst and after an odd start spacing | each start taken max(beats of the previous packet, 2) cycles after the one before while the ring and the queue have room; a 64-cycle egress stall at line rate still holds ingress in no cycle |
| `s_axis_tready` and the AXI4-Lite readies and valids gated by the settled domain reset (release 1.3) | a beat, or a request, taken at the third edge of a domain reset, and the request never answered | nothing taken from the third edge after a reset port falls; an access taken earlier and not answered gets SLVERR after the reset (`doc/interface.rst`, Register map) |
| The front busy for an admitted start only (release 1.3) | with capture stopped, program and `PROG_LEN` writes refused and `STATUS.IDLE` low at random under traffic | the writes answer OKAY and `STATUS` reads 0x01 |
| The compactor gives a record's completing tail and the next record's first chunk one cycle (release 1.3) | egress at 0.8 beat a cycle for records of 56 and 72 bytes in turn | one beat a cycle |
| An output queue of four beats in the compactor in place of its second-beat register, and egress as one register stage | releases 1.3 and 1.4: 939 egress beats in 1,000 cycles and ingress held, for records of 48 to 80 bytes in pairs of 128 bytes | one beat a cycle and no cycle held, on one ring and on random rings |
| The record of an access cut by a lite reset set only by a completed handshake and cleared by any core reset | releases 1.3 and 1.4: after a power-up with the core reset before the lite reset, SLVERR raised for an access never taken, from 13 of 24 random start states | no response; at power-up `rst_core_n` must be asserted no later than `rst_lite_n`'s first release (`doc/integration.rst`, Resets) |

The 900 MHz grade is a new layout from synthesis, with the top's placement
density raised from 0.55 to 0.60. Egress lost its spare register because the
queue made it redundant, and without it the top's global route closed
(`runs/repairs-03-output-queue-and-power-up.rst`).

Release 1.5 is signed off by one `make signoff SIGNOFF_GRADES=900mhz
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` run from a clean clone of commit f5f3b76
with an empty HOME: both levels built from their sources to GDS, the sign-off
command gave SIGNOFF PASS on the tile (`tile-13`) and then the top (`top-18`),
and every project check passed on their layouts: scan shift through all 40
chains, four-state reset, flat timing in both modes, the tile's views against
flat timing, IR of every tile copy, SLVT share, tile utilization and the
equivalence of both final netlists with the RTL (`runs/pcf_tile-signoff.txt`,
`runs/pcf_top-signoff.txt`). The run wrote the figures into
`runs/signoff.csv`. The release bars (`--release`) were not run for release
1.5. The 1 GHz grade of this RTL is not closed and not signed off (Open items);
release 1.4 stays the 1 GHz release.

| Figure | Release 1.5 (900 MHz) | Release 1.4 (1.0 GHz) |
|---|---|---|
| Setup SS, FF (func), tile | +53.9 ps, +265.8 ps | +82.0 ps, +226.5 ps |
| Setup SS, FF (func), top | +141.3 ps, +304.6 ps | +75.4 ps, +228.1 ps |
| Hold FF, SS (func and shift), tile | +8.2 ps, +25.1 ps | +7.7 ps, +23.4 ps |
| Hold FF, SS (func and shift), top | +8.3 ps, +28.4 ps | +8.3 ps, +27.0 ps |
| Workload power over the steady window, top; one tile | 110.5 mW; 4.20 mW | 116.9 mW; 4.63 mW |
| Leakage at TT, one tile; the top's own cells | 0.040 mW; 0.957 mW | 0.041 mW; 0.953 mW |
| IR drop at workload power, top VDD, VSS; tile | 1.10%, 1.47%; 0.16% | 1.16%, 1.57%; 0.22% |
| Spine between the tile columns | 12 um | 16 um (the requirements allow 12) |
| SLVT share, tile; top | 1.0%; 2.9% | 1.1%; 2.9% |
| Instances, tile; top | 20,702; 84,831 | 20,574; 83,459 |

`make handoff` builds release 1.5's views into `build/handoff/1.5`: GDS, LEF,
netlist and SPEF of each level, Liberty of both modes at three corners, and an
SDC file for each mode at SS and at FF, with a manifest (`doc/integration.rst`,
Views). Release 1.4's views are built at its commit 42d6ba3 with `make
GRADE=1ghz handoff`.

Release 1.5's top and tile drop into the chip's floorplan where release 1.1
stood, as release 1.4's do: the outline and all 781 pins of the top, and all
431 of the tile, are equal to release 1.1's in layer, shape and order along
their edges (`make check-drop-in-1.1` on release 1.1's abstracts, built at its
commit 2c131ae, against the views of the layout that `top-18` signed off).

## Targets and measured figures

Runs are recorded in `runs/` and `runs/runs.csv`, and the sign-off command's
main figures in `runs/signoff.csv`. Release 1.5's figures come from `tile-13`
and `top-18` and the project's checks, all in one `make signoff` run from a
clean clone of commit f5f3b76; release 1.4's from `tile-1ghz-05` (commit
21b94a2) and `top-1ghz-06` (commit 5c6751c), with the project's checks on
those runs' layouts.

| Target | Requirement | Release 1.5 (900 MHz) | Release 1.4 (1.0 GHz) |
|---|---|---|---|
| Throughput | 0.5 packet a cycle at line rate (297.6 Mpps needed at 900 MHz; 500 Mpps at 1.0 GHz) | 500 packets per 1,000 cycles at both levels (tile-13, top-18) | 500 per 1,000 cycles (tile-1ghz-05, top-1ghz-06) |
| Timing, `pcf_tile` | setup and hold met in every mode, SS with 5% OCV, hold also at FF | setup +53.9 ps (SS), hold +8.2 ps (FF), func and shift, extracted (tile-13) | setup +82.0 ps, hold +7.7 ps (tile-1ghz-05) |
| Timing, `pcf_top` | the same | setup +141.3 ps (SS), hold +8.3 ps (FF) and +28.4 ps (SS), func and shift (top-18) | setup +75.4 ps (SS), hold +8.3 ps (FF) and +27.0 ps (SS), func and shift (top-1ghz-06) |
| Timing across both levels | the same | setup +53.9 ps (SS), hold +8.2 ps (FF) in func and shift, hold +25.1 ps (SS), each tile copy with its own parasitics (`make check-flat-timing` in the `make signoff` run) | setup +76.2 ps (SS), hold +7.7 ps (FF) in func and shift, hold +23.4 ps (SS) (`make GRADE=1ghz check-flat-timing`) |
| Tile view against flat timing | the view may read at most 5 ps more slack than the tile (the project's bar) | from 0.5 ps less to 0.2 ps more, 48 rows, both modes with the shift views (`make check-tile-model` in the `make signoff` run) | from 0.3 ps less to 0.2 ps more, 48 rows (`make GRADE=1ghz check-tile-model`) |
| Static IR drop, top | the specification's share, 1.8% at workload power | 1.10% VDD, 1.47% VSS, at the program store's SRAMs (top-18) | 1.16% VDD, 1.57% VSS, at the program store's SRAMs (top-1ghz-06) |
| Static IR drop, tile alone | the specification's share, 0.6% at workload power | 0.16% VDD, 0.16% VSS (tile-13) | 0.22% VDD, 0.19% VSS (tile-1ghz-05) |
| Static IR drop, tile copies | at most 3% at 1.25 times peak power, each copy | worst copy 0.50% VDD, 0.46% VSS (`u_tile_e0`), the top's drop at its pins included; the top's own cells 1.00% and 0.88%, its SRAMs 1.28% and 1.54% (`make check-ir` in the `make signoff` run) | worst copy 0.59% VDD, 0.54% VSS (`u_tile_e0`); the top's own cells 1.01% and 1.01%, its SRAMs 1.36% and 1.64% (`runs/ir-copies-1ghz.txt`) |
| Channels between tiles | no wider than 12 um | spine 12.000 um, rows 4.128 um apart (floorplan check) | spine 16.000 um, rows 4.128 um apart: missed, listed in `signoff/pending` |
| SLVT share | at most 35% of instances at each level | 1.0% tile, 2.9% top (`make check-slvt`) | 1.1% tile, 2.9% top (`make GRADE=1ghz check-slvt`) |
| Tile starting utilization | 52% | 54.5% at placement with taps (`make check-utilization`) | 54.6% at placement with taps (`make GRADE=1ghz check-utilization`) |
| Size | about 224,000 placed instances | 8 x 20,702 + 84,831 = 250,447 routed, with the clock trees, lockup latches and hold cells | 8 x 20,574 + 83,459 = 248,051 routed |
| Planned size of each level | 36,000 cells for `pcf_tile`, 100,000 for `pcf_top`, at most 1.5 times | 17,866 and 56,020 cells, buffers and ties aside (tile-13, top-18) | 17,895 and 54,432 cells (tile-1ghz-05, top-1ghz-06) |
| Die area | `pcf_tile` 7,960 to 7,975 um2, `pcf_top` at most 115,250 um2 | 7,969.3 um2 and 115,200 um2 | the same |
| Workload power | (no limit; it sets the IR budget) | 4.20 mW a tile, 110.5 mW at the top with the SRAMs at their stated power | 4.63 mW and 116.9 mW |
| SRAM power for IR | 8 mW per 256x128, 1.5 mW per 64x28 | given to the power analysis by the locked limits | the same |
| Mutants | the sign-off's mutant check | `pcf_top` 30 of 30, 19 of 20 in control logic, where `u_compactor.idle` cleared on a chunk survives stuck at 0 (Open items); `pcf_tile` 29 of 30 (20 of 20 in control), `u_decode.store_a` survives (Open items) | `pcf_top` 30 of 30 (20 of 20 in control); `pcf_tile` 29 of 30 (20 of 20 in control), the same survivor |
| Coverage | the sign-off's coverage check | 1,427 of 1,427 lines, 633 of 633 branches (top-18) | the same |
| Equivalence | each netlist equal to the RTL | both final netlists proved equivalent by the equivalence tool (`make check-equivalence`) | both proved equivalent (`make GRADE=1ghz check-equivalence`) |
| Hand-off SDC against the project's constraints | each file alone within 1 ps of their worst setup and hold at its corner (the project's bar) | 8 files, one for each level, mode and corner (SS, FF), each +0.00 ps (`make handoff` in the clean clone of f5f3b76, whose Makefile still named the release 1.3) | 8 files, each +0.00 ps (`make GRADE=1ghz handoff`) |
| Scan | every chain shifts | 40 chains shifted through both levels (`make check-scan`) | 40 chains shifted (`make GRADE=1ghz check-scan`) |

## Earlier releases

Earlier releases build from their own commits. Their records stay in `runs/`.

| Release | What it is | Commit | Sign-off runs and record |
|---|---|---|---|
| 1.0.1 | the first hand-off at 900 MHz, with views on sign-off's extraction | a0018bb | `tile-09`, `top-14`; `runs/tile-09-release-1.0.1.rst`, `runs/top-14-release-1.0.1.rst` |
| 1.1 | release 1.0.1 with the register `COUNT_HELD`, by an ECO on its routed top | 83a6ba1 (clean `make signoff`), 2c131ae | `eco-02` to `eco-04`; `runs/eco-02-count-held-layout.rst`, `runs/make-02-signoff-release-1.1.rst` |
| 1.2 | release 1.1 at 1.0 GHz, both levels from their own flow | 2c131ae | `tile-1ghz-01` to `-04`, `top-1ghz-02` to `-05`; `runs/grade-01-chain-order-loss.rst` to `runs/grade-04-signoff.rst` |
| 1.3 | four repairs in the top's own logic, 900 MHz | 42d6ba3 | `tile-11`, `top-16`, `tile-12`, `top-17` (release bars); `runs/repairs-01-layout-and-signoff.rst`, `runs/pcf_tile-signoff-1.3.txt`, `runs/pcf_top-signoff-1.3.txt` |
| 1.4 | release 1.3's RTL at 1.0 GHz, the current 1 GHz release | 42d6ba3 | `tile-1ghz-05`, `top-1ghz-06`, `top-1ghz-07` (release bars); `runs/repairs-02-grade-spine.rst`, `runs/pcf_top_1ghz-signoff.txt` |

At commit 42d6ba3 `make signoff` builds releases 1.3 and 1.4. At commit
2c131ae `make top-final`, `make eco-layout` and `make GRADE=1ghz top-final`
build releases 1.0.1, 1.1 and 1.2, and `make signoff` signs them off. The ECO's scripts and patches stay in the tree for that commit and are
no longer part of the build or CI: `flow/eco_change.tcl`, `flow/eco_route.tcl`,
`flow/eco_repair.tcl`, `flow/eco_common.tcl`, `scripts/eco_cones.py`,
`eco/count_held_rtl.patch`, `signoff/pcf_top_eco.toml` and
`designs/pcf_top_eco.json`.

## RTL

The RTL was frozen at commit 8578f15 for release 1.0. It has changed since
for the `COUNT_HELD` register of release 1.1, now part of `rtl/`, for the
four repairs of release 1.3 (commits 9d49391, 1c20d21, d923493, 2482825 and
25a1220) and for the two of release 1.5 (bb9e14a, with egress's single
register stage in c0dd61d), each made for a failing test at the ports.

| Level | Die outline | Die area | Core | Utilization |
|---|---|---|---|---|
| `pcf_tile` | 63.612 x 125.280 um | 7,969 um2 | 61.452 x 123.120 um inside a 1.08 um margin | sized for the specification's 52%; 54.5% at placement with taps, 56.9% routed |
| `pcf_top` | 160 x 720 um, 4 x 18 bump pitches of 40 um | 115,200 um2 | 157.788 x 717.660 um | set by the tiles and the bumps; the top's own cells take 15,424 um2 routed in release 1.5 |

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
| `make ci` | the test command, in three branches side by side on 15 cores: the testbench with coverage and mutants; the tile's flow through placement, its views, the top's synthesis, the top's floorplan to its taps with the floorplan check, and the top's early sign-off on its synthesized netlist; model tests, the drop-in check's cases, the tile's equivalence, floorplan check and early sign-off. `.ci/run` in a clean clone of c4bd7d3 with an empty HOME passed its 13 steps in 9.8 minutes, against a 20-minute aim (`runs/ci-timing.rst`) |
| `make tile-place`, `make top-place` | each level through detailed placement |
| `make tile-final`, `make top-final` | each level routed, with its final reports |
| `make tile-gds`, `make top-gds`, `make tile-views`, `make top-views` | the GDS of each level, each level's LEF, Liberty of both modes at three corners, and netlist |
| `make handoff` | every hand-off view of release 1.5 in `build/handoff/1.5`, with a manifest that names the release (`doc/integration.rst`); each SDC file, one for each level, mode and corner, is read back alone at its corner and must agree with the project's constraints within 1 ps |
| `make signoff` | both grades one after the other, each in its own build folder: both levels to GDS, the sign-off command on the tile and then the top, and the project's checks on their layouts; then the drop-in check of the 1 GHz grade's abstracts against the 900 MHz grade's. It exits 0 only when every step passed and otherwise names each step that failed. `SIGNOFF_GRADES=1ghz` (or `900mhz`) limits it to one grade; `SIGNOFF_FLAGS=--release` gives the release bars |
| `make release` | both levels to GDS, then the sign-off command with the release bars on each, the tile first |
| `make checks` | the project's own checks, three at a time, each into `build/checks/logs`: scan shift, four-state reset, flat timing, the tile's timing view against flat timing, IR of every tile copy with its maps, SLVT share, tile utilization, equivalence of both final netlists; it names each check that failed |
| `make ir-record RECORD_RUN=... RECORD_COMMIT=...` | the IR table and maps in `runs/`, renewed from the named sign-off runs in `build/` (`make check-ir` writes into `build/` only) |
| `make try-tile-model-optimistic`, `make try-tile-model-optimistic-shift` | the view check tried on views, or shift views, made 6 ps optimistic; each passes when the check fails |
| `make try-floorplan-wide-channel` | the floorplan check tried on a copy of the top's taps floorplan with the spine widened from 12 to 16 um; it passes when the check fails on the channels (`runs/check-floorplan-bad-input.rst`) |
| `make GRADE=1ghz check-drop-in`, `make GRADE=1ghz try-drop-in` | the 1 GHz grade's top and tile abstracts against the 900 MHz grade's (outline, symmetry, every pin's direction, use, shapes and order along its edge); and the check tried on the grade's own abstracts with one pin moved by a pitch, renamed or the outline widened, where it must fail (`tests/drop_in_cases.py`) |
| `make check-drop-in-1.1 RELEASE_1_1_BUILD=...` | either grade's abstracts against release 1.1's, from a build folder that release 1.1's commit made |
| `GRADE=1ghz` with any target above | the 1 GHz grade in `build/1ghz`; at this commit its top stops at global route (Open items), and at 42d6ba3 it builds release 1.4 (`make GRADE=1ghz handoff` into `build/1ghz/handoff/1.4`); `GRADE=900mhz` is the default |

## Open items

What is still open or thin, with its figure:

- The 1 GHz grade of release 1.5 (`GRADE=1ghz` at this commit) is not closed
  and not signed off. Its top's global route kept 28 to 159 gcell edges over
  capacity at every placement density tried from 0.55 to 0.63
  (`runs/repairs-03-output-queue-and-power-up.rst`), so the stage stops before
  detailed routing. Release 1.4, built at 42d6ba3, stays the 1 GHz release,
  without release 1.5's two repairs.
- Release 1.4's spine is 16 um, against the 12 um that the requirements allow
  between tiles (`signoff/pending`, `runs/repairs-02-grade-spine.rst`). `make
  GRADE=1ghz top-check` fails on its four channels across the spine. At 12 um
  the grade's top kept 2 to 11 gcell edges over capacity at the upper west
  payload SRAM's pin face in every run tried, and with release 1.5's RTL 2 and
  5 edges in the spine.
- The tops' global routes reach no overflow only through relief rounds that
  pad cells near the last overflowing gcells: release 1.5 in round 7 of 8 (3
  edges after repair), release 1.4 in round 6. The route is not monotonic in
  small changes: with release 1.5's queue and egress's spare register it ended
  with 1 to 235 edges at six densities from 0.58 to 0.65, and a later change
  upstream may leave an edge, at which the stage stops.
- The power-on test with the resets apart finds a stray register response only
  from a start state that holds it: the bench's own RTL runs start every
  register at 0, and the released RTL passes from there; the sign-off's
  gate-level runs start from three random states and from all ones.
- Hold is the thinnest margin: +8.3 ps at FF at the top of release 1.5 and
  of release 1.4, +8.2 ps and +7.7 ps in the tiles, in both modes. Flat
  timing across both levels gives +8.2 ps at FF in release 1.5.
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
- In the top, the mutant that holds `u_compactor.idle` of a ring at its count
  when a chunk or tail arrives (the clear stuck at 0) survives release 1.5's
  mutant check (top-18, 19 of 20 in control logic, above the bar of 70%). A
  ring then flushes its partial beat early; no test reads the flush's timing
  against the ring's last chunk closely enough, and none was added.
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
- Release 1.5's layout flow, as release 1.3's, reads the kit's sequential Liberty, in which a
  clock gate whose SE is held at 1 passes no rising edge in the timing tool,
  so the flow's shift-mode repair does not see the registers behind clock
  gates; release 1.4's flow reads the project's copy in which the gates pass
  the clock. Sign-off and the project's checks time them in both.
- Where the chip drives a reset port from a register on the same clock, the
  top's view is tighter than flat timing by the capture clock's arrival,
  because its reset arcs carry the port's bound that ignores clock latency
  (`runs/handoff-03-top-exceptions.rst`).
- The sign-off's DRC does not judge markers in rules that the kit's stock
  blocks break too: 320,093 in 15 rules at release 1.5's top, on the 231 of
  its 1,152 windows that the deck ran, and about 18,300 in 10 rules in each
  tile, on 36 of its 91 windows. The other windows were not run.
- Figures on paths and power of the SRAMs are estimates: their timing views
  are typical only, and their power is the stated 8 and 1.5 mW.
