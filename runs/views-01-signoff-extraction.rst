Timing views from sign-off's extraction
=======================================

Up to release 1.0 each level's Liberty views were written on the router's own
extraction, the flow's ``final.spef``. On the tile that file carries 20% more
capacitance than sign-off's extraction on average (27.74 pF against 25.18 pF,
``handoff-01-views``), while the hand-off SPEF already came from sign-off's
extraction. The top's synthesis, layout and sign-off read the tile's view, so the
top was timed against a tile slower than the one signed off, and the chip would
read the same.

Change
------

``flow/extract.tcl`` (formerly the hand-off's SPEF script) extracts a level's
final layout as sign-off does: OpenROAD's extraction with the kit's rules and the
via resistances of the kit's wire values. make runs it once a level into
``build/LEVEL/extracted.spef``; ``flow/views.tcl`` reads that file in place of
``final.spef`` for every corner's view, and the hand-off SPEF is a copy of it. The
tile's own layout and sign-off are unchanged. The top was then built again from
synthesis on the new views (commit 7b3ec54; synthesis 46 s and the layout stages
505 s at 8 threads).

The tile's views, old against new (middle point of each table)
-------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Arcs
     - Slow: mean change, range (ps)
     - Fast: mean change, range (ps)
   * - clock to output, 320 tables
     - -3.53, -6.14 to +0.22
     - -1.12, -20.56 to +9.83
   * - setup, 692 tables
     - +0.32, -3.58 to +3.80
     - -0.07, -1.75 to +2.69
   * - hold, 692 tables
     - -0.51, -3.68 to +2.12
     - +0.05, -2.48 to +1.34

The clock tree's insertion delay in the slow view fell from 213.85 to 213.02 ps
at the first table point.

The top before and after
------------------------

Before: release 1.0, run ``top-12`` (commit d0ba208). After: the top rebuilt on the
new views, run ``top-13``, a run of the sign-off command with ``--only
slack,electrical,placement,routing,size,power,constrained,exceptions --record`` at
8 cores on the layout of commit 7b3ec54, which wrote its figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ``top-12``
     - ``top-13``
   * - setup, func, SS
     - +61.2
     - +58.7
   * - setup, func, TT
     - +165.1
     - +164.7
   * - setup, func, FF
     - +222.4
     - +222.1
   * - hold, func and shift, SS
     - +25.7
     - +19.0
   * - hold, func and shift, TT
     - +14.1
     - +14.7
   * - hold, func and shift, FF
     - +7.4
     - +7.6
   * - setup, shift, SS
     - +4,505.9
     - +4,503.2

Timing stays met at every corner in both modes. The top's layout changed with its
synthesis (the netlist reads the new tile view), so the changes above are those
of a new layout as much as of the views; no path was followed from one layout to
the other.
