Hand-off constraints that reproduce sign-off
============================================

Release 1.0's hand-off SDC files, read alone, gave more slack than sign-off in
the shift mode: the top's file 319 ps more setup at SS and both levels' files 3 to
7 ps more hold (``handoff-01-views``, section "Release 1.0 build"). A file that
reads more slack than sign-off is optimistic for the chip. This record finds the
cause, gives the fix and the result.

Worst paths, line by line
-------------------------

Each session was repeated in OpenSTA on the release build (commit d0ba208, the
hand-off netlist and SPEF of ``top-12``, the tile's slow view of that build),
with the worst setup and hold path reported with the full clock expansion
(``report_checks -sort_by_slack -format full_clock_expanded``). Sign-off's own
paths are those of its session ``timing/shift/SS`` of ``top-12``; the project's
constraints read in OpenSTA with the clock gate copies described below gave
them to the digit (4,505.94 ps and 25.67 ps).

Top, shift mode, setup at SS:

.. list-table::
   :header-rows: 1

   * - Line
     - Sign-off (4,505.94 ps)
     - Release file read alone (4,825.42 ps)
   * - Start and end
     - ``scan_lockup_256`` (clk_core, falling) to
       ``u_ingress.u_window_queue.g_entry[0].stored_length[8]``/SI
     - ``scan_lockup_176`` to ``u_meta_queue.meta_count[0]``/SI
   * - Launch clock arrival
     - 498.07 at the latch, through ``u_spine.row3_chain.u_hold_gate``
     - 481.55, through ``u_meta_queue.g_entry[74].u_choice_gate``
   * - Data
     - 374.89, twelve slew buffers on the chain's hop
     - 84.49
   * - Capture clock arrival
     - 416.98, through ``u_ingress.u_window_queue.g_entry[0].u_close_gate``
     - 415.94, on the free tree
   * - Port reference
     - none: the path starts and ends at registers
     - none
   * - Derate
     - 0.95 early and 1.05 late on cells and nets, the same file in both
     - same
   * - Uncertainty, reconvergence, setup
     - -35.00, +9.24, -12.32
     - -35.00, +26.42, -15.90

The release file does not time sign-off's path. Read alone with the kit's
Liberty, ``report_checks -to`` the endpoint's SI finds no path, and with
``-unconstrained`` it gives the same launch and data (arrival 5,872.96 ps) into a
"rising edge-triggered flip-flop" that no clock reaches: ``(Path is
unconstrained)``. The falling edge does pass a gate, as the release file's own
launch through ``u_choice_gate`` shows; the rising edge does not.

Top, shift mode, hold at SS: sign-off's worst path (25.67 ps) is a chain hop from
``u_meta_queue.g_entry[57].packet_entry[37]`` to ``packet_entry[21]``, both
behind ``u_meta_queue.g_entry[57].u_packet_gate``, launch clock 416.15 and capture
clock 490.06 through the gate, reconvergence credit 58.88, hold 9.49. The release
file's worst (28.88 ps) is a hop between two compactor registers on the free
tree (``u_compactor.tail_mask[26]`` to ``out_from_chunk[23]``). The functional
mode's worst hold is the same ``packet_entry`` hop, which is why sign-off's shift
hold equalled its functional hold.

Tile, shift mode, setup at SS: both sessions have the same path, ``insn_word[49]``
to ``stage_word[49]``/D, with the same data (207.07 ps from the budget's end to the D pin) and
capture clock (194.21 ps after the period). They differ in the port budget's
reference register only: the release file names
``g_lane[2].u_lane.ex_end_select[1]`` (clock 230.25 ps), sign-off
``g_lane[1].u_lane.x_register[5]`` (233.30 ps), 3.05 ps later. The reference
is the register nearest the mean clock arrival, and without the gated registers
that mean is another. The tile's shift hold (25.12 against 32.11 ps) is again a
hop between registers behind one gate
(``g_lane[3].u_lane.u_window.g_buffer[0].g_half[0]``).

Cause
-----

The kit's clock gates condition their CLK to GCLK arc with
``when : "(ENA) + (!ENA * SE)"``. In the shift mode ``test_mode`` holds every
gate's SE at 1, and OpenSTA then passes the falling edge through the gate but
not the rising one, so every register behind a gate is unclocked: its paths go
untimed, and the port budgets' reference register is picked among the ungated
registers alone. Sign-off reads a copy of the sequential Liberty without that
condition, as the library list of its session's script shows, and times them all. The functional mode
holds no gate's enable, so its files agreed with sign-off.

A second difference showed at the fast corner once the first was fixed: the
writer picked the reference register at the slow corner alone, while sign-off
picks it at each corner. The tile's functional file then read 263.61 ps of setup
at FF against sign-off's 265.75.

Fix
---

``scripts/clock_gate_liberty.py`` writes a run-time copy of each of the kit's
sequential Liberty files with that condition removed from every clock gate's
clock arc (ten cells a file), into ``build/liberty``; it fails on a file without
a conditioned arc. The timing sessions of the hand-off and of the project's flat
timing and view checks read these copies (``scripts/timing_libs.tcl``); the
layout flow still reads the kit's files. The writer (``flow/handoff_sdc.tcl``)
now reads the project's constraints with the slow and the fast corner loaded,
so that each budget names the register nearest the mean at both, and writes the
file. ``scripts/handoff_sdc.py`` then reads the project's constraints at each
corner alone, as sign-off's sessions do, and the written file alone at each
corner, and deletes the file and fails where setup or hold differ by more than
1 ps. The chip's timing reads the shift files with a tool, or Liberty, that
passes the clock through a gate whose SE is held at 1; the integration notes
say so.

The check was seen to fail: given the tile's functional file written at the slow
corner alone (``--given``), it read setup 263.61 ps at FF against 265.75, and
failed with ``handoff-sdc: FAIL: pcf_tile.func.sdc: read alone, the file does not
time as the project's constraints: setup at fast differs by -2.14 ps``.

Result
------

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.0 file read alone at SS, setup / hold (ps)
     - Sign-off at SS, release 1.0
     - New file, release 1.0 build, SS
     - New file, release 1.0 build, FF (sign-off)
   * - ``pcf_tile.func.sdc``
     - 53.92 / 25.12
     - 53.92 / 25.12
     - 53.92 / 25.12
     - 265.79 / 8.22 (265.75 / 8.22)
   * - ``pcf_tile.shift.sdc``
     - 2,704.11 / 32.11
     - 2,701.05 / 25.12
     - 2,701.09 / 25.12
     - 2,821.79 / 8.22 (2,821.84 / 8.22)
   * - ``pcf_top.func.sdc``
     - 61.20 / 25.67
     - 61.20 / 25.67
     - 61.20 / 25.67
     - 222.38 / 7.41 (222.38 / 7.41)
   * - ``pcf_top.shift.sdc``
     - 4,825.42 / 28.88
     - 4,505.94 / 25.67
     - 4,505.94 / 25.67
     - 4,667.00 / 7.41 (4,667.00 / 7.41)

The top's new files in this table were written at the slow corner alone, before
the writer loaded both corners; the tile's with both.

Release 1.0.1
-------------

``make handoff`` in the clean checkout of a0018bb, after the release runs
``tile-09`` and ``top-14``, wrote the four files and read each alone at both
corners against the project's constraints. The project's constraints give
sign-off's figures of both runs to the digit.

.. list-table::
   :header-rows: 1

   * - File
     - SS setup / hold, file alone (ps)
     - FF setup / hold, file alone (ps)
     - Largest difference from sign-off
   * - ``pcf_tile.func.sdc``
     - 53.92 / 25.12
     - 265.79 / 8.22
     - +0.04 ps, setup at FF
   * - ``pcf_tile.shift.sdc``
     - 2,701.09 / 25.12
     - 2,821.79 / 8.22
     - -0.05 ps, setup at FF
   * - ``pcf_top.func.sdc``
     - 58.74 / 19.03
     - 222.10 / 7.63
     - 0.00 ps
   * - ``pcf_top.shift.sdc``
     - 4,503.24 / 19.03
     - 4,666.60 / 7.63
     - 0.00 ps

Not checked: the typical corner, and any timer but OpenSTA.
