// Three CIC integrator stages of one stream, with I and Q interleaved, and its capture register.

module cic_integrator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire [11:0] operand,
    input  wire        carry_in,
    input  wire        load_low,
    input  wire        capture_low,
    input  wire        load_high,
    input  wire        capture_high,
    input  wire [23:0] shift_in_low,
    input  wire [23:0] shift_in_high,
    output wire [23:0] shift_out_low,
    output wire [23:0] shift_out_high
);

    // Each stage is y[n] = y[n-2] + x[n] on a loop of two registers, so I and Q take turns.
    // The 24-bit add is split into 12-bit halves with the carry registered between them, so
    // every high half is one cycle behind its low half.

    // LOW HALVES
    reg [11:0] low1;
    reg [11:0] low1_delayed;
    reg [11:0] low2;
    reg [11:0] low2_delayed;
    reg [11:0] low3;
    reg [11:0] low3_delayed;
    reg        carry1;
    reg        carry2;
    reg        carry3;
    reg        operand_sign;

    wire [12:0] sum1_low = {1'b0, low1_delayed} + {1'b0, operand} + {12'd0, carry_in};
    wire [12:0] sum2_low = {1'b0, low2_delayed} + {1'b0, low1};
    wire [12:0] sum3_low = {1'b0, low3_delayed} + {1'b0, low2};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low1 <= 12'd0;
            low1_delayed <= 12'd0;
            low2 <= 12'd0;
            low2_delayed <= 12'd0;
            low3 <= 12'd0;
            low3_delayed <= 12'd0;
            carry1 <= 1'b0;
            carry2 <= 1'b0;
            carry3 <= 1'b0;
            operand_sign <= 1'b0;
        end else begin
            low1 <= sum1_low[11:0];
            low1_delayed <= low1;
            carry1 <= sum1_low[12];
            low2 <= sum2_low[11:0];
            low2_delayed <= low2;
            carry2 <= sum2_low[12];
            low3 <= sum3_low[11:0];
            low3_delayed <= low3;
            carry3 <= sum3_low[12];
            operand_sign <= operand[11];
        end
    end

    // HIGH HALVES
    reg [11:0] high1;
    reg [11:0] high1_delayed;
    reg [11:0] high2;
    reg [11:0] high2_delayed;
    reg [11:0] high3;
    reg [11:0] high3_delayed;

    wire [11:0] sum1_high = high1_delayed + {12{operand_sign}} + {11'd0, carry1};
    wire [11:0] sum2_high = high2_delayed + high1 + {11'd0, carry2};
    wire [11:0] sum3_high = high3_delayed + high2 + {11'd0, carry3};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high1 <= 12'd0;
            high1_delayed <= 12'd0;
            high2 <= 12'd0;
            high2_delayed <= 12'd0;
            high3 <= 12'd0;
            high3_delayed <= 12'd0;
        end else begin
            high1 <= sum1_high;
            high1_delayed <= high1;
            high2 <= sum2_high;
            high2_delayed <= high2;
            high3 <= sum3_high;
            high3_delayed <= high3;
        end
    end

    // CAPTURE AND SHIFT
    // The capture holds {I, Q} of the decimated sample and then passes its neighbour's
    // capture on towards the comb. The high half follows the low half one cycle later.
    reg  [23:0] capture_low_word;
    reg  [23:0] capture_high_word;
    wire        capture_low_clock;
    wire        capture_high_clock;

    clock_gate u_low_gate (
        .clk       (clk),
        .enable    (load_low),
        .test_mode (test_mode),
        .gclk      (capture_low_clock)
    );

    clock_gate u_high_gate (
        .clk       (clk),
        .enable    (load_high),
        .test_mode (test_mode),
        .gclk      (capture_high_clock)
    );

    always @(posedge capture_low_clock)
        capture_low_word <= capture_low ? {low3_delayed, low3} : shift_in_low;

    always @(posedge capture_high_clock)
        capture_high_word <= capture_high ? {high3_delayed, high3} : shift_in_high;

    assign shift_out_low = capture_low_word;
    assign shift_out_high = capture_high_word;

endmodule
