date,design,stage,record,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2
2026-12-25,bru_tile,place,runs/2026-12-25-tile-place.rst,47.8,0.0,-5.0,,,4844.6
2026-12-25,bru_engine,place,runs/2026-12-25-engine-place.rst,43.2,0.0,-5.4,0.0996,,3060.7
2026-12-25,bru_engine,cts,runs/2026-12-25-engine-route.rst,21.1,0.0,10.0,,,3164.9
2026-12-25,bru_engine,route,runs/2026-12-25-engine-route.rst,26.9,0.0,11.1,0,1517,3205.1
2026-12-25,bru_engine,global_route,runs/2026-12-25-engine-route.rst,10.4,0.0,11.9,0,,3205.1
2026-12-25,bru_engine,route,runs/2026-12-25-engine-route.rst,27.6,0.0,11.5,0,0,3205.1
2026-12-25,bru_engine,signoff,runs/2026-12-25-engine-route.rst,35.3,0.0,10.8,0,0,3205.1
2026-12-25,bru_engine_eco,edit,runs/2026-12-25-engine-eco.rst,-284.5,-14079.4,9.7,0,,3185.1
2026-12-25,bru_engine_eco,global_route,runs/2026-12-25-engine-eco.rst,12.5,0.0,11.9,0,,3230.4
2026-12-25,bru_engine_eco,route,runs/2026-12-25-engine-eco.rst,29.7,0.0,11.6,0,0,3230.4
2026-12-25,bru_engine_eco,signoff,runs/2026-12-25-engine-eco.rst,37.6,0.0,10.9,0,0,3230.4
2026-12-25,bru_tile,cts,runs/2026-12-25-tile-route.rst,8.7,0.0,5.2,,,4322.8
2026-12-25,bru_tile,global_route,runs/2026-12-25-tile-route.rst,13.6,0.0,5.8,0,,4507.8
2026-12-25,bru_tile,route,runs/2026-12-25-tile-route.rst,30.2,0.0,4.7,0,0,4507.8
2026-12-25,bru_tile,signoff,runs/2026-12-25-tile-route.rst,31.5,0.0,2.1,0,0,4507.8
2026-12-25,bru_tile,signoff,runs/2026-12-25-tile-route.rst,31.5,0.0,2.1,0,0,4507.8
2026-12-25,bru_tile_eco,reassembly,runs/2026-12-25-tile-eco.rst,30.2,0.0,4.7,,,4507.8
2026-12-25,bru_tile_eco,signoff,runs/2026-12-25-tile-eco.rst,31.5,0.0,2.1,0,0,4507.8
2026-12-26,bru_engine,signoff,runs/2026-12-26-signoff.rst,35.3,0.0,10.8,0,0,3205.1
2026-12-26,bru_engine_eco,signoff,runs/2026-12-26-signoff.rst,37.6,0.0,10.9,0,0,3230.4
2026-12-26,bru_tile,signoff,runs/2026-12-26-signoff.rst,31.5,0.0,2.1,0,0,4507.8
2026-12-26,bru_tile_eco,signoff,runs/2026-12-26-signoff.rst,31.5,0.0,2.1,0,0,4507.8
2026-12-26,bru_engine,signoff,runs/2026-12-26-rebuild.rst,35.3,0.0,10.8,0,0,3205.1
2026-12-26,bru_tile,signoff,runs/2026-12-26-rebuild.rst,31.5,0.0,2.1,0,0,4507.8
2026-12-26,bru_engine_eco,signoff,runs/2026-12-26-rebuild.rst,37.6,0.0,10.9,0,0,3230.4
2026-12-26,bru_tile_eco,signoff,runs/2026-12-26-rebuild.rst,31.5,0.0,2.1,0,0,4507.8
2026-12-26,bru_tile,drc draws,runs/2026-12-26-drc-draws.rst,,,,,0,
2026-12-26,bru_tile_eco,drc draws,runs/2026-12-26-drc-draws.rst,,,,,0,
2026-12-26,bru_engine,drc draws,runs/2026-12-26-drc-draws.rst,,,,,0,
2026-12-26,bru_engine_eco,drc draws,runs/2026-12-26-drc-draws.rst,,,,,0,
2026-12-26,bru_engine,signoff,runs/2026-12-26-closure.rst,30.7,0.0,10.2,0,0,3211.4
2026-12-26,bru_tile,signoff,runs/2026-12-26-closure.rst,31.1,0.0,5.2,0,0,4380.1
2026-12-26,bru_engine_eco,signoff,runs/2026-12-26-closure.rst,30.8,0.0,11.3,0,0,3240.0
2026-12-26,bru_engine,release signoff,runs/2026-12-26-release.rst,30.7,0.0,10.2,0,0,3211.4
2026-12-26,bru_tile,release signoff,runs/2026-12-26-release.rst,31.1,0.0,5.2,0,0,4380.1
2026-12-26,bru_engine_eco,release signoff,runs/2026-12-26-release.rst,30.8,0.0,11.3,0,0,3240.0
2026-12-26,bru_tile_eco,release signoff,runs/2026-12-26-release.rst,31.1,0.0,5.2,0,0,4380.1
2026-12-26,bru_engine,signoff,runs/2026-12-26-spares.rst,24.7,0.0,9.2,0,0,3201.3
2026-12-26,bru_tile,signoff,runs/2026-12-26-spares.rst,27.7,0.0,7.5,0,0,4471.6
2026-12-26,bru_engine_eco,signoff,runs/2026-12-26-spares.rst,30.7,0.0,9.2,0,0,3230.0
2026-12-26,bru_tile_eco,signoff,runs/2026-12-26-spares.rst,27.7,0.0,7.5,0,0,4471.6
2026-12-26,bru_tile_metal_eco,signoff,runs/2026-12-26-spares.rst,28.1,0.0,7.5,0,0,4471.6
2026-12-26,bru_engine,release signoff,runs/2026-12-26-release-1.1.rst,24.7,0.0,9.2,0,0,3201.3
2026-12-26,bru_tile,release signoff,runs/2026-12-26-release-1.1.rst,27.7,0.0,7.5,0,0,4471.6
2026-12-26,bru_engine_eco,release signoff,runs/2026-12-26-release-1.1.rst,30.7,0.0,9.2,0,0,3230.0
2026-12-26,bru_tile_eco,release signoff,runs/2026-12-26-release-1.1.rst,27.7,0.0,7.5,0,0,4471.6
2026-12-26,bru_tile_metal_eco,release signoff,runs/2026-12-26-release-1.1.rst,28.1,0.0,7.5,0,0,4471.6
2026-12-26,bru_tile_metal_eco,drc draws,runs/2026-12-26-release-1.1.rst,,,,,0,
2026-12-26,bru_engine_1200,record signoff,runs/2026-12-26-grade-1200.rst,19.0,0.0,13.8,0,0,3274.0
2026-12-26,bru_tile_1200,record signoff,runs/2026-12-26-grade-1200.rst,13.4,0.0,1.4,0,0,4815.3
2026-12-26,bru_engine_1200,release signoff,runs/2026-12-26-release-1.2.rst,19.0,0.0,13.8,0,0,3274.0
2026-12-26,bru_tile_1200,release signoff,runs/2026-12-26-release-1.2.rst,13.4,0.0,1.4,0,0,4815.3
2026-12-27,bru_engine_lp,signoff,runs/2026-12-27-power-recovery.rst,16.2,0.0,9.8,0,0,3000.2
2026-12-27,bru_tile_lp,signoff,runs/2026-12-27-power-recovery.rst,19.6,0.0,8.6,0,0,4435.6
2026-12-27,bru_tile_lp,record signoff,runs/2026-12-27-power-recovery.rst,20.8,0.0,8.7,0,0,4476.5
2026-12-27,bru_engine_lp,release signoff,runs/2026-12-27-release-1.3.rst,16.2,0.0,9.8,0,0,3019.6
2026-12-27,bru_tile_lp,release signoff,runs/2026-12-27-release-1.3.rst,20.8,0.0,8.7,0,0,4476.5
2026-12-27,bru_tile_scan,trial A signoff timing,runs/2026-12-27-balanced-scan.rst,28.9,0.0,5.8,0,0,4339.3
2026-12-27,bru_tile_scan,trial D signoff timing,runs/2026-12-27-balanced-scan.rst,49.0,0.0,9.1,0,0,4357.9
2026-12-27,bru_tile_scan,trial F signoff timing,runs/2026-12-27-balanced-scan.rst,47.5,0.0,10.3,0,0,4515.1
2026-12-27,bru_tile_scan,trial G signoff timing,runs/2026-12-27-balanced-scan.rst,38.5,0.0,5.2,0,0,4554.0
2026-12-27,bru_tile_scan,trial H signoff timing,runs/2026-12-27-balanced-scan.rst,47.2,0.0,9.1,0,0,4360.4
2026-12-27,bru_tile_scan,trial I signoff timing,runs/2026-12-27-balanced-scan.rst,43.8,0.0,10.3,0,0,4517.1
2026-12-27,bru_tile_scan,trial K12 signoff timing,runs/2026-12-27-balanced-scan.rst,49.0,0.0,9.1,0,0,4353.3
2026-12-27,bru_tile_scan,record signoff,runs/2026-12-27-balanced-scan.rst,49.0,0.0,9.1,0,0,4423.2
2026-12-27,bru_tile_scan,release signoff,runs/2026-12-27-release-1.4.rst,49.0,0.0,9.1,0,0,4423.2
2026-12-27,bru_engine_area,place,runs/2026-12-27-area-build.rst,47.8,0.0,-4.8,0,,3044.4
2026-12-27,bru_engine_area,M5 5.4 um signoff,runs/2026-12-27-area-build.rst,18.9,0.0,10.0,0,0,3219.9
2026-12-27,bru_engine_area,record signoff,runs/2026-12-27-area-build.rst,39.6,0.0,12.3,0,0,3278.2
2026-12-27,bru_tile_area,place,runs/2026-12-27-area-build.rst,52.0,0.0,-4.9,,,
2026-12-27,bru_tile_area,record signoff,runs/2026-12-27-area-build.rst,39.9,0.0,2.5,35,0,4471.2
2026-12-27,bru_tile_area,trial key trim 16 signoff timing,runs/2026-12-27-area-build.rst,39.9,0.0,9.3,35,,
2026-12-27,bru_engine_area,release signoff,runs/2026-12-27-release-1.5.rst,39.6,0.0,12.3,0,0,3278.2
2026-12-27,bru_tile_area,release signoff,runs/2026-12-27-release-1.5.rst,39.9,0.0,2.5,35,0,4471.2
2026-12-28,bru_tile,rebuild signoff,runs/2026-12-28-register-port.rst,-18.4,-312.7,3.1,,,4487.7
2026-12-28,bru_tile,trial key trim 8 signoff timing,runs/2026-12-28-register-port.rst,14.2,0.0,3.1,,,
2026-12-28,bru_tile,trial key repair LVT and trim 8 signoff timing,runs/2026-12-28-register-port.rst,36.4,0.0,10.6,,,
2026-12-28,bru_tile,release signoff with moved pins (stopped),runs/2026-12-28-register-port.rst,36.4,0.0,10.6,,0,4504.4
2026-12-28,bru_tile_lp,trial signoff,runs/2026-12-28-register-port.rst,15.9,0.0,8.5,,0,4476.8
2026-12-28,bru_tile,route with released pins,runs/2026-12-28-register-port.rst,16.3,0.0,8.4,,,4440.3
2026-12-28,bru_tile,release signoff,runs/2026-12-28-release-1.6.rst,23.0,0.0,2.5,,0,4512.0
2026-12-28,bru_tile_eco,release signoff,runs/2026-12-28-release-1.6.rst,23.0,0.0,2.5,,0,4512.0
2026-12-28,bru_tile_1200,release signoff (record failed),runs/2026-12-28-release-1.6.rst,10.8,0.0,5.5,,0,4707.2
2026-12-28,bru_tile_lp,release signoff (mutants failed),runs/2026-12-28-release-1.6.rst,22.2,0.0,4.5,,0,4565.8
2026-12-28,bru_tile_scan,release signoff (record failed),runs/2026-12-28-release-1.6.rst,43.5,0.0,6.6,,0,4572.6
2026-12-28,bru_tile_area,release signoff (hold failed),runs/2026-12-28-release-1.6.rst,35.9,0.0,-11.1,,0,
2026-12-28,bru_tile_metal_eco,release signoff,runs/2026-12-28-release-1.6.rst,23.0,0.0,2.5,,0,4512.0
2026-12-28,bru_tile_scan,record signoff,runs/2026-12-28-area-key-inputs.rst,43.5,0.0,6.6,,0,4572.6
2026-12-28,bru_tile_1200,record signoff,runs/2026-12-28-area-key-inputs.rst,10.8,0.0,5.5,,0,4707.2
2026-12-28,bru_tile_area,record signoff,runs/2026-12-28-area-key-inputs.rst,35.9,0.0,8.3,,0,4453.0
2026-12-28,bru_tile_1200,route (trial A tree delay),runs/2026-12-28-grade-1200-flat.rst,17.6,0.0,2.0,,0,
2026-12-28,bru_tile_1200,trial signoff (trial A),runs/2026-12-28-grade-1200-flat.rst,11.8,0.0,3.5,,0,4632.0
2026-12-28,bru_tile_1200,route (trial B),runs/2026-12-28-grade-1200-flat.rst,-8.6,,5.6,,0,
2026-12-28,bru_tile_1200,route (trial C),runs/2026-12-28-grade-1200-flat.rst,15.6,0.0,5.2,,0,
2026-12-28,bru_tile_1200,record signoff (trial C),runs/2026-12-28-grade-1200-flat.rst,17.2,0.0,5.4,,0,4741.8
2026-12-28,bru_tile_1200,route (trial D),runs/2026-12-28-grade-1200-flat.rst,-0.1,,3.6,,0,
2026-12-28,bru_engine,release signoff,runs/2026-12-28-release-1.6-second.rst,24.7,0.0,9.2,,0,3201.3
2026-12-28,bru_tile,release signoff,runs/2026-12-28-release-1.6-second.rst,23.0,0.0,2.5,,0,4512.0
2026-12-28,bru_engine_eco,release signoff,runs/2026-12-28-release-1.6-second.rst,30.7,0.0,9.2,,0,3230.0
2026-12-28,bru_tile_eco,release signoff,runs/2026-12-28-release-1.6-second.rst,23.0,0.0,2.5,,0,4512.0
2026-12-28,bru_tile_metal_eco,release signoff,runs/2026-12-28-release-1.6-second.rst,23.0,0.0,2.5,,0,4512.0
2026-12-28,bru_engine_1200,release signoff,runs/2026-12-28-release-1.6-second.rst,19.0,0.0,13.8,,0,3274.0
2026-12-28,bru_tile_1200,release signoff,runs/2026-12-28-release-1.6-second.rst,17.2,0.0,5.4,,0,4741.8
2026-12-28,bru_engine_lp,release signoff,runs/2026-12-28-release-1.6-second.rst,16.2,0.0,9.8,,0,3019.6
2026-12-28,bru_tile_lp,release signoff (mutants failed),runs/2026-12-28-release-1.6-second.rst,22.2,0.0,4.5,,0,4565.9
2026-12-28,bru_tile_scan,release signoff,runs/2026-12-28-release-1.6-second.rst,43.5,0.0,6.6,,0,4572.6
2026-12-28,bru_engine_area,release signoff,runs/2026-12-28-release-1.6-second.rst,39.6,0.0,12.3,,0,3278.2
2026-12-28,bru_tile_area,release signoff,runs/2026-12-28-release-1.6-second.rst,35.9,0.0,8.3,,0,4453.0
2026-12-28,bru_tile_metal_eco,drc draws,runs/2026-12-28-release-1.6-second.rst,,,,,0,
