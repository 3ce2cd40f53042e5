Run P37: make signoff in a clean clone of commit 0c4c1b3 with an empty build folder, on a second machine,
lane on ten threads, top on fourteen, 14:25 UTC on 2026-12-26; stopped at 19:11 UTC after the top's swap stage
(its routed repair and sign-off could not end within the session). No sign-off run was made.

Lane views, SHA-256 (the same files of run P36 are in runs/p36/handoff_manifest.txt):
  6942790f5bd3a2b91144636c7ec3e95be4e43c2d405841df7f8e8f7a5f8778fc  dru_lane/views/dru_lane.lef
  2431f2004231324ef99edee56bb8c302d11b2d3d5e7134cc1ba3469ac22b9769  dru_lane/views/dru_lane_ss.lib
  51a58b5d0f1d858ca9215b456b61ab187659bf66106b27eb5a8036e2c45dac13  dru_lane/views/dru_lane_tt.lib
  0d2e9721dc9452175a9f66903e48c0c646ee82fe74a3c3e4f9504142561a02bb  dru_lane/views/dru_lane_ff.lib

Top stage summaries (build/dru_top/STAGE/summary.txt), first lines:
  global_place: setup_wns_ps -242.6 setup_tns_ps -251382.1 hold_wns_ps -1.7 hold_tns_ps -7.0 cells 65830 
  detail_place: setup_wns_ps -8.3 setup_tns_ps -255.7 hold_wns_ps -1.5 hold_tns_ps -3.8 cells 66069 
  cts: setup_wns_ps 12.6 setup_tns_ps 0.0 hold_wns_ps -33.5 hold_tns_ps -1053.3 cells 70646 
  global_route: setup_wns_ps 11.6 setup_tns_ps 0.0 hold_wns_ps 3.8 hold_tns_ps 0.0 cells 72013 
  detail_route: router_violations 0 
  eco: eco_swaps 201 setup_wns_ps 6.9 hold_wns_ps -5.8 

Stage finish times (UTC, from the summary files): lane views 15:14, top floorplan and grid 15:17, global placement 15:59,
detailed placement 16:08, tree 16:43, global route 17:17, detailed route 19:05, swap stage 19:10.
Run P33's record (p33_scan_power_build.rst) gives the same figures from detailed placement to the swap stage.
