name,figure,value
xcopy_engine,bench_cycles,35334
xcopy_engine,bench_staged_bytes_per_cycle,32
xcopy_engine,cell_area_um2,14204.3
xcopy_engine,core_area_um2,55931.2
xcopy_engine,die_area_um2,56972.1
xcopy_engine,excepted_endpoints,7964
xcopy_engine,exceptions,8
xcopy_engine,hold_slack_ns,0.002413
xcopy_engine,max_delays_ns,11.111
xcopy_engine,period_ns,1.111
xcopy_engine,power_mw,72.4303
xcopy_engine,setup_slack_ns,0.013995
xcopy_engine,synth_cells,90868
xcopy_engine,timed_endpoints,72260
xcopy_engine,wire_length_um,835375
xcopy_engine_eco1,bench_cycles,35334
xcopy_engine_eco1,bench_staged_bytes_per_cycle,32
xcopy_engine_eco1,cell_area_um2,14228.8
xcopy_engine_eco1,core_area_um2,55931.2
xcopy_engine_eco1,die_area_um2,56972.1
xcopy_engine_eco1,excepted_endpoints,7980
xcopy_engine_eco1,exceptions,8
xcopy_engine_eco1,hold_slack_ns,0.002984
xcopy_engine_eco1,max_delays_ns,11.111
xcopy_engine_eco1,period_ns,1.111
xcopy_engine_eco1,power_mw,72.4519
xcopy_engine_eco1,setup_slack_ns,0.001848
xcopy_engine_eco1,synth_cells,90685
xcopy_engine_eco1,timed_endpoints,72326
xcopy_engine_eco1,wire_length_um,853339
