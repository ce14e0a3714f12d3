run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
tile-01-synthesis,synthesis,0.0,0.0,,,,3396.2
tile-02-placement,placement,0.0,0.0,11.3,0,,4106
top-01a-first-floorplan,placement,-466.1,-49631.4,13.8,90172,,
top-01b-no-side-rows,placement,-492.3,-6987.7,13.6,67290,,
top-01c-scan-ports-by-row,placement,0.0,0.0,13.0,50814,,
top-02-before-repair,placement,-197.6,-1967.3,14.8,83742,,
top-02-after-repair,placement,0.0,0.0,14.6,99918,,14708
top-03a-spine-density-cap,placement,-1493.3,-134376.6,13.5,206559,,
top-03b-spine-fence,placement,-1564.6,-51780.7,11.2,252112,,
top-03c-hub-760,placement,0.0,0.0,17.8,72717,,
tile-03-clock-tree-and-routing,final,0.0,0.0,5.5,0,0,4561.9
tile-04-first-signoff,signoff,0.0,0.0,5.1,0,0,4561.9
top-04a-new-spine,placement,0.0,0.0,20.8,18629,,
top-04b-exclusive-regions,placement,-2162.6,-653914.1,21.7,98001,,
top-04c-adopted-buffers,placement,-1504.3,-71537.0,20.1,421859,,
top-04d-inclusive-regions,placement,-2181.5,-648725.8,22.3,98591,,
top-04e-regions-removed,placement,0.0,0.0,19.3,3038,,
top-04f-muxes-by-load,placement,0.0,0.0,25.2,7,,
top-04g-rows-on-tracks,placement,0.0,0.0,22.7,4,,
top-05-clock-tree,clock tree,0.0,0.0,3.8,,,
top-06a-pin-access,detailed route,,,,,2058,
top-06b-m6-straps,detailed route,,,,,66,
top-06c-routed,final,0.0,0.0,5.3,0,0,15157
tile-05-signoff-bench-runs,signoff,0.0,0.0,5.1,0,0,4561.9
top-07a-first-signoff,signoff,0.0,0.0,4.7,0,,15157
top-07b-program-store-grid,final,0.0,0.0,3.7,0,0,
tile-06c-assertions-after-reset,signoff,0.0,0.0,5.1,0,0,4561.9
top-08-rtl-fixes-and-signoff,signoff,0.0,0.0,1.8,1,0,14750
top-10-clock-entry,partial signoff,0.0,0.0,1.4,1,0,14121
tile-07a-scan-order-buffers,final,0.0,0.0,8.8,0,0,4311.7
tile-07b-scan-order-delay-cells,final,0.0,0.0,8.5,0,0,4267.9
tile-07-scan-order,partial sign-off,0.0,0.0,8.2,0,,4267.9
top-11a-delay-cells-alone,clock tree,0.0,0.0,-40.3,,,
top-11b-scan-order,placement,0.0,0.0,22.9,0,,
top-11c-scan-order,final,0.0,0.0,7.5,3,0,12723
top-11-scan-order,partial sign-off,0.0,0.0,7.3,3,,12723
tile-08-release,signoff,0.0,0.0,8.2,0,0,4267.9
top-12-release,signoff,0.0,0.0,7.4,18,0,14309
top-13-record,partial sign-off,0.0,0.0,7.6,38,0,14258
tile-09-release-1.0.1,signoff,0.0,0.0,8.2,0,0,4267.9
top-14-release-1.0.1,signoff,0.0,0.0,7.6,38,0,14258
eco-02-count-held-record,signoff,0.0,0.0,7.0,,0,14286
eco-03-count-held-release,signoff,0.0,0.0,7.0,,0,14286
tile-10-clean-signoff-1.1,signoff,0.0,0.0,8.2,0,0,4267.9
top-15-clean-signoff-1.1,signoff,0.0,0.0,7.6,38,0,14258
eco-04-clean-signoff-1.1,signoff,0.0,0.0,7.0,,0,14286
grade-02-trial-tile,final,0.0,0.0,7.9,,0,
grade-02-trial-top,global route,0.0,0.0,7.4,8,,
grade-03-top-global-route,global route,0.0,0.0,6.3,0,,
tile-1ghz-01,signoff,0.0,0.0,7.7,0,0,4265.9
top-1ghz-01-crossings,signoff,0.0,0.0,7.3,0,0,14451
top-1ghz-02,signoff,0.0,0.0,7.7,0,0,14395.7
tile-1ghz-02-clean-release,signoff,0.0,0.0,7.7,0,0,4265.9
top-1ghz-03-clean-release,signoff,0.0,0.0,7.7,0,0,14395.7
tile-1ghz-04-clean-release,signoff,0.0,0.0,7.7,0,0,4265.9
top-1ghz-05-clean-release,signoff,0.0,0.0,7.7,0,0,14395.7
tile-1ghz-03-clean-release,signoff,0.0,0.0,7.7,0,0,4265.9
top-1ghz-04-clean-release,signoff,0.0,0.0,7.7,0,0,14395.7
tile-11-signoff-1.3,signoff,0.0,0.0,8.2,0,0,4267.9
top-16-signoff-1.3,signoff,0.0,0.0,7.4,0,0,15160
tile-1ghz-05-release-1.4,signoff,0.0,0.0,7.7,0,0,4265.9
top-1ghz-06-signoff-1.4,signoff,0.0,0.0,8.3,0,0,15116
top-17-release-1.3,signoff,0.0,0.0,7.4,0,0,15160
tile-12-release-1.3,signoff,0.0,0.0,8.2,0,0,4267.9
top-1ghz-07-release-1.4,signoff,0.0,0.0,8.3,0,0,15116
tile-13-release-1.5,signoff,0.0,0.0,8.2,0,0,4267.9
top-18-release-1.5,signoff,0.0,0.0,8.3,0,0,15424
