run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
tile-link-depth-2,vpa_tile,synth,,,,,,8679.6,64258,bbb62cd-wip
tile-link-depth-4,vpa_tile,synth,,,,,,8954.9,65930,bbb62cd-wip
tile-link-depth-8,vpa_tile,synth,,,,,,9484.1,69090,bbb62cd-wip
tile-first-placement,vpa_tile,floorplan,-20566.9,-196416979.5,-58.5,,,8990.5,65932,bbb62cd-wip
tile-first-placement,vpa_tile,place,-207.2,-1451001.4,-55.9,,,9453.9,68718,bbb62cd-wip
tile-first-placement-rerun,vpa_tile,floorplan,-32897.5,-314402016.9,-47.8,,,8905.9,65560,bbb62cd-wip
tile-first-placement-rerun,vpa_tile,place,-216.4,-591219.0,-103.1,,,9314.5,69041,bbb62cd-wip
array-first-placement,vpa_array,synth,,,,,,7123.0,49487,bbb62cd-wip
array-first-placement,vpa_array,floorplan,-31774.0,-289781485.9,-16.1,,,7211.3,50960,bbb62cd-wip
array-first-placement,vpa_array,place,-1032.4,-5006570.1,-9.9,,,7741.6,53261,bbb62cd-wip
tile-ci-flow,vpa_tile,floorplan,-32604.6,-308490359.5,-49.5,,,8767.5,60943,9a458c7-wip
tile-ci-flow,vpa_tile,global,-47352.1,-386451954.6,-92.0,,,8767.5,60943,9a458c7-wip
tile-timing-restructure,vpa_tile,place,-95.4,-1969.2,-95.5,,,8903.0,61615,73881b3
tile-res-ready-budget,vpa_tile,place,-32.4,-1445.6,-95.2,,,8899.0,61583,415aacb
array-placement,vpa_array,place,-43.8,-656.9,-9.4,,,6137.0,43109,7c2d716
tile-first-route,vpa_tile,cts,-134.7,-30671.4,-86.9,,,10120.0,72912,2ce04ea
tile-first-route,vpa_tile,global_route,-143.1,-71987.8,-51.7,0,,10140.7,73202,2ce04ea-wip
tile-first-route,vpa_tile,detail_route_pass1,,,,,24686,,,2ce04ea-wip
tile-route-layers,vpa_tile,global_route,-145.8,-57991.4,-51.8,0,,10142.0,73218,2ce04ea
array-clock-tree,vpa_array,cts,-456.0,-696350.6,-6.3,,,7069.2,52513,ce160d7
tile-route-layers,vpa_tile,detail_route_pass1,,,,,19262,,,2ce04ea
array-write-lanes,vpa_array,place,-351.9,-403525.5,-8.6,,,7012.9,47498,ec44901
array-write-lanes,vpa_array,cts,-437.3,-618625.2,4.4,,,7842.0,55520,ec44901
array-write-lanes,vpa_array,global_route_pass,,,,17437,,,,ec44901
tile-route-iter0,vpa_tile,detail_route,,,,,19262,,,c248469
array-first-route,vpa_array,global_route,-3997.2,-1835324.7,-1.5,8367,,7842.0,55520,43267bd
array-first-route,vpa_array,detail_route,,,,,12115,,,43267bd
array-first-route,vpa_array,final,-3215.7,-1828635.9,-50.9,,12115,7842.0,55520,43267bd
tile-corner-pins,vpa_tile,place,-21.4,-1689.5,-105.8,,,8945.1,62036,cdd4b7c
tile-corner-pins,vpa_tile,cts,-151.6,-24277.5,-50.7,,,10244.7,74185,cdd4b7c
tile-corner-pins,vpa_tile,global_route,-136.2,-29575.8,-58.4,0,,10273.5,74581,cdd4b7c
tile-corner-pins,vpa_tile,final,-121.4,-15543.5,-55.7,,19191,10273.5,74581,cdd4b7c
array-corner-pins,vpa_array,place,-349.7,-336533.7,-8.5,,,6962.1,47351,cdd4b7c
array-corner-pins,vpa_array,cts,-406.1,-521963.0,4.7,,,7794.9,55447,cdd4b7c
array-corner-pins,vpa_array,global_route,-2646.4,-1117790.5,-18.5,2812,,7794.9,55447,e523a4b
array-corner-pins,vpa_array,final,-2679.3,-984047.1,-60.3,,12323,7794.9,55447,e523a4b
tile-clean-route,vpa_tile,final,-119.8,-15368.1,-55.2,0,0,10273.5,74581,2dc0b32
array-route-iter20,vpa_array,final,-2724.7,-983513.0,-63.8,,605,7794.9,55447,2dc0b32
tile-restitch,vpa_tile,clock_tree,-74.9,-13913.2,1.4,,,9790.0,67738,a2ddbdd
tile-restitch,vpa_tile,global_route,-93.8,-37779.3,5.3,0,,9794.3,67795,a2ddbdd
tile-restitch,vpa_tile,final,-130.3,-13167.9,-2.8,0,0,9794.3,67795,a2ddbdd
array-margins,vpa_array,clock_tree,-501.9,-1547701.4,7.6,,,8060.0,57260,57c370f
array-margins,vpa_array,global_route_probe,,,,2599,,,,57c370f
tile-link-fences,vpa_tile,global,-130.7,-34688.7,-101.8,,,9018.0,62556,21dd7f6
tile-link-fences,vpa_tile,clock_tree,-113.3,-26885.9,-5.3,,,9914.0,69268,21dd7f6
tile-link-fences,vpa_tile,global_route,-136.3,-52042.5,-0.4,0,,9918.0,69322,21dd7f6
array-margin-fences,vpa_array,global_probe,,,,23,,,,db1983d
array-margin-fences,vpa_array,place,-477.4,-1086002.4,-10.2,61,,7459.0,49734,db1983d
array-margin-fences,vpa_array,clock_tree,-548.4,-1628936.1,3.8,67,,8300.0,57592,db1983d
tile-revised-pe,vpa_tile,global,-217.9,-302982.3,-97.0,,,10552,79705,c0f70b2
tile-revised-pe,vpa_tile,place,-109.6,-107965.9,-97.0,,,10575,79887,c0f70b2
tile-revised-pe,vpa_tile,clock_tree,-150.0,-95265.5,-5.2,,,11346,85571,c0f70b2
tile-revised-pe,vpa_tile,global_route,-177.2,-137932.6,1.9,0,,11348,85593,c0f70b2
tile-timing-rtl,vpa_tile,place,-100.1,-39957,,,,,80016,42f51b2
array-revised-trial,vpa_array,place_probe,,,,18,,8461,55648,c0f70b2
array-revised-trial,vpa_array,clock_tree,-703.8,-2038359.8,7.6,22,,9672,67102,c0f70b2
array-revised-trial,vpa_array,clock_tree_restitch,-703.8,-1921208.4,5.0,,,9244,60915,9c86e6c
array-revised-trial,vpa_array,clock_tree_keepout,-707.6,-2223251.8,5.0,10,,9221,60534,ea26e56
tile-link-depth-2-revised,vpa_tile,synth,,,,,,10333.2,76203,17476e3
tile-link-depth-4-revised,vpa_tile,synth,,,,,,10569.7,77872,17476e3
tile-link-depth-8-revised,vpa_tile,synth,,,,,,11111.3,81607,17476e3
array-top-crossings,vpa_array,synth,,,,,,7452.4,51318,17476e3
array-top-crossings,vpa_array,synth,,,,,,7379.5,50281,8a25b3f
tile-revised-route,vpa_tile,global_route,-175.3,-173023.0,4.5,0,,11641,86601,17476e3
tile-revised-route,vpa_tile,final,-175.2,-119354.1,0.8,0,0,11641,86601,17476e3
tile-revised-route,vpa_tile,signoff,-168.3,-115100,-2.4,,0,11641,86601,17476e3
array-top-crossings,vpa_array,place,-360.9,-90236.1,,,,8549,55821,413956e
array-early-grt,vpa_array,place,-572.1,-784359.7,-8.0,5,,8607.9,56799,0ad7fcc
array-early-grt,vpa_array,clock_tree,-674.2,-1465450.1,5.4,,,9323,61736,763aaf7
array-early-grt,vpa_array,global_route,-747.0,-1382473.9,-18.7,0,,9307.3,61660,a606970
array-top-timing,vpa_array,synth,,,,,,7379.5,50281,92ea513
array-top-timing,vpa_array,place,-360.9,-89045.2,,,,8549,55821,92ea513
array-top-timing,vpa_array,synth,,,,,,7273.0,48675,9727e91
array-top-timing,vpa_array,place,-275.4,-6537.4,,,,8445,54259,9727e91
tile-eco-swap,vpa_tile,signoff,-168.3,-115100,-0.026,,0,11641,86601,ff820b2
array-clock-trunk,vpa_array,cts,-577.8,-1059471.7,8.2,,,9260.3,61096,7357ab4
array-clock-trunk,vpa_array,global_route,-654.7,-974529.3,2.4,264,,9247,61035,7357ab4
array-column-route,vpa_array,place,-602.1,-420376.8,-7.1,1,,8438,54230,073cc3d
array-column-route,vpa_array,clock_tree,-708.9,-1367105.3,4.5,,,9273,60496,073cc3d
array-column-route,vpa_array,global_route,-809.1,-1268760.7,-2.0,1,,9260,60436,073cc3d
array-column-route,vpa_array,final,-735.1,-932831.8,-89.6,1,0,9260,60436,073cc3d
array-top-eco,vpa_array,eco_repair,-306.9,-4667.0,-8.5,,,,,1dce32a-wip
array-top-eco,vpa_array,eco_route,,,,,935,,,1dce32a-wip
array-top-eco,vpa_array,eco_route_third,,,,,0,,,d226fb9-wip
tile-rebuild,vpa_tile,cts,-136.3,-102471.8,0.8,,,11634.7,86519,3bc313c
tile-rebuild,vpa_tile,final,-175.2,-119358.6,2.5,0,0,11641,86601,7d63b33
array-run-state,vpa_array,place,-603.9,-458322.9,-1.2,,,8427,54408,fb3d872
array-run-state,vpa_array,clock_tree,-636.3,-1058867.6,6.1,,,9214,60283,fb3d872
array-run-state,vpa_array,global_route,-616.2,-1450081.5,-7.0,4,,9201,60223,fb3d872
array-run-state,vpa_array,final,-576.0,-1117425.8,-69.4,4,0,9201,60223,fb3d872
array-stale-results,vpa_array,place,-618.4,-709795.6,-7.3,,,8572,55464,95695ea
array-stale-results,vpa_array,clock_tree,-714.1,-1423953.2,2.5,,,9338,60924,95695ea
array-stale-results,vpa_array,global_route,-666.7,-1077364.5,-23.9,2,,9325,60865,95695ea
array-stale-results,vpa_array,final,-626.2,-813232.9,-71.6,2,0,9325,60865,95695ea
array-frame-rows,vpa_array,final,-626.3,-813414.7,-71.5,,0,9328,60891,bc8218d
tile-clean-build,vpa_tile,final,-175.2,-119358.6,2.5,0,0,11641,86601,7263f0d
array-clean-build,vpa_array,synth,,,,,,7416.2,50058,a413c93
array-clean-build,vpa_array,place,-602.8,-898329.5,-7.9,,,8563,55528,a413c93
array-clean-build,vpa_array,clock_tree,-668.1,-1720824.1,6.7,,,9400,62034,a413c93
array-clean-build,vpa_array,global_route,-681.8,-1892687.8,-17.8,3,,9388,61974,a413c93
tile-new-host,vpa_tile,cts,-136.3,-102471.8,0.8,,,11634.7,86519,4141e32
tile-new-host,vpa_tile,final,-175.2,-119358.6,2.5,0,0,11641,86601,4141e32
