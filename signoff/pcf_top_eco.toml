# Release 1.1: the COUNT_HELD change, made by an ECO on release 1.0.1's routed top
# (flow/eco_change.tcl). The design and bench are the patched copies that make eco-sources
# writes, and the synthesis netlist is theirs.
name = "pcf_top_eco"
include = "signoff/pcf_top.limits.toml"
design = "designs/pcf_top_eco.json"
# the top's decks and extraction take several times a block's time-outs
patience = 4
related_clocks = [["clk_core", "clk_lite"]]

[files]
synth = "build/eco/synth.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# The change starts from release 1.0.1's routed top, whose ports, pins, outline and
# placement stay. The cells that the change removes are listed under except.
[frozen]
start = "build/pcf_top/final.def"
keep = ["ports", "pin_order", "outline", "placement"]
reason = "release 1.1 is an ECO on release 1.0.1's routed top"
# the read select's old gates and their hold and slew buffers, which nothing reads once
# the read data registers take the new logic: the 'remove' lines of the ECO's plan
# (make eco-plan)
except = [
  "hold81963", "hold81971", "hold81972", "hold81973", "hold81974", "hold81975", "hold81976", "hold81977",
  "hold81978", "hold81979", "hold81980", "hold81981", "hold81982", "hold81983", "hold81984", "hold81985",
  "hold81986", "hold81987", "hold81988", "hold81989", "hold81990", "hold82516", "hold82550", "hold82551",
  "hold82552", "hold82554", "hold82557", "hold82559", "hold82560", "hold82561", "hold82562", "hold82567",
  "hold82570", "hold98904", "hold98924", "hold98925", "hold98927", "hold98928", "hold98929", "hold98930",
  "hold98931", "hold98932", "hold98934", "hold98936", "hold98937", "load_slew88516", "load_slew88517", "load_slew88518",
  "load_slew88519", "load_slew93642", "load_slew93643", "load_slew93644", "load_slew93645", "load_slew93660", "load_slew93662", "load_slew93664",
  "load_slew93671", "load_slew93672", "load_slew93673", "load_slew93674", "load_slew93675", "load_slew93676", "load_slew93677", "load_slew93678",
  "load_slew93679", "load_slew93680", "load_slew93681", "load_slew93682", "load_slew93683", "load_slew93684", "load_slew93685", "load_slew93686",
  "load_slew94256", "load_slew94314", "load_slew94492", "load_slew97460", "load_slew97461", "u_regs._2392_", "u_regs._2394_", "u_regs._2395_",
  "u_regs._2400_", "u_regs._2401_", "u_regs._2402_", "u_regs._2403_", "u_regs._2407_", "u_regs._2408_", "u_regs._2409_", "u_regs._2413_",
  "u_regs._2416_", "u_regs._2417_", "u_regs._2418_", "u_regs._2419_", "u_regs._2422_", "u_regs._2423_", "u_regs._2426_", "u_regs._2427_",
  "u_regs._2428_", "u_regs._2429_", "u_regs._2430_", "u_regs._2434_", "u_regs._2435_", "u_regs._2436_", "u_regs._2437_", "u_regs._2439_",
  "u_regs._2440_", "u_regs._2442_", "u_regs._2443_", "u_regs._2444_", "u_regs._2445_", "u_regs._2446_", "u_regs._2447_", "u_regs._2448_",
  "u_regs._2449_", "u_regs._2450_", "u_regs._2451_", "u_regs._2452_", "u_regs._2453_", "u_regs._2454_", "u_regs._2455_", "u_regs._2457_",
  "u_regs._2458_", "u_regs._2459_", "u_regs._2460_", "u_regs._2461_", "u_regs._2462_", "u_regs._2463_", "u_regs._2464_", "u_regs._2465_",
  "u_regs._2466_", "u_regs._2467_", "u_regs._2471_", "u_regs._2472_", "u_regs._2473_", "u_regs._2474_", "u_regs._2475_", "u_regs._2476_",
  "u_regs._2477_", "u_regs._2478_", "u_regs._2479_", "u_regs._2480_", "u_regs._2481_", "u_regs._2482_", "u_regs._2483_", "u_regs._2484_",
  "u_regs._2485_", "u_regs._2486_", "u_regs._2487_", "u_regs._2488_", "u_regs._2489_", "u_regs._2490_", "u_regs._2491_", "u_regs._2492_",
  "u_regs._2493_", "u_regs._2494_", "u_regs._2495_", "u_regs._2496_", "u_regs._2499_", "u_regs._2500_", "u_regs._2501_", "u_regs._2502_",
  "u_regs._2503_", "u_regs._2504_", "u_regs._2505_", "u_regs._2506_", "u_regs._2507_", "u_regs._2508_", "u_regs._2509_", "u_regs._2510_",
  "u_regs._2512_", "u_regs._2514_", "u_regs._2515_", "u_regs._2516_", "u_regs._2517_", "u_regs._2518_", "u_regs._2519_", "u_regs._2520_",
  "u_regs._2521_", "u_regs._2522_", "u_regs._2523_", "u_regs._2524_", "u_regs._2525_", "u_regs._2526_", "u_regs._2527_", "u_regs._2528_",
  "u_regs._2529_", "u_regs._2530_", "u_regs._2531_", "u_regs._2532_", "u_regs._2533_", "u_regs._2534_", "u_regs._2535_", "u_regs._2536_",
  "u_regs._2537_", "u_regs._2538_", "u_regs._2539_", "u_regs._2540_", "u_regs._2541_", "u_regs._2542_", "u_regs._2544_", "u_regs._2545_",
  "u_regs._2546_", "u_regs._2547_", "u_regs._2548_", "u_regs._2549_", "u_regs._2550_", "u_regs._2551_", "u_regs._2552_", "u_regs._2553_",
  "u_regs._2554_", "u_regs._2555_", "u_regs._2556_", "u_regs._2557_", "u_regs._2558_", "u_regs._2559_", "u_regs._2560_", "u_regs._2561_",
  "u_regs._2562_", "u_regs._2563_", "u_regs._2564_", "u_regs._2565_", "u_regs._2566_", "u_regs._2567_", "u_regs._2568_", "u_regs._2569_",
  "u_regs._2570_", "u_regs._2571_", "u_regs._2572_", "u_regs._2573_", "u_regs._2574_", "u_regs._2575_", "u_regs._2576_", "u_regs._2577_",
  "u_regs._2578_", "u_regs._2579_", "u_regs._2580_", "u_regs._2581_", "u_regs._2583_", "u_regs._2584_", "u_regs._2585_", "u_regs._2586_",
  "u_regs._2587_", "u_regs._2588_", "u_regs._2589_", "u_regs._2590_", "u_regs._2591_", "u_regs._2592_", "u_regs._2593_", "u_regs._2594_",
  "u_regs._2595_", "u_regs._2596_", "u_regs._2597_", "u_regs._2598_", "u_regs._2599_", "u_regs._2600_", "u_regs._2601_", "u_regs._2602_",
  "u_regs._2603_", "u_regs._2604_", "u_regs._2605_", "u_regs._2606_", "u_regs._2607_", "u_regs._2608_", "u_regs._2609_", "u_regs._2610_",
  "u_regs._2611_", "u_regs._2612_", "u_regs._2613_", "u_regs._2614_", "u_regs._2615_", "u_regs._2616_", "u_regs._2617_", "u_regs._2618_",
  "u_regs._2619_", "u_regs._2620_", "u_regs._2621_", "u_regs._2622_", "u_regs._2623_", "u_regs._2624_", "u_regs._2625_", "u_regs._2626_",
  "u_regs._2627_", "u_regs._2628_", "u_regs._2629_", "u_regs._2630_", "u_regs._2631_", "u_regs._2632_", "u_regs._2633_", "u_regs._2634_",
  "u_regs._2635_", "u_regs._2636_", "u_regs._2637_", "u_regs._2638_", "u_regs._2639_", "u_regs._2640_", "u_regs._2641_", "u_regs._2642_",
  "u_regs._2643_", "u_regs._2644_", "u_regs._2645_", "u_regs._2646_", "u_regs._2647_", "u_regs._2648_", "u_regs._2649_", "u_regs._2650_",
  "u_regs._2651_", "u_regs._2652_", "u_regs._2653_", "u_regs._2654_", "u_regs._2655_", "u_regs._2656_", "u_regs._2657_", "u_regs._2658_",
  "u_regs._2659_", "u_regs._2660_", "u_regs._2661_", "u_regs._2662_", "u_regs._2663_", "u_regs._2664_", "u_regs._2665_", "u_regs._2666_",
  "u_regs._2667_", "u_regs._2668_", "u_regs._2669_", "u_regs._2670_", "u_regs._2671_", "u_regs._2672_", "u_regs._2673_", "u_regs._2674_",
  "u_regs._2675_", "u_regs._2676_", "u_regs._2677_", "u_regs._2678_", "u_regs._2679_", "u_regs._2680_", "u_regs._2681_", "u_regs._2682_",
  "u_regs._2683_", "u_regs._2684_", "u_regs._2685_", "u_regs._2686_", "u_regs._2687_", "u_regs._2688_", "u_regs._2689_", "u_regs._2690_",
  "u_regs._2691_", "u_regs._2692_", "u_regs._2693_", "u_regs._2694_", "u_regs._2695_", "u_regs._2696_", "u_regs._2697_", "u_regs._2698_",
  "u_regs._2699_", "u_regs._2700_", "u_regs._2701_", "u_regs._2702_", "u_regs._2703_", "u_regs._2704_", "u_regs._2705_", "u_regs._2706_",
  "u_regs._2707_", "u_regs._2708_", "u_regs._2709_", "u_regs._2710_", "u_regs._2711_", "u_regs._2995_", "u_regs._2996_",
]

# The change adds about 520 cells and removes 367 by the plan from the patched synthesis
# (runs/eco-02-count-held-layout.rst), and moves none of the start.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1040

[[goal]]
figure = "cells_removed"
max = 734

[[mode]]
name = "func"
sdc = ["constraints/pcf_top.func.sdc"]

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
lef = "build/pcf_tile/views/pcf_tile.lef"
gds = "build/pcf_tile/final.gds"
lib = { slow = "build/pcf_tile/views/pcf_tile_slow.lib", typical = "build/pcf_tile/views/pcf_tile_typical.lib", fast = "build/pcf_tile/views/pcf_tile_fast.lib" }
report = "build/pcf_tile/signoff/report.json"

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

# The package's bumps feed the M9 straps of their own rail; the points below are
# written by scripts/bump_sources.py for the 160 x 720 um die.
[power]
workload = "test=workload"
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
