../../../rtl/clock_gate.v
../../../rtl/reset_sync.v
../../../rtl/frame_timer.v
../../../rtl/memory_init.v
../../../rtl/sram_512x32.v
../../../rtl/command_delay.v
../../../tb/models/sky130_fd_sc_hd__sdlclkp_4.v
../../../tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
delay_tb.sv
