../../../rtl/clock_gate.v
../../../rtl/sync_bit.v
../../../rtl/reset_sync.v
../../../rtl/frame_timer.v
../../../rtl/memory_init.v
../../../rtl/ring_stop.v
../../../rtl/register_file.v
../../../rtl/watchdog.v
../../../tb/models/sky130_fd_sc_hd__sdlclkp_4.v
ring_tb.sv
