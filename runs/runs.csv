date,design,stage,record,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2
2026-12-25,bru_tile,place,runs/2026-12-25-tile-place.rst,47.8,0.0,-5.0,,,4844.6
2026-12-25,bru_engine,place,runs/2026-12-25-engine-place.rst,43.2,0.0,-5.4,0.0996,,3060.7
