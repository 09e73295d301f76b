name,figure,value
pce_tile,bench_tone_cycles,388
pce_tile,cell_area_um2,915089
pce_tile,core_area_um2,1.09782e+06
pce_tile,die_area_um2,1.13058e+06
pce_tile,excepted_endpoints,0
pce_tile,exceptions,3
pce_tile,hold_slack_ns,0.041701
pce_tile,period_ns,6.666
pce_tile,power_mw,32.8489
pce_tile,setup_slack_ns,0.566831
pce_tile,synth_cells,44400
pce_tile,timed_endpoints,39277
pce_tile,wire_length_um,2.30381e+06
pce_top,bench_tone_cycles,388
pce_top,cell_area_um2,423251
pce_top,core_area_um2,6.89196e+06
pce_top,die_area_um2,6.99799e+06
pce_top,die_aspect,2
pce_top,excepted_endpoints,1322
pce_top,exceptions,19
pce_top,hold_slack_ns,0.060045
pce_top,max_delays_ns,6.666
pce_top,period_ns,6.666
pce_top,power_mw,176.904
pce_top,setup_slack_ns,0.330922
pce_top,synth_cells,9272
pce_top,timed_endpoints,26571
pce_top,wire_length_um,3.6209e+06
pce_top_eco1,bench_tone_cycles,388
pce_top_eco1,cell_area_um2,423779
pce_top_eco1,core_area_um2,6.89196e+06
pce_top_eco1,die_area_um2,6.99799e+06
pce_top_eco1,die_aspect,2
pce_top_eco1,excepted_endpoints,1334
pce_top_eco1,exceptions,19
pce_top_eco1,hold_slack_ns,0.064319
pce_top_eco1,max_delays_ns,6.666
pce_top_eco1,period_ns,6.666
pce_top_eco1,power_mw,176.933
pce_top_eco1,setup_slack_ns,0.311797
pce_top_eco1,synth_cells,9283
pce_top_eco1,timed_endpoints,26585
pce_top_eco1,wire_length_um,3.62687e+06
