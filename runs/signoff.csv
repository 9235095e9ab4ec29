name,figure,value
oot_subsector,bench_cycles_per_crossing,3
oot_subsector,cell_area_um2,572955
oot_subsector,core_area_um2,1.62322e+06
oot_subsector,die_area_um2,1.64393e+06
oot_subsector,excepted_endpoints,4742
oot_subsector,exceptions,14
oot_subsector,hold_slack_ns,0.045172
oot_subsector,max_delays_ns,48.3167
oot_subsector,period_ns,8.3167
oot_subsector,power_mw,55.0399
oot_subsector,setup_slack_ns,0.196009
oot_subsector,synth_cells,34334
oot_subsector,timed_endpoints,14599
oot_subsector,wire_length_um,2.7533e+06
oot_trigger,bench_cycles_per_crossing,3
oot_trigger,cell_area_um2,379387
oot_trigger,core_area_um2,1.08933e+07
oot_trigger,die_area_um2,1.08977e+07
oot_trigger,excepted_endpoints,4668
oot_trigger,exceptions,10
oot_trigger,hold_slack_ns,0.055864
oot_trigger,max_delays_ns,89.9002
oot_trigger,period_ns,8.3167
oot_trigger,power_mw,248.967
oot_trigger,setup_slack_ns,0.636271
oot_trigger,synth_cells,16737
oot_trigger,timed_endpoints,15620
oot_trigger,wire_length_um,1.93982e+06
