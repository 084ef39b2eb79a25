name,figure,value
parowan_dme,bench_triangle_cycles,422.1
parowan_dme,bench_triangle_cycles_shared,431.9
parowan_dme,cell_area_um2,17934.9
parowan_dme,core_area_um2,41292.4
parowan_dme,die_area_um2,43117.6
parowan_dme,excepted_endpoints,0
parowan_dme,exceptions,2
parowan_dme,hold_slack_ns,0.009461
parowan_dme,period_ns,0.952
parowan_dme,power_mw,103.291
parowan_dme,setup_slack_ns,0.026868
parowan_dme,synth_cells,93373
parowan_dme,timed_endpoints,106376
parowan_dme,wire_length_um,823617
