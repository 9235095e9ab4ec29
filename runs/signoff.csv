name,figure,value
oot_subsector,bench_cycles_per_crossing,3
oot_subsector,cell_area_um2,556244
oot_subsector,core_area_um2,1.62322e+06
oot_subsector,die_area_um2,1.64393e+06
oot_subsector,excepted_endpoints,4664
oot_subsector,exceptions,14
oot_subsector,hold_slack_ns,0.054211
oot_subsector,max_delays_ns,48.3167
oot_subsector,period_ns,8.3167
oot_subsector,power_mw,54.2855
oot_subsector,setup_slack_ns,0.091922
oot_subsector,synth_cells,34089
oot_subsector,timed_endpoints,14400
oot_subsector,wire_length_um,2.84595e+06
