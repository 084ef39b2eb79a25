name,figure,value
parowan_dme,bench_triangle_cycles,422.1
parowan_dme,bench_triangle_cycles_shared,431.9
parowan_dme,cell_area_um2,18034.5
parowan_dme,core_area_um2,41292.4
parowan_dme,die_area_um2,43117.6
parowan_dme,excepted_endpoints,0
parowan_dme,exceptions,2
parowan_dme,hold_slack_ns,0.008392
parowan_dme,period_ns,0.952
parowan_dme,power_mw,73.4798
parowan_dme,setup_slack_ns,0.030451
parowan_dme,synth_cells,93206
parowan_dme,timed_endpoints,106518
parowan_dme,wire_length_um,839612
parowan_dme-reva1,bench_triangle_cycles,422.1
parowan_dme-reva1,bench_triangle_cycles_shared,431.9
parowan_dme-reva1,cell_area_um2,18034.5
parowan_dme-reva1,core_area_um2,41292.4
parowan_dme-reva1,die_area_um2,43117.6
parowan_dme-reva1,excepted_endpoints,0
parowan_dme-reva1,exceptions,2
parowan_dme-reva1,hold_slack_ns,0.008392
parowan_dme-reva1,period_ns,0.952
parowan_dme-reva1,power_mw,73.4799
parowan_dme-reva1,setup_slack_ns,0.030468
parowan_dme-reva1,synth_cells,92931
parowan_dme-reva1,timed_endpoints,106526
parowan_dme-reva1,wire_length_um,840527
parowan_dme-revb,bench_triangle_cycles,422.1
parowan_dme-revb,bench_triangle_cycles_shared,431.9
parowan_dme-revb,cell_area_um2,17940
parowan_dme-revb,core_area_um2,37037.6
parowan_dme-revb,die_area_um2,38791.7
parowan_dme-revb,excepted_endpoints,0
parowan_dme-revb,exceptions,2
parowan_dme-revb,hold_slack_ns,0.008588
parowan_dme-revb,period_ns,0.952
parowan_dme-revb,power_mw,72.9234
parowan_dme-revb,setup_slack_ns,0.029428
parowan_dme-revb,synth_cells,93206
parowan_dme-revb,timed_endpoints,106518
parowan_dme-revb,wire_length_um,807196
parowan_dme_1150,bench_triangle_cycles,422.1
parowan_dme_1150,bench_triangle_cycles_shared,431.9
parowan_dme_1150,cell_area_um2,18292
parowan_dme_1150,core_area_um2,41292.4
parowan_dme_1150,die_area_um2,43117.6
parowan_dme_1150,excepted_endpoints,0
parowan_dme_1150,exceptions,2
parowan_dme_1150,hold_slack_ns,0.008465
parowan_dme_1150,period_ns,0.869
parowan_dme_1150,power_mw,78.8212
parowan_dme_1150,setup_slack_ns,0.013412
parowan_dme_1150,synth_cells,93206
parowan_dme_1150,timed_endpoints,106512
parowan_dme_1150,wire_length_um,844916
