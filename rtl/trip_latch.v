// Channel trip latches, clears, restart hold-off and the registered trip pins.

module trip_latch (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // SCHEDULE
    input  wire        run,
    input  wire [15:0] frame_index,
    input  wire        init_done,

    // DECISION PIPELINE
    // Each unit loads registers in only some stages of the shared buses
    // verilator lint_off UNUSEDSIGNAL
    input  wire [12:1] stage_valid,
    input  wire [12:1] stage_clock,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [2:0]  commit_channel,
    input  wire [11:0] causes,           // valid in the cycle before stage 12 loads

    // REGISTER BUS
    input  wire        reg_wr,
    input  wire        reg_rd,
    input  wire [11:0] reg_addr,
    input  wire [13:0] reg_wdata,
    input  wire        window_refused,   // coefficient write before initialisation
    output reg  [31:0] read_data,
    output reg         reg_refused,

    // TRIP OUTPUTS
    input  wire        wd_fault,
    output reg  [7:0]  trip_channel,
    output reg         trip_global
);

    localparam [13:0] HOLDOFF_RESET = 14'd12500;

    // ADDRESS DECODE
    wire        select_channel   = reg_addr[11:8] == 4'h1;
    wire [2:0]  register_channel = reg_addr[7:5];
    wire        arm_write        = reg_wr && reg_addr == 12'h001;
    wire        clear_write      = reg_wr && reg_addr == 12'h002;
    wire        holdoff_write    = reg_wr && reg_addr == 12'h004;
    wire        cause_write      = reg_wr && select_channel && reg_addr[4:0] == 5'h18;

    // WATCHDOG SET
    // The watchdog's fault asserts the set at once and is released on the
    // second clk_adc edge after it falls.
    wire watchdog_clear_n;
    wire set_n = rst_n && watchdog_clear_n;

    reset_sync u_watchdog_sync (
        .clk       (clk),
        .rst_n_in  (!wd_fault),
        .test_mode (test_mode),
        .rst_n_out (watchdog_clear_n)
    );

    // The set can assert inside the setup window of any edge, so the registers
    // that it does not set see it only through this synchroniser, two or three
    // edges late, and read the latch copy below, never the latches themselves.
    wire set_seen;

    sync_bit u_set_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (!watchdog_clear_n),
        .q     (set_seen)
    );

    // ARM AND HOLDOFF
    reg  [7:0]  arm;
    reg  [13:0] holdoff;
    wire        arm_clock;
    wire        holdoff_clock;
    wire        holdoff_accept = holdoff_write && arm == 8'd0;

    clock_gate u_arm_gate (
        .clk       (clk),
        .enable    (arm_write),
        .test_mode (test_mode),
        .gclk      (arm_clock)
    );

    clock_gate u_holdoff_gate (
        .clk       (clk),
        .enable    (holdoff_accept),
        .test_mode (test_mode),
        .gclk      (holdoff_clock)
    );

    always @(posedge arm_clock or negedge rst_n) begin
        if (!rst_n)
            arm <= 8'd0;
        else
            arm <= reg_wdata[7:0];
    end

    always @(posedge holdoff_clock or negedge rst_n) begin
        if (!rst_n)
            holdoff <= HOLDOFF_RESET;
        else
            holdoff <= reg_wdata[13:0];
    end

    // RESTART HOLD-OFF
    // Frames count from frame 0, and the hold-off never restarts once it has ended.
    reg         holdoff_done;
    reg  [13:0] holdoff_left;
    wire [15:0] frames  = run ? frame_index : 16'd0;
    wire        expired = holdoff_done || frames >= {2'd0, holdoff};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holdoff_done <= 1'b0;
            holdoff_left <= HOLDOFF_RESET;
        end else begin
            holdoff_done <= holdoff_done || (run && frame_index >= {2'd0, holdoff});
            holdoff_left <= expired ? 14'd0 : holdoff - frames[13:0];
        end
    end

    // DECISION RESULT
    reg  [11:0] decision_causes;

    always @(posedge stage_clock[12] or negedge rst_n) begin
        if (!rst_n)
            decision_causes <= 12'd0;
        else
            decision_causes <= causes;
    end

    wire       violation = decision_causes != 12'd0;
    wire [7:0] commit_hit = stage_valid[12] ? (8'd1 << commit_channel) : 8'd0;

    // CLEARS
    // A decision of the channel in the same cycle counts as its most recent one.
    reg  [7:0] last_clean;
    wire [7:0] clean        = (commit_hit & {8{!violation}}) | (~commit_hit & last_clean);
    wire [7:0] clear_ask    = clear_write ? reg_wdata[7:0] : 8'd0;
    wire [7:0] clear_accept = clear_ask & arm & clean & {8{holdoff_done && !set_seen}};
    wire       clear_refused   = clear_ask != clear_accept;
    wire       holdoff_refused = holdoff_write && !holdoff_accept;
    wire       refused_now     = clear_refused || holdoff_refused || window_refused;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            last_clean <= 8'd0;
        else
            last_clean <= clean;
    end

    // CHANNEL LATCHES
    // The latches behind the pins take the set at once. The copy that the
    // logic reads sees it through the synchroniser, which holds it until two
    // edges after the release, so both are equal from the release on.
    reg  [7:0] latch;
    reg  [7:0] latch_state;
    wire [7:0] latch_seen = latch_state | {8{set_seen}};
    wire [7:0] latch_next = ~arm | (commit_hit & {8{violation}}) | (latch_seen & ~clear_accept);

    always @(posedge clk or negedge set_n) begin
        if (!set_n)
            latch <= 8'hff;
        else
            latch <= latch_next;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            latch_state <= 8'hff;
        else
            latch_state <= latch_next;
    end

    // TRIP PINS
    always @(posedge clk or negedge set_n) begin
        if (!set_n) begin
            trip_channel <= 8'hff;
            trip_global  <= 1'b1;
        end else begin
            trip_channel <= latch;
            trip_global  <= arm == 8'd0 || (arm & latch) != 8'd0 || !init_done;
        end
    end

    // The global pin as the status reads it
    reg global_state;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            global_state <= 1'b1;
        else
            global_state <= arm == 8'd0 || (arm & latch_seen) != 8'd0 || !init_done;
    end

    // CAUSES SINCE CLEARED
    wire [8*12-1:0] cause_bus;

    genvar channel;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : g_channel
            reg  [11:0] recorded;
            wire [11:0] erase = (cause_write && register_channel == channel) ? reg_wdata[11:0] : 12'd0;
            wire [11:0] fresh = commit_hit[channel] ? decision_causes : 12'd0;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    recorded <= 12'd0;
                else
                    recorded <= (recorded & ~erase) | fresh;
            end

            assign cause_bus[12 * channel +: 12] = recorded;
        end
    endgenerate

    // FIRST TRIP
    reg        first_valid;
    reg [2:0]  first_channel;
    reg [11:0] first_causes;
    wire       first_erase  = clear_write && reg_wdata[8];
    // Only a violation that sets a clear latch is a trip; one on a latch already set is not recorded
    wire       first_record = stage_valid[12] && violation && arm[commit_channel] && !latch_seen[commit_channel]
                           && (!first_valid || first_erase);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid   <= 1'b0;
            first_channel <= 3'd0;
            first_causes  <= 12'd0;
        end else if (first_record) begin
            first_valid   <= 1'b1;
            first_channel <= commit_channel;
            first_causes  <= decision_causes;
        end else if (first_erase) begin
            first_valid   <= 1'b0;
            first_channel <= 3'd0;
            first_causes  <= 12'd0;
        end
    end

    // REFUSALS
    reg refused;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refused     <= 1'b0;
            reg_refused <= 1'b0;
        end else begin
            refused     <= refused_now || (refused && !(clear_write && reg_wdata[9]));
            reg_refused <= refused_now;
        end
    end

    // READ BACK
    wire [31:0] status  = {19'd0, refused, set_seen, !holdoff_done, init_done, global_state || set_seen, latch_seen};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= 32'd0;
        else if (!reg_rd)
            read_data <= 32'd0;
        else if (select_channel && reg_addr[4:0] == 5'h18)
            read_data <= {20'd0, cause_bus[12 * register_channel +: 12]};
        else begin
            case (reg_addr)
                12'h001: read_data <= {24'd0, arm};
                12'h003: read_data <= status;
                12'h004: read_data <= {18'd0, holdoff};
                12'h005: read_data <= {18'd0, holdoff_left};
                12'h008: read_data <= {first_valid, 12'd0, first_channel, 4'd0, first_causes};
                default: read_data <= 32'd0;
            endcase
        end
    end

endmodule
