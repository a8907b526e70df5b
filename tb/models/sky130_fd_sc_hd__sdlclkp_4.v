// Behavioural model of the clock gate cell for simulation: a latch open while the clock is low.

module sky130_fd_sc_hd__sdlclkp_4 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    // The cell is a latch by design
    /* verilator lint_off LATCH */
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable_latched = GATE | SCE;
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latched;

endmodule
