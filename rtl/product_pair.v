// First stage of a sum or difference of two signed 16-bit products, split on the bytes of the second factors.

module product_pair (
    input  wire               clk,
    input  wire               subtract,  // a0 b0 - a1 b1 in place of a0 b0 + a1 b1
    input  wire signed [15:0] a0,
    input  wire signed [15:0] b0,
    input  wire signed [15:0] a1,
    input  wire signed [15:0] b1,
    output reg  signed [24:0] low,       // a0 b0[7:0] +- a1 b1[7:0]
    output reg  signed [24:0] high       // a0 b0[15:8] +- a1 b1[15:8]
);

    wire signed [8:0]  b0_low  = {1'b0, b0[7:0]};
    wire signed [8:0]  b1_low  = {1'b0, b1[7:0]};
    wire signed [7:0]  b0_high = b0[15:8];
    wire signed [7:0]  b1_high = b1[15:8];

    // The difference uses -a1 b1 = (~a1) b1 + b1, which needs no wider factor
    // and keeps each half one tree of adders.
    wire signed [15:0] a1_term    = a1 ^ {16{subtract}};
    wire signed [24:0] low_carry  = subtract ? {17'd0, b1[7:0]} : 25'sd0;
    wire signed [24:0] high_carry = subtract ? {{17{b1[15]}}, b1[15:8]} : 25'sd0;

    always @(posedge clk) begin
        low  <= a0 * b0_low + a1_term * b1_low + low_carry;
        high <= a0 * b0_high + a1_term * b1_high + high_carry;
    end

endmodule
