# The 1 GHz grade of the top (release 1.4), with the core clock at 1.000 ns and clk_lite at
# 2.000 ns, built with the grade's tiles.
# The rest is as in signoff/pcf_top.toml.
include = "signoff/pcf_top_1ghz.limits.toml"
design = "designs/pcf_top_1ghz.json"
# the top's decks and extraction take several times a block's time-outs
patience = 4
related_clocks = [["clk_core", "clk_lite"]]

[files]
synth = "build/1ghz/pcf_top/synth.v"
def = "build/1ghz/pcf_top/final.def"
gds = "build/1ghz/pcf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcf_top_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcf_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/fakeram7_64x28.v"]

# The tile's views come from its final layout, and its own whole run holds its DRC and LVS.
[[macro]]
name = "pcf_tile"
lef = "build/1ghz/pcf_tile/views/pcf_tile.lef"
gds = "build/1ghz/pcf_tile/final.gds"
lib = { slow = "build/1ghz/pcf_tile/views/pcf_tile_slow.lib", typical = "build/1ghz/pcf_tile/views/pcf_tile_typical.lib", fast = "build/1ghz/pcf_tile/views/pcf_tile_fast.lib" }
report = "build/1ghz/pcf_tile/signoff/report.json"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are whole 32-bit words, and the interface specification has address bits [1:0] ignored"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched by location during layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, added with the chains during layout, where a scan chain passes from one clock gate's flip-flops to the next"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_lite_n", "rst_time_n"]
modes = ["func"]
reason = "each reset port reaches only its own domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_lite_n", "rst_time_n"]
modes = ["shift"]
reason = "test mode drives each domain's reset and reset status from its port, past the synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_time_to_core.send_toggle"]
reason = "the toggle that announces a new held time to the core"

[[crossing]]
scheme = "qualified"
from = ["u_time_to_core.held"]
reason = "the 64-bit time is held around each toggle, and the core's copy is clocked only through a gate that follows the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_lite_to_time.request_toggle"]
reason = "the toggle that announces a new increment or set value to the time domain"

[[crossing]]
scheme = "qualified"
from = ["u_lite_to_time.held", "u_lite_to_time.held_set"]
reason = "increment and set value are held until answered, and the time domain loads them only when the synchronized toggle moves"

[[crossing]]
scheme = "synchroniser"
from = ["u_lite_to_time.sender_active"]
reason = "the lite side's flag that it may send, after its reset and holdoff"

[[crossing]]
scheme = "synchroniser"
from = ["u_lite_to_time.request_seen"]
reason = "the acknowledge toggle back to the lite domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_time_reset.sync_n", "u_lite_reset.sync_n"]
reason = "each domain's reset status, taken by the other domains through synchronizers of their own"

# Power comes from the workload run over the steady state of line-rate traffic that the
# run reports, which is the peak that the IR limit is set for.
# The package's bumps feed the M9 straps of their own rail; the points below are
# written by scripts/bump_sources.py for the 160 x 720 um die.
[power]
workload = "test=workload,period_ns=1.0"
mode = "func"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
sources.VDD = [
  ["M9", 14.0, 14.0], ["M9", 14.0, 20.0], ["M9", 14.0, 26.0], ["M9", 22.0, 14.0], ["M9", 22.0, 20.0], ["M9", 22.0, 26.0],
  ["M9", 94.0, 14.0], ["M9", 94.0, 20.0], ["M9", 94.0, 26.0], ["M9", 102.0, 14.0], ["M9", 102.0, 20.0], ["M9", 102.0, 26.0],
  ["M9", 54.0, 54.0], ["M9", 54.0, 60.0], ["M9", 54.0, 66.0], ["M9", 62.0, 54.0], ["M9", 62.0, 60.0], ["M9", 62.0, 66.0],
  ["M9", 134.0, 54.0], ["M9", 134.0, 60.0], ["M9", 134.0, 66.0], ["M9", 142.0, 54.0], ["M9", 142.0, 60.0], ["M9", 142.0, 66.0],
  ["M9", 14.0, 94.0], ["M9", 14.0, 100.0], ["M9", 14.0, 106.0], ["M9", 22.0, 94.0], ["M9", 22.0, 100.0], ["M9", 22.0, 106.0],
  ["M9", 94.0, 94.0], ["M9", 94.0, 100.0], ["M9", 94.0, 106.0], ["M9", 102.0, 94.0], ["M9", 102.0, 100.0], ["M9", 102.0, 106.0],
  ["M9", 54.0, 134.0], ["M9", 54.0, 140.0], ["M9", 54.0, 146.0], ["M9", 62.0, 134.0], ["M9", 62.0, 140.0], ["M9", 62.0, 146.0],
  ["M9", 134.0, 134.0], ["M9", 134.0, 140.0], ["M9", 134.0, 146.0], ["M9", 142.0, 134.0], ["M9", 142.0, 140.0], ["M9", 142.0, 146.0],
  ["M9", 14.0, 174.0], ["M9", 14.0, 180.0], ["M9", 14.0, 186.0], ["M9", 22.0, 174.0], ["M9", 22.0, 180.0], ["M9", 22.0, 186.0],
  ["M9", 94.0, 174.0], ["M9", 94.0, 180.0], ["M9", 94.0, 186.0], ["M9", 102.0, 174.0], ["M9", 102.0, 180.0], ["M9", 102.0, 186.0],
  ["M9", 54.0, 214.0], ["M9", 54.0, 220.0], ["M9", 54.0, 226.0], ["M9", 62.0, 214.0], ["M9", 62.0, 220.0], ["M9", 62.0, 226.0],
  ["M9", 134.0, 214.0], ["M9", 134.0, 220.0], ["M9", 134.0, 226.0], ["M9", 142.0, 214.0], ["M9", 142.0, 220.0], ["M9", 142.0, 226.0],
  ["M9", 14.0, 254.0], ["M9", 14.0, 260.0], ["M9", 14.0, 266.0], ["M9", 22.0, 254.0], ["M9", 22.0, 260.0], ["M9", 22.0, 266.0],
  ["M9", 94.0, 254.0], ["M9", 94.0, 260.0], ["M9", 94.0, 266.0], ["M9", 102.0, 254.0], ["M9", 102.0, 260.0], ["M9", 102.0, 266.0],
  ["M9", 54.0, 294.0], ["M9", 54.0, 300.0], ["M9", 54.0, 306.0], ["M9", 62.0, 294.0], ["M9", 62.0, 300.0], ["M9", 62.0, 306.0],
  ["M9", 134.0, 294.0], ["M9", 134.0, 300.0], ["M9", 134.0, 306.0], ["M9", 142.0, 294.0], ["M9", 142.0, 300.0], ["M9", 142.0, 306.0],
  ["M9", 14.0, 334.0], ["M9", 14.0, 340.0], ["M9", 14.0, 346.0], ["M9", 22.0, 334.0], ["M9", 22.0, 340.0], ["M9", 22.0, 346.0],
  ["M9", 94.0, 334.0], ["M9", 94.0, 340.0], ["M9", 94.0, 346.0], ["M9", 102.0, 334.0], ["M9", 102.0, 340.0], ["M9", 102.0, 346.0],
  ["M9", 54.0, 374.0], ["M9", 54.0, 380.0], ["M9", 54.0, 386.0], ["M9", 62.0, 374.0], ["M9", 62.0, 380.0], ["M9", 62.0, 386.0],
  ["M9", 134.0, 374.0], ["M9", 134.0, 380.0], ["M9", 134.0, 386.0], ["M9", 142.0, 374.0], ["M9", 142.0, 380.0], ["M9", 142.0, 386.0],
  ["M9", 14.0, 414.0], ["M9", 14.0, 420.0], ["M9", 14.0, 426.0], ["M9", 22.0, 414.0], ["M9", 22.0, 420.0], ["M9", 22.0, 426.0],
  ["M9", 94.0, 414.0], ["M9", 94.0, 420.0], ["M9", 94.0, 426.0], ["M9", 102.0, 414.0], ["M9", 102.0, 420.0], ["M9", 102.0, 426.0],
  ["M9", 54.0, 454.0], ["M9", 54.0, 460.0], ["M9", 54.0, 466.0], ["M9", 62.0, 454.0], ["M9", 62.0, 460.0], ["M9", 62.0, 466.0],
  ["M9", 134.0, 454.0], ["M9", 134.0, 460.0], ["M9", 134.0, 466.0], ["M9", 142.0, 454.0], ["M9", 142.0, 460.0], ["M9", 142.0, 466.0],
  ["M9", 14.0, 494.0], ["M9", 14.0, 500.0], ["M9", 14.0, 506.0], ["M9", 22.0, 494.0], ["M9", 22.0, 500.0], ["M9", 22.0, 506.0],
  ["M9", 94.0, 494.0], ["M9", 94.0, 500.0], ["M9", 94.0, 506.0], ["M9", 102.0, 494.0], ["M9", 102.0, 500.0], ["M9", 102.0, 506.0],
  ["M9", 54.0, 534.0], ["M9", 54.0, 540.0], ["M9", 54.0, 546.0], ["M9", 62.0, 534.0], ["M9", 62.0, 540.0], ["M9", 62.0, 546.0],
  ["M9", 134.0, 534.0], ["M9", 134.0, 540.0], ["M9", 134.0, 546.0], ["M9", 142.0, 534.0], ["M9", 142.0, 540.0], ["M9", 142.0, 546.0],
  ["M9", 14.0, 574.0], ["M9", 14.0, 580.0], ["M9", 14.0, 586.0], ["M9", 22.0, 574.0], ["M9", 22.0, 580.0], ["M9", 22.0, 586.0],
  ["M9", 94.0, 574.0], ["M9", 94.0, 580.0], ["M9", 94.0, 586.0], ["M9", 102.0, 574.0], ["M9", 102.0, 580.0], ["M9", 102.0, 586.0],
  ["M9", 54.0, 614.0], ["M9", 54.0, 620.0], ["M9", 54.0, 626.0], ["M9", 62.0, 614.0], ["M9", 62.0, 620.0], ["M9", 62.0, 626.0],
  ["M9", 134.0, 614.0], ["M9", 134.0, 620.0], ["M9", 134.0, 626.0], ["M9", 142.0, 614.0], ["M9", 142.0, 620.0], ["M9", 142.0, 626.0],
  ["M9", 14.0, 654.0], ["M9", 14.0, 660.0], ["M9", 14.0, 666.0], ["M9", 22.0, 654.0], ["M9", 22.0, 660.0], ["M9", 22.0, 666.0],
  ["M9", 94.0, 654.0], ["M9", 94.0, 660.0], ["M9", 94.0, 666.0], ["M9", 102.0, 654.0], ["M9", 102.0, 660.0], ["M9", 102.0, 666.0],
  ["M9", 54.0, 694.0], ["M9", 54.0, 700.0], ["M9", 54.0, 706.0], ["M9", 62.0, 694.0], ["M9", 62.0, 700.0], ["M9", 62.0, 706.0],
  ["M9", 134.0, 694.0], ["M9", 134.0, 700.0], ["M9", 134.0, 706.0], ["M9", 142.0, 694.0], ["M9", 142.0, 700.0], ["M9", 142.0, 706.0],
]
sources.VSS = [
  ["M9", 58.0, 14.0], ["M9", 58.0, 20.0], ["M9", 58.0, 26.0], ["M9", 66.0, 14.0], ["M9", 66.0, 20.0], ["M9", 66.0, 26.0],
  ["M9", 138.0, 14.0], ["M9", 138.0, 20.0], ["M9", 138.0, 26.0], ["M9", 146.0, 14.0], ["M9", 146.0, 20.0], ["M9", 146.0, 26.0],
  ["M9", 18.0, 54.0], ["M9", 18.0, 60.0], ["M9", 18.0, 66.0], ["M9", 26.0, 54.0], ["M9", 26.0, 60.0], ["M9", 26.0, 66.0],
  ["M9", 98.0, 54.0], ["M9", 98.0, 60.0], ["M9", 98.0, 66.0], ["M9", 106.0, 54.0], ["M9", 106.0, 60.0], ["M9", 106.0, 66.0],
  ["M9", 58.0, 94.0], ["M9", 58.0, 100.0], ["M9", 58.0, 106.0], ["M9", 66.0, 94.0], ["M9", 66.0, 100.0], ["M9", 66.0, 106.0],
  ["M9", 138.0, 94.0], ["M9", 138.0, 100.0], ["M9", 138.0, 106.0], ["M9", 146.0, 94.0], ["M9", 146.0, 100.0], ["M9", 146.0, 106.0],
  ["M9", 18.0, 134.0], ["M9", 18.0, 140.0], ["M9", 18.0, 146.0], ["M9", 26.0, 134.0], ["M9", 26.0, 140.0], ["M9", 26.0, 146.0],
  ["M9", 98.0, 134.0], ["M9", 98.0, 140.0], ["M9", 98.0, 146.0], ["M9", 106.0, 134.0], ["M9", 106.0, 140.0], ["M9", 106.0, 146.0],
  ["M9", 58.0, 174.0], ["M9", 58.0, 180.0], ["M9", 58.0, 186.0], ["M9", 66.0, 174.0], ["M9", 66.0, 180.0], ["M9", 66.0, 186.0],
  ["M9", 138.0, 174.0], ["M9", 138.0, 180.0], ["M9", 138.0, 186.0], ["M9", 146.0, 174.0], ["M9", 146.0, 180.0], ["M9", 146.0, 186.0],
  ["M9", 18.0, 214.0], ["M9", 18.0, 220.0], ["M9", 18.0, 226.0], ["M9", 26.0, 214.0], ["M9", 26.0, 220.0], ["M9", 26.0, 226.0],
  ["M9", 98.0, 214.0], ["M9", 98.0, 220.0], ["M9", 98.0, 226.0], ["M9", 106.0, 214.0], ["M9", 106.0, 220.0], ["M9", 106.0, 226.0],
  ["M9", 58.0, 254.0], ["M9", 58.0, 260.0], ["M9", 58.0, 266.0], ["M9", 66.0, 254.0], ["M9", 66.0, 260.0], ["M9", 66.0, 266.0],
  ["M9", 138.0, 254.0], ["M9", 138.0, 260.0], ["M9", 138.0, 266.0], ["M9", 146.0, 254.0], ["M9", 146.0, 260.0], ["M9", 146.0, 266.0],
  ["M9", 18.0, 294.0], ["M9", 18.0, 300.0], ["M9", 18.0, 306.0], ["M9", 26.0, 294.0], ["M9", 26.0, 300.0], ["M9", 26.0, 306.0],
  ["M9", 98.0, 294.0], ["M9", 98.0, 300.0], ["M9", 98.0, 306.0], ["M9", 106.0, 294.0], ["M9", 106.0, 300.0], ["M9", 106.0, 306.0],
  ["M9", 58.0, 334.0], ["M9", 58.0, 340.0], ["M9", 58.0, 346.0], ["M9", 66.0, 334.0], ["M9", 66.0, 340.0], ["M9", 66.0, 346.0],
  ["M9", 138.0, 334.0], ["M9", 138.0, 340.0], ["M9", 138.0, 346.0], ["M9", 146.0, 334.0], ["M9", 146.0, 340.0], ["M9", 146.0, 346.0],
  ["M9", 18.0, 374.0], ["M9", 18.0, 380.0], ["M9", 18.0, 386.0], ["M9", 26.0, 374.0], ["M9", 26.0, 380.0], ["M9", 26.0, 386.0],
  ["M9", 98.0, 374.0], ["M9", 98.0, 380.0], ["M9", 98.0, 386.0], ["M9", 106.0, 374.0], ["M9", 106.0, 380.0], ["M9", 106.0, 386.0],
  ["M9", 58.0, 414.0], ["M9", 58.0, 420.0], ["M9", 58.0, 426.0], ["M9", 66.0, 414.0], ["M9", 66.0, 420.0], ["M9", 66.0, 426.0],
  ["M9", 138.0, 414.0], ["M9", 138.0, 420.0], ["M9", 138.0, 426.0], ["M9", 146.0, 414.0], ["M9", 146.0, 420.0], ["M9", 146.0, 426.0],
  ["M9", 18.0, 454.0], ["M9", 18.0, 460.0], ["M9", 18.0, 466.0], ["M9", 26.0, 454.0], ["M9", 26.0, 460.0], ["M9", 26.0, 466.0],
  ["M9", 98.0, 454.0], ["M9", 98.0, 460.0], ["M9", 98.0, 466.0], ["M9", 106.0, 454.0], ["M9", 106.0, 460.0], ["M9", 106.0, 466.0],
  ["M9", 58.0, 494.0], ["M9", 58.0, 500.0], ["M9", 58.0, 506.0], ["M9", 66.0, 494.0], ["M9", 66.0, 500.0], ["M9", 66.0, 506.0],
  ["M9", 138.0, 494.0], ["M9", 138.0, 500.0], ["M9", 138.0, 506.0], ["M9", 146.0, 494.0], ["M9", 146.0, 500.0], ["M9", 146.0, 506.0],
  ["M9", 18.0, 534.0], ["M9", 18.0, 540.0], ["M9", 18.0, 546.0], ["M9", 26.0, 534.0], ["M9", 26.0, 540.0], ["M9", 26.0, 546.0],
  ["M9", 98.0, 534.0], ["M9", 98.0, 540.0], ["M9", 98.0, 546.0], ["M9", 106.0, 534.0], ["M9", 106.0, 540.0], ["M9", 106.0, 546.0],
  ["M9", 58.0, 574.0], ["M9", 58.0, 580.0], ["M9", 58.0, 586.0], ["M9", 66.0, 574.0], ["M9", 66.0, 580.0], ["M9", 66.0, 586.0],
  ["M9", 138.0, 574.0], ["M9", 138.0, 580.0], ["M9", 138.0, 586.0], ["M9", 146.0, 574.0], ["M9", 146.0, 580.0], ["M9", 146.0, 586.0],
  ["M9", 18.0, 614.0], ["M9", 18.0, 620.0], ["M9", 18.0, 626.0], ["M9", 26.0, 614.0], ["M9", 26.0, 620.0], ["M9", 26.0, 626.0],
  ["M9", 98.0, 614.0], ["M9", 98.0, 620.0], ["M9", 98.0, 626.0], ["M9", 106.0, 614.0], ["M9", 106.0, 620.0], ["M9", 106.0, 626.0],
  ["M9", 58.0, 654.0], ["M9", 58.0, 660.0], ["M9", 58.0, 666.0], ["M9", 66.0, 654.0], ["M9", 66.0, 660.0], ["M9", 66.0, 666.0],
  ["M9", 138.0, 654.0], ["M9", 138.0, 660.0], ["M9", 138.0, 666.0], ["M9", 146.0, 654.0], ["M9", 146.0, 660.0], ["M9", 146.0, 666.0],
  ["M9", 18.0, 694.0], ["M9", 18.0, 700.0], ["M9", 18.0, 706.0], ["M9", 26.0, 694.0], ["M9", 26.0, 700.0], ["M9", 26.0, 706.0],
  ["M9", 98.0, 694.0], ["M9", 98.0, 700.0], ["M9", 98.0, 706.0], ["M9", 106.0, 694.0], ["M9", 106.0, 700.0], ["M9", 106.0, 706.0],
]
