// One FIR multiply-accumulate unit: four taps of each stream of a channel, forward and reflected alternating.

module fir_mac #(
    parameter UNIT = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         run,
    /* verilator lint_off UNUSEDSIGNAL */
    // Units 0 to 3 take their words from port 1, units 4 and 5 from port 0
    input  wire [127:0] tap_words,
    input  wire [127:0] tap_words_rw,
    input  wire         tap_stream,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [1:0]   tap_base,
    input  wire [1:0]   tap_phase,
    input  wire         tap_clear,
    input  wire         coeff_load,
    input  wire [4:0]   coeff_index,
    input  wire [15:0]  coeff_data,
    output wire [63:0]  coeff_values,  // h[4 UNIT + 3] down to h[4 UNIT]
    output wire [33:0]  sum_i,
    output wire [33:0]  sum_q
);

    // COEFFICIENTS
    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : tap
            reg  [15:0] coefficient;
            wire        coefficient_clock;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (coeff_load & (coeff_index == 4 * UNIT + r)),
                .test_mode (test_mode),
                .gclk      (coefficient_clock)
            );

            always @(posedge coefficient_clock or negedge rst_n) begin
                if (!rst_n)
                    coefficient <= 16'd0;
                else
                    coefficient <= coeff_data;
            end

            assign coeff_values[16*r +: 16] = coefficient;
        end
    endgenerate

    // OPERAND SELECT
    wire [1:0] macro = tap_base - UNIT[1:0];
    wire [1:0] step = tap_phase + UNIT[1:0];
    wire       mac_clock;

    // The MAC pipeline is idle until the first sample.
    clock_gate u_mac_gate (
        .clk       (clk),
        .enable    (run),
        .test_mode (test_mode),
        .gclk      (mac_clock)
    );

    wire [31:0] operand_word;
    wire [15:0] operand_weight;
    reg  [31:0] word;
    reg  [15:0] weight;

    generate
        if (UNIT < 4) begin : read_port
            assign operand_word = tap_words[32*macro +: 32];
            assign operand_weight = coeff_values[16*step +: 16];
        end else begin : read_write_port
            // Port 0 gives this unit its forward and its reflected tap of a step in the
            // forward cycle, in macros two apart. The reflected word waits here for the
            // next cycle and takes the coefficient two places on.
            wire [1:0] macro_reflected = macro ^ 2'd2;
            wire [1:0] step_taken = step ^ {tap_stream, 1'b0};
            reg [31:0] word_waiting;

            always @(posedge mac_clock)
                word_waiting <= tap_words_rw[32*macro_reflected +: 32];

            assign operand_word = tap_stream ? word_waiting : tap_words_rw[32*macro +: 32];
            assign operand_weight = coeff_values[16*step_taken +: 16];
        end
    endgenerate

    always @(posedge mac_clock) begin
        word <= operand_word;
        weight <= operand_weight;
    end

    // PARTIAL PRODUCTS
    // The 16 x 16 products are split at the coefficient's middle byte, so the first stage
    // holds two 16 x 8 products and the second stage adds them into the accumulator.
    wire signed [15:0] sample_i = word[31:16];
    wire signed [15:0] sample_q = word[15:0];
    wire signed [8:0]  weight_low = {1'b0, weight[7:0]};
    wire signed [7:0]  weight_high = weight[15:8];

    wire signed [23:0] product_low_i = sample_i * weight_low;
    wire signed [23:0] product_low_q = sample_q * weight_low;
    wire signed [23:0] product_high_i = sample_i * weight_high;
    wire signed [23:0] product_high_q = sample_q * weight_high;

    reg [23:0] partial_low_i;
    reg [23:0] partial_low_q;
    reg [23:0] partial_high_i;
    reg [23:0] partial_high_q;

    always @(posedge mac_clock) begin
        partial_low_i <= product_low_i;
        partial_low_q <= product_low_q;
        partial_high_i <= product_high_i;
        partial_high_q <= product_high_q;
    end

    // ACCUMULATE
    // Two accumulators per component on a loop of two registers, so forward and reflected
    // alternate as the taps do. The newest sum is the unit's output. A stream's first tap
    // finds the waiting register cleared, so that no gate stands in front of the adder.
    reg [33:0] accumulator_i;
    reg [33:0] accumulator_i_waiting;
    reg [33:0] accumulator_q;
    reg [33:0] accumulator_q_waiting;

    wire [33:0] next_i = accumulator_i_waiting + {{10{partial_low_i[23]}}, partial_low_i}
                       + {{2{partial_high_i[23]}}, partial_high_i, 8'd0};
    wire [33:0] next_q = accumulator_q_waiting + {{10{partial_low_q[23]}}, partial_low_q}
                       + {{2{partial_high_q[23]}}, partial_high_q, 8'd0};

    always @(posedge mac_clock) begin
        accumulator_i <= next_i;
        accumulator_i_waiting <= accumulator_i & {34{~tap_clear}};
        accumulator_q <= next_q;
        accumulator_q_waiting <= accumulator_q & {34{~tap_clear}};
    end

    assign sum_i = accumulator_i;
    assign sum_q = accumulator_q;

endmodule
