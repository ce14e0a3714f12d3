# The 1 GHz grade of the tile (release 1.4), with the core clock at 1.000 ns. The rest is as in signoff/pcf_tile.toml.
include = "signoff/pcf_tile_1ghz.limits.toml"
design = "designs/pcf_tile_1ghz.json"

[files]
synth = "build/1ghz/pcf_tile/synth.v"
def = "build/1ghz/pcf_tile/final.def"
gds = "build/1ghz/pcf_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcf_tile_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcf_tile.shift.sdc"]

# tile port budgets: the tile keeps 40% of the period on each side of its edge registers
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched by location during layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, added with the chains during layout, where a scan chain passes from one clock gate's flip-flops to the next"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer, so test mode has nothing to bypass inside it; the port keeps the tile's ports equal to every level's test ports"

# The tile is tested where it stands in the top's bench, which also holds the SRAMs.
[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/fakeram7_64x28.v"]

# Power comes from the top's workload run at the tile u_tile_w0, over the steady state of
# line-rate traffic that the run reports, which is the peak that the IR limit is set for.
# The tile is fed over its block pins, the M6 straps, where the top's M7 lands on them.
[power]
workload = "test=workload,period_ns=1.0"
mode = "func"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
