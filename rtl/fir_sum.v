// Sum of the MAC units' partial sums, rounded and saturated to the FIR outputs of a channel.

module fir_sum #(
    parameter MAC_UNITS = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     test_mode,
    input  wire [34*MAC_UNITS-1:0]  partial_i,
    input  wire [34*MAC_UNITS-1:0]  partial_q,
    input  wire                     hold_load,
    input  wire                     output_load,
    input  wire [2:0]               output_channel,
    input  wire [7:0]               clip_flag,
    output wire                     fir_valid,
    output wire [2:0]               fir_channel,
    output wire [15:0]              fir_fwd_i,
    output wire [15:0]              fir_fwd_q,
    output wire [15:0]              fir_ref_i,
    output wire [15:0]              fir_ref_q,
    output wire                     fir_sat,
    output wire                     fir_clip
);

    // ADDER
    // The rounding constant 2^14 goes in with the partial sums.
    /* verilator lint_off UNUSEDSIGNAL */
    // The bits below the rounding point are not kept
    reg [35:0] total_i;
    reg [35:0] total_q;
    /* verilator lint_on UNUSEDSIGNAL */
    integer    u;

    always @* begin
        total_i = 36'd16384;
        total_q = 36'd16384;
        for (u = 0; u < MAC_UNITS; u = u + 1) begin
            total_i = total_i + {{2{partial_i[34*u+33]}}, partial_i[34*u +: 34]};
            total_q = total_q + {{2{partial_q[34*u+33]}}, partial_q[34*u +: 34]};
        end
    end

    reg [20:0] sum_i;
    reg [20:0] sum_q;

    always @(posedge clk) begin
        sum_i <= total_i[35:15];
        sum_q <= total_q[35:15];
    end

    // SATURATION
    // The low 16 bits are the output, and it saturates unless the top six bits agree.
    wire overflow_i = (sum_i[20:15] != {6{sum_i[20]}});
    wire overflow_q = (sum_q[20:15] != {6{sum_q[20]}});
    wire [15:0] limit_i = {sum_i[20], {15{~sum_i[20]}}};
    wire [15:0] limit_q = {sum_q[20], {15{~sum_q[20]}}};
    wire [15:0] rounded_i = overflow_i ? limit_i : sum_i[15:0];
    wire [15:0] rounded_q = overflow_q ? limit_q : sum_q[15:0];

    // FORWARD HOLD
    // The forward sums leave the adder one cycle before the reflected ones.
    reg  [15:0] hold_i;
    reg  [15:0] hold_q;
    reg         hold_saturated;
    wire        hold_clock;

    clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (hold_load),
        .test_mode (test_mode),
        .gclk      (hold_clock)
    );

    always @(posedge hold_clock) begin
        hold_i <= rounded_i;
        hold_q <= rounded_q;
        hold_saturated <= overflow_i | overflow_q;
    end

    // OUTPUT REGISTERS
    reg  [2:0]  channel;
    reg  [15:0] forward_i;
    reg  [15:0] forward_q;
    reg  [15:0] reflected_i;
    reg  [15:0] reflected_q;
    reg         saturated;
    reg         clipped;
    reg         valid;
    wire        output_clock;

    clock_gate u_output_gate (
        .clk       (clk),
        .enable    (output_load),
        .test_mode (test_mode),
        .gclk      (output_clock)
    );

    always @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            channel <= 3'd0;
            forward_i <= 16'd0;
            forward_q <= 16'd0;
            reflected_i <= 16'd0;
            reflected_q <= 16'd0;
            saturated <= 1'b0;
            clipped <= 1'b0;
        end else begin
            channel <= output_channel;
            forward_i <= hold_i;
            forward_q <= hold_q;
            reflected_i <= rounded_i;
            reflected_q <= rounded_q;
            saturated <= hold_saturated | overflow_i | overflow_q;
            clipped <= clip_flag[output_channel];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid <= 1'b0;
        else
            valid <= output_load;
    end

    assign fir_valid = valid;
    assign fir_channel = channel;
    assign fir_fwd_i = forward_i;
    assign fir_fwd_q = forward_q;
    assign fir_ref_i = reflected_i;
    assign fir_ref_q = reflected_q;
    assign fir_sat = saturated;
    assign fir_clip = clipped;

endmodule
