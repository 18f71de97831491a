name,figure,value
sbuf_slice,bench_bank_cells_fewest,81
sbuf_slice,bench_bank_cells_most,88
sbuf_slice,bench_cycles_per_cell,4
sbuf_slice,cell_area_um2,5356.6
sbuf_slice,core_area_um2,34806.5
sbuf_slice,die_area_um2,35683.2
sbuf_slice,excepted_endpoints,0
sbuf_slice,exceptions,4
sbuf_slice,hold_slack_ns,0.006748
sbuf_slice,period_ns,0.888
sbuf_slice,power_mw,132.432
sbuf_slice,setup_slack_ns,0.000666
sbuf_slice,synth_cells,24935
sbuf_slice,timed_endpoints,30880
sbuf_slice,wire_length_um,434191
