Release 1.1 ECO: patched sources and synthesis
==============================================

Release 1.1 adds ``COUNT_HELD`` (0x044) as an ECO on release 1.0.1's routed
``pcf_top``. The RTL and bench changes are the patches in ``eco/``, simulated on
a patched copy (``eco/README.rst``: the bench passed its 12 runs and the model
tests passed 165). This record covers the first two steps of the ECO in the
build; the layout ECO itself is not made.

``make eco-sources`` copies ``rtl``, ``tb``, ``model`` and ``tests`` into
``build/eco/src`` and applies both patches there with no fuzz; the released
sources are untouched, so make still rebuilds release 1.0.1. ``make eco-synth``
synthesizes the patched top into ``build/eco/synth.v`` with the same script,
constraints, SRAM views and tile view as the release (45 s at 8 threads, on
the build of commit 591df34).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 synthesis
     - Patched synthesis
   * - Cells (the synthesis report's count)
     - 52,179
     - 52,410
   * - Registers
     - 23,879
     - 23,912
   * - Registers added
     -
     - 33: ``u_ingress/count_held`` and ``u_regs/g_counter[5].count[0]`` to ``[31]``
   * - Registers removed
     -
     - none

Every register name of the release is in the patched netlist, so the ECO can
pair the changed registers by name. The other 231 cells are not local: the
cell mix moved across the whole top (for example 916 fewer ``OA222x2`` and
814 more ``OA332x1``), because the mapper's choices depend on the netlist as a
whole. The ECO therefore cannot take the difference of the two netlists. It has
to copy only the fan-in cones of the added registers and of the registers whose
inputs the patch changes (the read data and response of ``u_regs``) into the
routed database, as the change is planned.

Not done: the ECO stage on the routed database, the scan stitching of the 33
flip-flops, the incremental routing, the ECO's sign-off configuration and run,
the project's checks on its layout, and its hand-off.
