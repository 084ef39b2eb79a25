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
parowan_dme-revb,bench_triangle_cycles,422.1
parowan_dme-revb,bench_triangle_cycles_shared,431.9
parowan_dme-revb,cell_area_um2,17785.5
parowan_dme-revb,core_area_um2,37037.6
parowan_dme-revb,die_area_um2,38791.7
parowan_dme-revb,excepted_endpoints,0
parowan_dme-revb,exceptions,2
parowan_dme-revb,hold_slack_ns,0.008819
parowan_dme-revb,period_ns,0.952
parowan_dme-revb,power_mw,102.59
parowan_dme-revb,setup_slack_ns,0.035132
parowan_dme-revb,synth_cells,93373
parowan_dme-revb,timed_endpoints,106376
parowan_dme-revb,wire_length_um,824499
