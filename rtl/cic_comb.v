// Time-shared CIC comb of the sixteen streams, with the control of the capture shift.

module cic_comb (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [4:0]  frame_cycle,
    input  wire [23:0] west_low,     // capture of chain 7, streams 7 down to 0
    input  wire [23:0] west_high,
    input  wire [23:0] east_low,     // capture of chain 8, streams 8 up to 15
    input  wire [23:0] east_high,
    output wire        load_low,
    output wire        capture_low,
    output wire        load_high,
    output wire        capture_high,
    output wire [15:0] sample
);

    // CAPTURE CONTROL
    // Low halves are captured after frame cycles 2 and 34 and shift every fourth cycle, and the
    // high halves one cycle later. The decodes are taken one cycle early and registered.
    reg load_low_q;
    reg capture_low_q;
    reg load_high_q;
    reg capture_high_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_low_q <= 1'b0;
            capture_low_q <= 1'b0;
            load_high_q <= 1'b0;
            capture_high_q <= 1'b0;
        end else begin
            load_low_q <= (frame_cycle[1:0] == 2'd1);
            capture_low_q <= (frame_cycle == 5'd1);
            load_high_q <= (frame_cycle[1:0] == 2'd2);
            capture_high_q <= (frame_cycle == 5'd2);
        end
    end

    assign load_low = load_low_q;
    assign capture_low = capture_low_q;
    assign load_high = load_high_q;
    assign capture_high = capture_high_q;

    // INPUT SELECT
    // Each head is read as I then Q, west before east, before the next shift.
    reg [11:0] input_low;
    reg [11:0] input_high;

    always @(posedge clk) begin
        case (frame_cycle[1:0])
            2'd3: input_low <= west_low[23:12];
            2'd0: input_low <= west_low[11:0];
            2'd1: input_low <= east_low[23:12];
            default: input_low <= east_low[11:0];
        endcase
        case (frame_cycle[1:0])
            2'd0: input_high <= west_high[23:12];
            2'd1: input_high <= west_high[11:0];
            2'd2: input_high <= east_high[23:12];
            default: input_high <= east_high[11:0];
        endcase
    end

    // COMB STAGES
    // Each stage subtracts the value of the same stream and component 32 cycles earlier.
    // The delays have no reset. They hold zeros long before sample 0 because the captures
    // of the cleared integrators pass through them from the end of reset.
    reg [383:0] delay1_low;
    reg [383:0] delay1_high;
    reg [383:0] delay2_low;
    reg [383:0] delay2_high;
    reg [383:0] delay3_low;
    reg [383:0] delay3_high;
    reg [11:0]  comb1_low;
    reg [11:0]  comb1_high;
    reg [11:0]  comb2_low;
    reg [11:0]  comb2_high;
    reg [4:0]   comb3_top;  // bits 11 to 7, all that the rounding needs
    reg [11:0]  comb3_high;
    reg         borrow1;
    reg         borrow2;
    reg         borrow3;

    wire [12:0] difference1_low = {1'b0, input_low} - {1'b0, delay1_low[383:372]};
    wire [12:0] difference2_low = {1'b0, comb1_low} - {1'b0, delay2_low[383:372]};
    /* verilator lint_off UNUSEDSIGNAL */
    // Only the borrow and bits 11 to 7 of the last low difference are kept
    wire [12:0] difference3_low = {1'b0, comb2_low} - {1'b0, delay3_low[383:372]};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [11:0] difference1_high = input_high - delay1_high[383:372] - {11'd0, borrow1};
    wire [11:0] difference2_high = comb1_high - delay2_high[383:372] - {11'd0, borrow2};
    wire [11:0] difference3_high = comb2_high - delay3_high[383:372] - {11'd0, borrow3};

    always @(posedge clk) begin
        delay1_low <= {delay1_low[371:0], input_low};
        delay1_high <= {delay1_high[371:0], input_high};
        delay2_low <= {delay2_low[371:0], comb1_low};
        delay2_high <= {delay2_high[371:0], comb1_high};
        delay3_low <= {delay3_low[371:0], comb2_low};
        delay3_high <= {delay3_high[371:0], comb2_high};
        comb1_low <= difference1_low[11:0];
        borrow1 <= difference1_low[12];
        comb1_high <= difference1_high;
        comb2_low <= difference2_low[11:0];
        borrow2 <= difference2_low[12];
        comb2_high <= difference2_high;
        comb3_top <= difference3_low[11:7];
        borrow3 <= difference3_low[12];
        comb3_high <= difference3_high;
    end

    // ROUNDING
    // Adds 128 and keeps bits 23 to 8, again with the carry passed one cycle late.
    wire [4:0] rounded_low = {1'b0, comb3_top[4:1]} + {4'd0, comb3_top[0]};

    reg [3:0]  round_low;
    reg        round_carry;
    reg [3:0]  round_low_delayed;
    reg [11:0] round_high;

    always @(posedge clk) begin
        round_low <= rounded_low[3:0];
        round_carry <= rounded_low[4];
        round_low_delayed <= round_low;
        round_high <= comb3_high + {11'd0, round_carry};
    end

    assign sample = {round_high, round_low_delayed};

endmodule
