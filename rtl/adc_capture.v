// ADC input register with the fs/4 mixer, and the rail-code windows of the sixteen streams.

module adc_capture (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         run,
    input  wire         init_busy,
    input  wire [5:0]   frame_cycle,
    input  wire [191:0] adc_data,
    output wire [191:0] mixer_operand, // sample, inverted where the mixer negates
    output wire [15:0]  mixer_carry,   // +1 that completes a negation
    output wire [7:0]   clip_flag      // rail window of each channel's FIR output in progress
);

    // MIXER CONTROL
    // Decoded two cycles before the edge that takes the sample. Samples 1 and 2 of every
    // four are negated. Operands stay zero until sample 0, the first sample taken after a
    // frame cycle 63 once initialisation is over.
    wire ahead = run | (~init_busy & (frame_cycle[5:1] == 5'b11111));

    reg take;
    reg invert;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take <= 1'b0;
            invert <= 1'b0;
        end else begin
            take <= ahead;
            invert <= ahead & (frame_cycle[1] ~^ frame_cycle[0]);
        end
    end

    // INPUT REGISTER
    // A negation is the inverted sample plus a carry into the integrator. The code -2048
    // gets no carry, so that it saturates to +2047.
    reg [191:0] operand;
    reg [15:0]  carry;

    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : stream
            wire [11:0] code = adc_data[12*s +: 12];

            always @(posedge clk) begin
                operand[12*s +: 12] <= (code ^ {12{invert}}) & {12{take}};
                carry[s] <= invert & (code != 12'h800);
            end
        end
    endgenerate

    assign mixer_operand = operand;
    assign mixer_carry = carry;

    // CLIP WINDOWS
    // Inversion swaps the two rail codes, so they are found in the operand as well. A window
    // covers the 64 inputs that are new in one FIR output and closes after the input with
    // frame cycle 31. Channel 0 reports the window that has just closed, and the later
    // channels the one before it, because their outputs come after the next window closes.
    wire [15:0] rail;
    wire [7:0]  channel_rail;
    wire        window_end = (frame_cycle == 6'd31);

    genvar c;
    generate
        for (s = 0; s < 16; s = s + 1) begin : detect
            wire [11:0] value = operand[12*s +: 12];

            assign rail[s] = (value == 12'h7ff) | (value == 12'h800);
        end
        for (c = 0; c < 8; c = c + 1) begin : channel
            assign channel_rail[c] = rail[2*c] | rail[2*c+1];
        end
    endgenerate

    reg [7:0] window_open;
    reg [7:0] window_closed;
    reg [7:1] window_previous;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_open <= 8'd0;
        else if (window_end)
            window_open <= 8'd0;
        else
            window_open <= window_open | channel_rail;
    end

    wire window_clock;

    clock_gate u_window_gate (
        .clk       (clk),
        .enable    (window_end),
        .test_mode (test_mode),
        .gclk      (window_clock)
    );

    // The closed windows need no reset. They are passed on every 64 cycles from the end of
    // reset, so they hold cleared windows long before sample 0.
    always @(posedge window_clock) begin
        window_closed <= window_open | channel_rail;
        window_previous <= window_closed[7:1];
    end

    assign clip_flag = {window_previous, window_closed[0]};

endmodule
