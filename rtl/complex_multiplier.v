// One complex multiplier shared by the de-embedding products and the compare's squares and correlation.

module complex_multiplier (
    input  wire        clk,

    // SCHEDULE
    // Stages 1 and 3 take the remaining cycles, so stage 3 goes unread
    // verilator lint_off UNUSEDSIGNAL
    input  wire [7:2]  stage_valid,
    // verilator lint_on UNUSEDSIGNAL

    // OPERANDS, EACH {I, Q}
    input  wire [31:0] coefficient,     // matrix word of stages 1 to 4
    input  wire [31:0] forward,
    input  wire [31:0] reverse,
    input  wire [31:0] command,
    input  wire [31:0] incident,
    input  wire [31:0] reflected,

    // SECOND STAGE
    input  wire [33:0] addend_real,
    input  wire [33:0] addend_imag,
    output wire [33:0] product_real,
    output wire [33:0] product_imag
);

    // OPERAND SCHEDULE
    // The first stage runs one product in seven cycles of a channel's 8-cycle slot:
    //   stages 1 to 4   m00 f, m01 r, m10 f, m11 r
    //   stage 5         a against w    conj(w) a
    //   stage 6         abs(a)^2       conj(a) a
    //   stage 7         abs(b)^2       conj(b) b
    reg [31:0] left;
    reg [31:0] right;
    reg        conjugate;

    always @(*) begin
        if (stage_valid[2] || stage_valid[4]) begin
            left      = coefficient;
            right     = reverse;
            conjugate = 1'b0;
        end else if (stage_valid[5]) begin
            left      = command;
            right     = incident;
            conjugate = 1'b1;
        end else if (stage_valid[6]) begin
            left      = incident;
            right     = incident;
            conjugate = 1'b1;
        end else if (stage_valid[7]) begin
            left      = reflected;
            right     = reflected;
            conjugate = 1'b1;
        end else begin
            left      = coefficient;
            right     = forward;
            conjugate = 1'b0;
        end
    end

    // FIRST STAGE
    // (x + jy)(u + jv) is xu - yv + j(xv + yu), and conj(x + jy)(u + jv) is xu + yv + j(xv - yu).
    wire signed [24:0] real_low;
    wire signed [24:0] real_high;
    wire signed [24:0] imag_low;
    wire signed [24:0] imag_high;

    product_pair u_real (
        .clk      (clk),
        .subtract (!conjugate),
        .a0       (left[31:16]),
        .b0       (right[31:16]),
        .a1       (left[15:0]),
        .b1       (right[15:0]),
        .low      (real_low),
        .high     (real_high)
    );

    product_pair u_imag (
        .clk      (clk),
        .subtract (conjugate),
        .a0       (left[31:16]),
        .b0       (right[15:0]),
        .a1       (left[15:0]),
        .b1       (right[31:16]),
        .low      (imag_low),
        .high     (imag_high)
    );

    // SECOND STAGE
    assign product_real = {real_high[24], real_high, 8'd0} + {{9{real_low[24]}}, real_low} + addend_real;
    assign product_imag = {imag_high[24], imag_high, 8'd0} + {{9{imag_low[24]}}, imag_low} + addend_imag;

endmodule
