name,figure,value
pixel_packer,bench_beat_quads,4
pixel_packer,bench_quads_per_kcycle,4000
pixel_packer,cell_area_um2,20737.7
pixel_packer,core_area_um2,45852.9
pixel_packer,die_area_um2,46840
pixel_packer,excepted_endpoints,498
pixel_packer,exceptions,11
pixel_packer,hold_slack_ns,-0.000396
pixel_packer,max_delays_ns,1.269
pixel_packer,period_ns,0.769
pixel_packer,power_mw,332.717
pixel_packer,setup_slack_ns,0.005457
pixel_packer,sustained_quads_per_kcycle_per_slot,1000
pixel_packer,synth_cells,115392
pixel_packer,timed_endpoints,108848
pixel_packer,wire_length_um,1.97219e+06
