`verilator_config
// The clock gate's simulation model is a latch by design
lint_off -rule LATCH -file "*sky130_fd_sc_hd__sdlclkp_4.v"
