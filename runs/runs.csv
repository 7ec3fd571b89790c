run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
p01_no_parasitics,2026-12-20,uncommitted,ecmp_partition,3_place,-30.2,-105.9,-14.7,0.10,,7301,14510
p01_with_parasitics,2026-12-20,uncommitted,ecmp_partition,3_place,-107.1,-1406.9,-1.9,0.10,,7295,14414
p02_outline_54pct,2026-12-20,uncommitted,ecmp_partition,2_floorplan,,,,,,,13142
p03_scan_data_on_d,2026-12-20,uncommitted,ecmp_partition,3_place,-68.4,-475.4,-2.3,0.10,,7345,14697
p03_scan_data_on_qn,2026-12-20,uncommitted,ecmp_partition,3_place,-65.2,-254.0,0.1,0.10,,7350,14750
p04_control_first,2026-12-20,uncommitted,ecmp_partition,3_place,-89.7,-748.0,-2.3,0.10,,7345,14697
p04_control_changed,2026-12-20,uncommitted,ecmp_partition,3_place,-35.2,-65.1,-4.8,0.10,,7352,14745
t01_grid_8p64,2026-12-20,uncommitted,ecmp_top,3_place,-209.1,-103202.2,-0.4,0.10,,57949,16790
t01_grid_1p728,2026-12-20,uncommitted,ecmp_top,3_place,-262.1,-141858.7,1.1,0.10,,58222,16721
c01_moved_pin,2026-12-20,uncommitted,ecmp_partition,check,,,,,,,14745
rebuild_partition,2026-12-20,uncommitted,ecmp_partition,3_place,-32.0,-58.7,-4.0,0.10,,7352,14741
rebuild_top,2026-12-20,uncommitted,ecmp_top,3_place,-255.8,-138018.3,1.1,0.10,,58223,16720
p05_kogge_stone,2026-12-20,0e29f07,ecmp_partition,3_place,19.0,0.0,-4.9,,,7356.5,14793
t02_kogge_stone,2026-12-20,0e29f07,ecmp_top,3_place,-91.1,-11214.9,0.7,,,,16036
t03_drop_register,2026-12-20,0e29f07,ecmp_top,3_place,-24.0,-7217.3,0.0,,,,
t04_band_register,2026-12-20,b1d43e4,ecmp_top,3_place,-12.3,-24.4,0.5,,,,
