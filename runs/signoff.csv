name,figure,value
pcf_tile,bench_packets_per_kcycle,500
pcf_tile,bench_steady_from_ns,3800
pcf_tile,bench_steady_to_ns,8244
pcf_tile,cell_area_um2,4267.93
pcf_tile,core_area_um2,7565.97
pcf_tile,die_area_um2,7969.31
pcf_tile,excepted_endpoints,0
pcf_tile,exceptions,4
pcf_tile,hold_slack_ns,0.008222
pcf_tile,period_ns,1.111
pcf_tile,power_mw,4.19567
pcf_tile,setup_slack_ns,0.053918
pcf_tile,synth_cells,17871
pcf_tile,timed_endpoints,29268
pcf_tile,wire_length_um,178154
pcf_tile_1ghz,bench_packets_per_kcycle,500
pcf_tile_1ghz,bench_steady_from_ns,3424
pcf_tile_1ghz,bench_steady_to_ns,7424
pcf_tile_1ghz,cell_area_um2,4265.95
pcf_tile_1ghz,core_area_um2,7565.97
pcf_tile_1ghz,die_area_um2,7969.31
pcf_tile_1ghz,excepted_endpoints,0
pcf_tile_1ghz,exceptions,4
pcf_tile_1ghz,hold_slack_ns,0.007658
pcf_tile_1ghz,period_ns,1
pcf_tile_1ghz,power_mw,4.62498
pcf_tile_1ghz,setup_slack_ns,0.082001
pcf_tile_1ghz,synth_cells,17900
pcf_tile_1ghz,timed_endpoints,29268
pcf_tile_1ghz,wire_length_um,175302
pcf_top,bench_packets_per_kcycle,500
pcf_top,bench_steady_from_ns,3800
pcf_top,bench_steady_to_ns,8244
pcf_top,cell_area_um2,15424.1
pcf_top,core_area_um2,113238
pcf_top,die_area_um2,115200
pcf_top,excepted_endpoints,1048
pcf_top,exceptions,44
pcf_top,hold_slack_ns,0.008287
pcf_top,max_delays_ns,17.333
pcf_top,period_ns,1.111
pcf_top,power_mw,110.478
pcf_top,setup_slack_ns,0.141283
pcf_top,synth_cells,56114
pcf_top,timed_endpoints,107564
pcf_top,wire_length_um,882562
pcf_top_1ghz,bench_packets_per_kcycle,500
pcf_top_1ghz,bench_steady_from_ns,3423
pcf_top_1ghz,bench_steady_to_ns,7423
pcf_top_1ghz,cell_area_um2,15116.4
pcf_top_1ghz,core_area_um2,113238
pcf_top_1ghz,die_area_um2,115200
pcf_top_1ghz,excepted_endpoints,1048
pcf_top_1ghz,exceptions,44
pcf_top_1ghz,hold_slack_ns,0.008266
pcf_top_1ghz,max_delays_ns,17
pcf_top_1ghz,period_ns,1
pcf_top_1ghz,power_mw,116.907
pcf_top_1ghz,setup_slack_ns,0.075428
pcf_top_1ghz,synth_cells,54533
pcf_top_1ghz,timed_endpoints,105076
pcf_top_1ghz,wire_length_um,886533
pcf_top_eco,bench_packets_per_kcycle,500
pcf_top_eco,bench_steady_from_ns,3801
pcf_top_eco,bench_steady_to_ns,8245
pcf_top_eco,cell_area_um2,14286.2
pcf_top_eco,core_area_um2,113238
pcf_top_eco,die_area_um2,115200
pcf_top_eco,excepted_endpoints,1048
pcf_top_eco,exceptions,44
pcf_top_eco,hold_slack_ns,0.007047
pcf_top_eco,max_delays_ns,17.333
pcf_top_eco,period_ns,1.111
pcf_top_eco,power_mw,105.124
pcf_top_eco,setup_slack_ns,0.058738
pcf_top_eco,synth_cells,52396
pcf_top_eco,timed_endpoints,101482
pcf_top_eco,wire_length_um,801510
