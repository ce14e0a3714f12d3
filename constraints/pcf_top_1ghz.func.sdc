# The 1 GHz grade: the top's functional constraints with the core clock at
# 1.000 ns and clk_lite, divided by two, at 2.000 ns. The stream and AXI4-Lite delays
# (500, 555 and 890 ps) are the MAC's, the DMA engine's and the host bridge's and stay as
# they are; clk_time stays at 4.0 ns.
set ::pcf_grade_core_period 1000.0
source [file join [file dirname [info script]] pcf_top.func.sdc]
