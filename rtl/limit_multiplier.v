// One wide multiplier for abs(w)^2, the amplitude and phase windows and the 10 ms power limits.

module limit_multiplier (
    input  wire        clk,

    // SCHEDULE
    input  wire [6:1]  stage_valid,     // stage 7 takes the remaining cycles

    // OPERANDS
    input  wire [15:0] command_i_size,  // abs(wI), from stage 1
    input  wire [15:0] command_q_size,  // abs(wQ), from stage 1
    input  wire [31:0] command_square,  // wI^2 from stage 3, abs(w)^2 from stage 4
    input  wire [15:0] forward_limit,   // LIM_FWD_10MS of the decision
    input  wire [15:0] reflected_limit, // LIM_REF_10MS of the decision
    input  wire [13:0] window_span,     // 12,500 + k, from stage 2
    input  wire [15:0] amp_lo,
    input  wire [15:0] amp_hi,
    input  wire [15:0] phase_tan,
    input  wire [32:0] correlation,     // Re, from stage 7

    // SECOND STAGE
    output wire [49:0] product
);

    // OPERAND SCHEDULE
    //   stage 1   abs(wI)^2
    //   stage 2   abs(wQ)^2, added to abs(wI)^2 in the second stage
    //   stage 3   (12,500 + k) LIM_REF_10MS
    //   stage 4   AMP_LO abs(w)^2
    //   stage 5   AMP_HI abs(w)^2
    //   stage 6   (12,500 + k) LIM_FWD_10MS
    //   stage 7   PHASE_TAN Re
    reg [15:0] scale;
    reg [32:0] value;

    always @(*) begin
        if (stage_valid[1]) begin
            scale = command_i_size;
            value = {17'd0, command_i_size};
        end else if (stage_valid[2]) begin
            scale = command_q_size;
            value = {17'd0, command_q_size};
        end else if (stage_valid[3]) begin
            scale = reflected_limit;
            value = {19'd0, window_span};
        end else if (stage_valid[4]) begin
            scale = amp_lo;
            value = {1'b0, command_square};
        end else if (stage_valid[5]) begin
            scale = amp_hi;
            value = {1'b0, command_square};
        end else if (stage_valid[6]) begin
            scale = forward_limit;
            value = {19'd0, window_span};
        end else begin
            scale = phase_tan;
            value = correlation;
        end
    end

    // FIRST STAGE, SPLIT ON THE BYTES OF THE SCALE
    wire signed [32:0] value_signed = value;
    wire signed [8:0]  scale_low    = {1'b0, scale[7:0]};
    wire signed [8:0]  scale_high   = {1'b0, scale[15:8]};

    reg signed [41:0] part_low;
    reg signed [41:0] part_high;

    always @(posedge clk) begin
        part_low  <= value_signed * scale_low;
        part_high <= value_signed * scale_high;
    end

    // SECOND STAGE
    wire [49:0] addend = stage_valid[3] ? {18'd0, command_square} : 50'd0;

    assign product = {part_high, 8'd0} + {{8{part_low[41]}}, part_low} + addend;

endmodule
