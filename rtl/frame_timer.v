// Frame counters that set the sample schedule of the clk_adc domain.

module frame_timer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        init_done,
    output wire        run,
    output wire [5:0]  frame_cycle,
    output wire [15:0] frame_index,
    output wire        heartbeat
);

    // The count starts at 58 after reset so that it reaches 0 in the cycle after edge 520,
    // which is input sample 0. It runs from the end of reset, so the front end clears its
    // pipelines with the same schedule before the first sample.
    localparam [5:0] CYCLE_AFTER_RESET = 6'd58;

    reg [5:0]  cycle;
    reg [15:0] index;
    reg        running;
    reg        toggle;

    wire frame_end = (cycle == 6'd63);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle <= CYCLE_AFTER_RESET;
            index <= 16'd0;
            running <= 1'b0;
            toggle <= 1'b0;
        end else begin
            cycle <= cycle + 6'd1;
            if (frame_end && init_done)
                running <= 1'b1;
            if (frame_end && running)
                index <= index + 16'd1;
            if (frame_end)
                toggle <= ~toggle;
        end
    end

    assign run = running;
    assign frame_cycle = cycle;
    assign frame_index = index;
    assign heartbeat = toggle;

endmodule
