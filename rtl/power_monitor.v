// Forward and reflected power over the 10 us and 10 ms windows of each channel.

module power_monitor (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        storage_clear,     // loads the reset values of the storage

    // DECISION PIPELINE
    input  wire [2:0]  fir_channel,
    // Each unit loads registers in only some stages of the shared buses
    // verilator lint_off UNUSEDSIGNAL
    input  wire [12:1] stage_valid,
    input  wire [12:1] stage_clock,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [2:0]  decision_channel,
    input  wire [2:0]  commit_channel,
    input  wire [7:0]  commit_clock,
    input  wire [15:0] forward_power,     // Pf, from E_fir + 8
    input  wire [15:0] reflected_power,   // Pr, from E_fir + 9

    // SHARED MULTIPLIER
    output reg  [15:0] decision_forward_long_limit,
    output reg  [15:0] decision_reflected_long_limit,
    output reg  [13:0] window_span,       // 12,500 + k of the decision, from stage 2
    input  wire [29:0] scaled_product,

    // REGISTER BUS
    input  wire        reg_wr,
    input  wire        reg_rd,
    input  wire [11:0] reg_addr,
    input  wire [15:0] reg_wdata,
    output reg  [31:0] read_data,

    // RESULTS
    output reg  [19:0] forward_short,     // S10 of Pf, from E_fir + 9
    output reg  [28:0] forward_long,      // F of Pf, from E_fir + 9
    output reg  [19:0] reflected_short,   // S10 of Pr, from E_fir + 10
    output reg  [28:0] reflected_long,    // F of Pr, from E_fir + 10
    output wire [8*11-1:0] span_bus,      // k of each channel's last decision
    output wire        cause_forward_short,
    output wire        cause_forward_long,
    output wire        cause_reflected_short,
    output wire        cause_reflected_long
);

    localparam [10:0] BLOCK = 11'd1250;

    // ADDRESS DECODE
    wire        select_channel   = reg_addr[11:8] == 4'h1;
    wire [2:0]  register_channel = reg_addr[7:5];
    wire [4:0]  offset           = reg_addr[4:0];

    // SUB-BLOCK SUMS AFTER THIS SAMPLE, SET BELOW
    reg [25:0] forward_running;
    reg [25:0] reflected_running;
    reg        block_end;

    // CHANNEL REGISTERS AND HISTORIES
    wire [8*16-1:0]  forward_short_limit_bus;
    wire [8*16-1:0]  forward_long_limit_bus;
    wire [8*16-1:0]  reflected_short_limit_bus;
    wire [8*16-1:0]  reflected_long_limit_bus;
    wire [8*192-17:0] forward_history_bus;   // place 7 keeps no oldest word
    wire [8*192-17:0] reflected_history_bus;
    wire [8*26-1:0]   forward_partial_bus;
    wire [8*26-1:0]   reflected_partial_bus;
    wire [8*260-1:0] forward_blocks_bus;
    wire [8*260-1:0] reflected_blocks_bus;

    wire [10:0] span_commit = span_bus[11 * commit_channel +: 11];
    wire [10:0] span_after  = span_commit == BLOCK ? 11'd1 : span_commit + 11'd1;

    // STORAGE INPUTS
    // The storage has no reset. While the memories initialise, its gates stay
    // open and it takes the reset values. The powers and running sums are reset
    // registers that no decision loads before run rises, so only the span and
    // the limits' write data need a mask.
    wire [15:0] limit_data = reg_wdata[15:0] | {16{storage_clear}};
    wire [10:0] span_data  = span_after & {11{~storage_clear}};

    genvar channel;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : g_channel
            wire hit = reg_wr && select_channel && register_channel == channel;
            wire forward_short_clock;
            wire forward_long_clock;
            wire reflected_short_clock;
            wire reflected_long_clock;
            wire block_clock;
            reg [15:0]  forward_short_limit;
            reg [15:0]  forward_long_limit;
            reg [15:0]  reflected_short_limit;
            reg [15:0]  reflected_long_limit;
            reg [10:0]  span;
            reg [25:0]  forward_partial;      // samples of the running sub-block
            reg [25:0]  reflected_partial;
            reg [259:0] forward_blocks;       // B[j-1] in bits 25:0 to B[j-10]
            reg [259:0] reflected_blocks;

            clock_gate u_forward_short_gate (
                .clk (clk), .enable ((hit && offset == 5'h06) || storage_clear), .test_mode (test_mode), .gclk (forward_short_clock)
            );
            clock_gate u_forward_long_gate (
                .clk (clk), .enable ((hit && offset == 5'h07) || storage_clear), .test_mode (test_mode), .gclk (forward_long_clock)
            );
            clock_gate u_reflected_short_gate (
                .clk (clk), .enable ((hit && offset == 5'h08) || storage_clear), .test_mode (test_mode), .gclk (reflected_short_clock)
            );
            clock_gate u_reflected_long_gate (
                .clk (clk), .enable ((hit && offset == 5'h09) || storage_clear), .test_mode (test_mode), .gclk (reflected_long_clock)
            );

            always @(posedge forward_short_clock)
                forward_short_limit <= limit_data;

            always @(posedge forward_long_clock)
                forward_long_limit <= limit_data;

            always @(posedge reflected_short_clock)
                reflected_short_limit <= limit_data;

            always @(posedge reflected_long_clock)
                reflected_long_limit <= limit_data;

            // Loaded once per decision of the channel
            always @(posedge commit_clock[channel]) begin
                span              <= span_data;
                forward_partial   <= block_end ? 26'd0 : forward_running;
                reflected_partial <= block_end ? 26'd0 : reflected_running;
            end

            // Sub-block store, loaded once per 1250 decisions
            clock_gate u_block_gate (
                .clk       (clk),
                .enable    ((stage_valid[12] && commit_channel == channel && block_end) || storage_clear),
                .test_mode (test_mode),
                .gclk      (block_clock)
            );

            always @(posedge block_clock) begin
                forward_blocks   <= {forward_blocks[233:0], forward_running};
                reflected_blocks <= {reflected_blocks[233:0], reflected_running};
            end

            assign forward_short_limit_bus[16 * channel +: 16]   = forward_short_limit;
            assign forward_long_limit_bus[16 * channel +: 16]    = forward_long_limit;
            assign reflected_short_limit_bus[16 * channel +: 16] = reflected_short_limit;
            assign reflected_long_limit_bus[16 * channel +: 16]  = reflected_long_limit;
            assign span_bus[11 * channel +: 11]                  = span;
            assign forward_partial_bus[26 * channel +: 26]       = forward_partial;
            assign reflected_partial_bus[26 * channel +: 26]     = reflected_partial;
            assign forward_blocks_bus[260 * channel +: 260]      = forward_blocks;
            assign reflected_blocks_bus[260 * channel +: 260]    = reflected_blocks;
        end
    endgenerate

    // ROTATING HISTORIES
    // The histories of the eight channels move one place at every commit.
    // Decisions and commits take the channels in turn, so the deciding
    // channel is at place 6 from its E + 2 to its E + 3, and the committing
    // channel leaves place 7 for place 0 with its new sample. The running sums
    // stay with their channel, so that a lost move disturbs no more than the
    // twelve words of the 10 us window.
    wire rotate_clock;

    clock_gate u_rotate_gate (
        .clk       (clk),
        .enable    (stage_valid[12] || storage_clear),
        .test_mode (test_mode),
        .gclk      (rotate_clock)
    );

    genvar place;
    generate
        for (place = 0; place < 7; place = place + 1) begin : g_place
            reg [191:0] forward_history;      // Pf[n-1] in bits 15:0 to Pf[n-12]
            reg [191:0] reflected_history;

            if (place == 0) begin : g_commit
                always @(posedge rotate_clock) begin
                    forward_history   <= {forward_history_bus[192 * 7 +: 176], forward_power};
                    reflected_history <= {reflected_history_bus[192 * 7 +: 176], reflected_power};
                end
            end else begin : g_move
                always @(posedge rotate_clock) begin
                    forward_history   <= forward_history_bus[192 * (place - 1) +: 192];
                    reflected_history <= reflected_history_bus[192 * (place - 1) +: 192];
                end
            end

            assign forward_history_bus[192 * place +: 192]   = forward_history;
            assign reflected_history_bus[192 * place +: 192] = reflected_history;
        end
    endgenerate

    // The channel at place 7 commits next, which drops its oldest word
    reg [175:0] last_forward_history;
    reg [175:0] last_reflected_history;

    always @(posedge rotate_clock) begin
        last_forward_history   <= forward_history_bus[192 * 6 +: 176];
        last_reflected_history <= reflected_history_bus[192 * 6 +: 176];
    end

    assign forward_history_bus[192 * 7 +: 176]   = last_forward_history;
    assign reflected_history_bus[192 * 7 +: 176] = last_reflected_history;

    localparam integer READ_PLACE = 6;

    // READ BACK
    reg [15:0] channel_data;

    always @(*) begin
        case (offset)
            5'h06:   channel_data = forward_short_limit_bus[16 * register_channel +: 16];
            5'h07:   channel_data = forward_long_limit_bus[16 * register_channel +: 16];
            5'h08:   channel_data = reflected_short_limit_bus[16 * register_channel +: 16];
            5'h09:   channel_data = reflected_long_limit_bus[16 * register_channel +: 16];
            default: channel_data = 16'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= 32'd0;
        else if (reg_rd && select_channel)
            read_data <= {16'd0, channel_data};
        else
            read_data <= 32'd0;
    end

    // STAGE 1: LIMITS OF THE DECISION
    reg [15:0] decision_forward_short_limit;
    reg [15:0] decision_reflected_short_limit;

    always @(posedge stage_clock[1] or negedge rst_n) begin
        if (!rst_n) begin
            decision_forward_short_limit   <= 16'd0;
            decision_forward_long_limit    <= 16'd0;
            decision_reflected_short_limit <= 16'd0;
            decision_reflected_long_limit  <= 16'd0;
        end else begin
            decision_forward_short_limit   <= forward_short_limit_bus[16 * fir_channel +: 16];
            decision_forward_long_limit    <= forward_long_limit_bus[16 * fir_channel +: 16];
            decision_reflected_short_limit <= reflected_short_limit_bus[16 * fir_channel +: 16];
            decision_reflected_long_limit  <= reflected_long_limit_bus[16 * fir_channel +: 16];
        end
    end

    // STAGE 2: SPAN OF THE DECISION
    wire [10:0] span_before = span_bus[11 * decision_channel +: 11];
    wire [10:0] span_next   = span_before == BLOCK ? 11'd1 : span_before + 11'd1;

    always @(posedge stage_clock[2] or negedge rst_n) begin
        if (!rst_n)
            window_span <= 14'd0;
        else
            window_span <= 14'd12500 + {3'd0, span_next};
    end

    // STAGE 2: PARTIAL HISTORY SUMS
    // One set of adders takes the forward words at E + 2 and the reflected
    // words at E + 3.
    wire         sum_reflected = stage_valid[2];
    wire         sum_clock;
    wire [191:0] words  = sum_reflected ? reflected_history_bus[192 * READ_PLACE +: 192]
                                        : forward_history_bus[192 * READ_PLACE +: 192];
    wire [259:0] stored = sum_reflected ? reflected_blocks_bus[260 * decision_channel +: 260]
                                        : forward_blocks_bus[260 * decision_channel +: 260];
    wire [25:0]  partial = sum_reflected ? reflected_partial_bus[26 * decision_channel +: 26]
                                         : forward_partial_bus[26 * decision_channel +: 26];

    clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (stage_valid[1] || stage_valid[2]),
        .test_mode (test_mode),
        .gclk      (sum_clock)
    );

    reg [17:0] recent;              // P[n-1] + .. + P[n-6]
    reg [18:0] older;               // 2 (P[n-7] + .. + P[n-11]) + P[n-12]
    reg [27:0] near;                // R + B[j-1] + .. + B[j-5]
    reg [27:0] far;                 // B[j-6] + .. + B[j-10]

    always @(posedge sum_clock) begin
        recent <= {2'd0, words[15:0]} + {2'd0, words[31:16]} + {2'd0, words[47:32]}
                + {2'd0, words[63:48]} + {2'd0, words[79:64]} + {2'd0, words[95:80]};
        older  <= {2'd0, words[111:96], 1'b0} + {2'd0, words[127:112], 1'b0} + {2'd0, words[143:128], 1'b0}
                + {2'd0, words[159:144], 1'b0} + {2'd0, words[175:160], 1'b0} + {3'd0, words[191:176]};
        near   <= {2'd0, partial} + {2'd0, stored[25:0]} + {2'd0, stored[51:26]}
                + {2'd0, stored[77:52]} + {2'd0, stored[103:78]} + {2'd0, stored[129:104]};
        far    <= {2'd0, stored[155:130]} + {2'd0, stored[181:156]} + {2'd0, stored[207:182]}
                + {2'd0, stored[233:208]} + {2'd0, stored[259:234]};
    end

    reg [25:0] forward_previous;    // R before this sample
    reg [20:0] forward_short_bound; // 25 x LIM_FWD_10US
    reg [25:0] reflected_previous;
    reg [20:0] reflected_short_bound;

    always @(posedge stage_clock[2]) begin
        forward_previous      <= forward_partial_bus[26 * decision_channel +: 26];
        forward_short_bound   <= {1'b0, decision_forward_short_limit, 4'd0} + {2'd0, decision_forward_short_limit, 3'd0}
                               + {5'd0, decision_forward_short_limit};
        reflected_previous    <= reflected_partial_bus[26 * decision_channel +: 26];
        reflected_short_bound <= {1'b0, decision_reflected_short_limit, 4'd0} + {2'd0, decision_reflected_short_limit, 3'd0}
                               + {5'd0, decision_reflected_short_limit};
    end

    // STAGE 3: HISTORY SUMS, FORWARD AT E + 3 AND REFLECTED AT E + 4
    reg [19:0] forward_base;          // S10 without Pf[n]
    reg [28:0] forward_total;         // F without Pf[n]
    reg [19:0] reflected_base;
    reg [28:0] reflected_total;

    wire [19:0] base_sum  = {1'b0, recent, 1'b0} + {1'b0, older};
    wire [28:0] total_sum = {1'b0, near} + {1'b0, far};

    always @(posedge stage_clock[3]) begin
        forward_base  <= base_sum;
        forward_total <= total_sum;
    end

    always @(posedge stage_clock[4]) begin
        reflected_base  <= base_sum;
        reflected_total <= total_sum;
    end

    // LONG LIMITS FROM THE SHARED MULTIPLIER
    reg [29:0] reflected_long_bound;  // (12,500 + k) x LIM_REF_10MS, from stage 5
    reg [29:0] forward_long_bound;    // (12,500 + k) x LIM_FWD_10MS, from stage 8

    always @(posedge stage_clock[5])
        reflected_long_bound <= scaled_product;

    always @(posedge stage_clock[8])
        forward_long_bound <= scaled_product;

    // STAGE 9: FORWARD POWER
    // Each limit is tested on the sign of one sum, so that no compare follows the adder.
    wire signed [22:0] forward_short_margin = {3'd0, forward_base} + {6'd0, forward_power, 1'b0}
                                     - {2'd0, forward_short_bound} - 23'd1;
    wire signed [31:0] forward_long_margin  = {3'd0, forward_total} + {16'd0, forward_power}
                                     - {2'd0, forward_long_bound} - 32'd1;

    reg forward_short_over;
    reg forward_long_over;

    always @(posedge stage_clock[9] or negedge rst_n) begin
        if (!rst_n) begin
            forward_short      <= 20'd0;
            forward_long       <= 29'd0;
            forward_running    <= 26'd0;
            forward_short_over <= 1'b0;
            forward_long_over  <= 1'b0;
        end else begin
            forward_short      <= forward_base + {3'd0, forward_power, 1'b0};
            forward_long       <= forward_total + {13'd0, forward_power};
            forward_running    <= forward_previous + {10'd0, forward_power};
            forward_short_over <= forward_short_margin >= 0;
            forward_long_over  <= forward_long_margin >= 0;
        end
    end

    // STAGE 9: END OF SUB-BLOCK FOR THE COMMIT
    always @(posedge stage_clock[9] or negedge rst_n) begin
        if (!rst_n)
            block_end <= 1'b0;
        else
            block_end <= window_span == 14'd12500 + {3'd0, BLOCK};
    end

    // STAGE 10: REFLECTED POWER
    wire signed [22:0] reflected_short_margin = {3'd0, reflected_base} + {6'd0, reflected_power, 1'b0}
                                       - {2'd0, reflected_short_bound} - 23'd1;
    wire signed [31:0] reflected_long_margin  = {3'd0, reflected_total} + {16'd0, reflected_power}
                                       - {2'd0, reflected_long_bound} - 32'd1;

    reg reflected_short_over;
    reg reflected_long_over;

    always @(posedge stage_clock[10] or negedge rst_n) begin
        if (!rst_n) begin
            reflected_short      <= 20'd0;
            reflected_long       <= 29'd0;
            reflected_running    <= 26'd0;
            reflected_short_over <= 1'b0;
            reflected_long_over  <= 1'b0;
        end else begin
            reflected_short      <= reflected_base + {3'd0, reflected_power, 1'b0};
            reflected_long       <= reflected_total + {13'd0, reflected_power};
            reflected_running    <= reflected_previous + {10'd0, reflected_power};
            reflected_short_over <= reflected_short_margin >= 0;
            reflected_long_over  <= reflected_long_margin >= 0;
        end
    end

    assign cause_forward_short   = forward_short_over;
    assign cause_forward_long    = forward_long_over;
    assign cause_reflected_short = reflected_short_over;
    assign cause_reflected_long  = reflected_long_over;

endmodule
