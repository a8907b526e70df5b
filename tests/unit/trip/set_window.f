../../../rtl/trip_latch.v
../../../rtl/clock_gate.v
../../../rtl/reset_sync.v
../../../rtl/sync_bit.v
../../../tb/models/sky130_fd_sc_hd__sdlclkp_4.v
set_window_tb.sv
