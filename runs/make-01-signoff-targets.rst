make signoff and make checks on a new machine
=============================================

Tried from a clean checkout of e10d914 as a new user on a new machine would,
``make signoff`` passed both levels' sign-off runs and the scan shift, four-state
reset and flat timing checks, then stopped at ``check-ir``::

  ModuleNotFoundError: No module named 'matplotlib'

The README named the package, but nothing installed it. With it installed by
hand, the same run rewrote the committed IR table and pictures in ``runs/``,
labelled with the checkout's commit and "sign-off runs in build" in place of the
runs' names, and ``check-tile-model`` then failed, as listed, which ended the
target in an error after every other check had passed.

Causes
------

- The Python packages that the checks import were installed by ``.ci/run``
  (pytest alone) and by no make target.
- ``check-ir`` wrote its table and pictures into ``runs/`` by default, so any run
  of the check renewed the committed record from whatever build it read.
- ``checks`` and ``signoff`` were plain make prerequisites: make stopped at the
  first check that failed and ran none after it, unless told ``-k``, and named
  no summary.

Fixes
-----

- ``requirements.txt`` lists the packages that the build, the checks and CI
  import (matplotlib 3.11.2, numpy 2.4.6, pytest 9.2.0). ``make python-packages``
  installs them with pip from that list, once for each content of the list;
  ``make signoff``, ``make checks`` and ``make handoff`` run it first, and
  ``.ci/run`` installs from the same list. In a new virtual environment without
  matplotlib (``python3 -m venv``), ``make python-packages`` installed all three
  in 31 s, and the import then worked.
- ``check-ir`` writes into ``build/checks/ir`` only. ``make ir-record
  RECORD_RUN=... RECORD_COMMIT=...`` renews ``runs/ir-copies.txt`` and
  ``runs/ir-*.png`` from the sign-off runs in the build folder, and refuses to
  run without both names::

    ir-record: FAIL: give RECORD_RUN (the sign-off runs' names) and RECORD_COMMIT (their commit)

- ``scripts/run_targets.py`` runs make targets in phases: ``make checks`` runs
  every check, three at a time (``CHECK_JOBS``), each into
  ``build/checks/logs/CHECK.log``; ``make signoff`` runs the tile's and then the
  top's sign-off, one at a time, and then the checks. Every step runs, also
  after another failed; the summary gives each step's result and time, and the
  target exits 0 only when every step passed, else it names each that failed.
  ``SIGNOFF_FLAGS=--release`` gives the sign-off runs the release bars. Tried on a
  target that does not exist between two that pass::

    run-targets: summary
      versions passed 1 s
      no-such-target FAILED 0 s
      versions passed 0 s
    run-targets: FAIL: 1 of 3 failed: no-such-target

The release 1.0.1 run of ``make signoff`` from a clean checkout is in
``top-14-release-1.0.1``.
The release 1.1 run, which adds the ECO's build, sign-off and checks, is in
``make-02-signoff-release-1.1``.
