COUNT_HELD document changes
===========================

The interface specification's register map table gains this row after
``COUNT_CUT``. The rows of its outcome table on ``COUNT_*`` reads already
cover the new register.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x044
     - ``COUNT_HELD``
     - RO
     - 0
     - ``clk_core`` cycles with ``s_axis_tvalid`` high and ``s_axis_tready`` low, each counted two cycles after it occurs. Cycles in the core reset are not counted. A read during the core reset gets SLVERR with data 0, a read during the lite reset is taken only after it ends, and neither the lite nor the time reset clears or stops the count

The specification's section "Admission and ingress flow control" gains this
sentence at its end.

The register ``COUNT_HELD`` at offset 0x044, which counts the cycles in which ingress holds back a valid beat, exists from release 1.1, and release 1.0 answers a read of that offset with SLVERR.
