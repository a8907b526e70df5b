../../../rtl/trip_path.v
../../../rtl/trip_sequencer.v
../../../rtl/deembed.v
../../../rtl/complex_multiplier.v
../../../rtl/limit_multiplier.v
../../../rtl/product_pair.v
../../../rtl/waveform_compare.v
../../../rtl/power_monitor.v
../../../rtl/channel_status.v
../../../rtl/trip_latch.v
../../../rtl/clock_gate.v
../../../rtl/reset_sync.v
../../../rtl/sync_bit.v
../../../rtl/frame_timer.v
../../../rtl/memory_init.v
../../../rtl/sram_256x32.v
../../../tb/models/sky130_fd_sc_hd__sdlclkp_4.v
../../../tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
storage_tb.sv
