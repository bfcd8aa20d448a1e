name,figure,value
sighet_txs,bench_block_cycles,574
sighet_txs,bench_lanes,4
sighet_txs,block_cycles_at_four_lanes,574
sighet_txs,cell_area_um2,21938.8
sighet_txs,core_area_um2,45181.7
sighet_txs,die_area_um2,47044.2
sighet_txs,excepted_endpoints,1844
sighet_txs,exceptions,20
sighet_txs,hold_slack_ns,0.002014
sighet_txs,max_delays_ns,12.5251
sighet_txs,period_ns,0.8417
sighet_txs,power_mw,101.278
sighet_txs,setup_slack_ns,0.012116
sighet_txs,synth_cells,122955
sighet_txs,timed_endpoints,97639
sighet_txs,wire_length_um,896086
