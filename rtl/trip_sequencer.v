// Decision pipeline of the trip path: stage valids, channels and stage clocks.

module trip_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        storage_clear,     // opens the commit clocks while the memories initialise
    input  wire        fir_valid,
    input  wire [2:0]  fir_channel,
    output reg  [12:1] stage_valid,       // stage k holds a decision in the cycle after edge E_fir + k
    output wire [12:1] stage_clock,       // loads the registers of stage k
    output reg  [2:0]  decision_channel,  // channel of stages 1 to 8
    output reg  [2:0]  commit_channel,    // channel of stages 9 to 16
    output wire [7:0]  decision_clock,    // per channel, loads at E_fir + 3
    output wire [7:0]  commit_clock       // per channel, loads at E_fir + 13
);

    wire [11:0] stage_enable = {stage_valid[11:1], fir_valid};

    // VALID CHAIN
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage_valid <= 12'd0;
        else
            stage_valid <= stage_enable;
    end

    // STAGE CLOCKS
    genvar stage;
    generate
        for (stage = 1; stage <= 12; stage = stage + 1) begin : g_stage
            clock_gate u_gate (
                .clk       (clk),
                .enable    (stage_enable[stage - 1]),
                .test_mode (test_mode),
                .gclk      (stage_clock[stage])
            );
        end
    endgenerate

    // CHANNEL OF THE DECISION
    always @(posedge stage_clock[1] or negedge rst_n) begin
        if (!rst_n)
            decision_channel <= 3'd0;
        else
            decision_channel <= fir_channel;
    end

    always @(posedge stage_clock[9] or negedge rst_n) begin
        if (!rst_n)
            commit_channel <= 3'd0;
        else
            commit_channel <= decision_channel;
    end

    // PER-CHANNEL CLOCKS
    genvar channel;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : g_channel
            clock_gate u_decision_gate (
                .clk       (clk),
                .enable    (stage_valid[2] && decision_channel == channel),
                .test_mode (test_mode),
                .gclk      (decision_clock[channel])
            );

            clock_gate u_commit_gate (
                .clk       (clk),
                .enable    ((stage_valid[12] && commit_channel == channel) || storage_clear),
                .test_mode (test_mode),
                .gclk      (commit_clock[channel])
            );
        end
    endgenerate

endmodule
