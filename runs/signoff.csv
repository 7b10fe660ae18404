name,figure,value
pixel_packer,bench_beat_quads,4
pixel_packer,bench_quads_per_kcycle,4000
pixel_packer,cell_area_um2,18685.2
pixel_packer,core_area_um2,45852.9
pixel_packer,die_area_um2,46840
pixel_packer,excepted_endpoints,660
pixel_packer,exceptions,13
pixel_packer,hold_slack_ns,0.008415
pixel_packer,max_delays_ns,1.269
pixel_packer,period_ns,0.769
pixel_packer,power_mw,328.252
pixel_packer,setup_slack_ns,0.016119
pixel_packer,sustained_quads_per_kcycle_per_slot,1000
pixel_packer,synth_cells,98889
pixel_packer,timed_endpoints,109175
pixel_packer,wire_length_um,1.73249e+06
