// Ring stop: the register ring port on clk_ring and the request side of the crossing to clk_adc.

module ring_stop (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        ring_req,
    input  wire        ring_write,
    input  wire [11:0] ring_addr,
    input  wire [31:0] ring_wdata,
    output reg         ring_ack,
    output reg         ring_error,
    output reg  [31:0] ring_rdata,

    input  wire        adc_ready,          // frame_timer run, on clk_adc
    input  wire        wd_fault,           // watchdog, on clk_ring
    output reg         cross_request,
    output reg         cross_write,
    output reg  [11:0] cross_addr,
    output reg  [31:0] cross_wdata,
    input  wire        cross_idle,         // on clk_adc
    input  wire        cross_acknowledge,  // on clk_adc
    input  wire [31:0] cross_rdata         // held while the acknowledge is high
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] BUSY = 2'd1;
    localparam [1:0] DONE = 2'd2;

    // The forwarding edge is the second after the master raises ring_req, so a count of 61 puts the
    // timeout answer on the 64th edge after the request.
    localparam [5:0] TIMEOUT_LAST = 6'd61;

    // SYNCHRONISERS
    // None has a reset, so that after rst_ring_n they show the real state of the clk_adc side at once,
    // and an access in the first cycle after the reset is neither refused nor taken for an idle side.
    wire adc_running;
    wire adc_idle;
    wire acknowledge;

    sync_bit u_ready_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (adc_ready),
        .q     (adc_running)
    );

    sync_bit u_idle_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (cross_idle),
        .q     (adc_idle)
    );

    sync_bit u_ack_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (cross_acknowledge),
        .q     (acknowledge)
    );

    // REQUEST INPUT
    reg request_in;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            request_in <= 1'b0;
        else
            request_in <= ring_req;
    end

    // DECISIONS
    reg [1:0] state;
    reg [5:0] timer;

    // A request is forwarded only to a clk_adc side that is running, idle and not acknowledging. The idle
    // level is low from the start of an access to the fall of its acknowledge, so a side that clk_adc left
    // in the middle of an access never gets a new one that it could answer with the old acknowledge.
    wire ready = adc_running && !wd_fault;
    wire accept = state == IDLE && request_in && ready && adc_idle && !acknowledge;
    wire refuse = state == IDLE && request_in && !accept;
    wire answered = state == BUSY && acknowledge;
    wire abandon = state == BUSY && !answered && (!adc_running || timer == TIMEOUT_LAST);
    wire drop_answer = state == DONE && !request_in;

    // STATE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            timer <= 6'd0;
            cross_request <= 1'b0;
            ring_ack <= 1'b0;
            ring_error <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    timer <= 6'd0;
                    if (accept) begin
                        state <= BUSY;
                        cross_request <= 1'b1;
                    end else if (refuse) begin
                        state <= DONE;
                        ring_error <= 1'b1;
                    end
                end
                BUSY: begin
                    timer <= timer + 6'd1;
                    if (answered || abandon) begin
                        state <= DONE;
                        cross_request <= 1'b0;
                        ring_ack <= answered;
                        ring_error <= abandon;
                    end
                end
                default: begin
                    if (drop_answer) begin
                        state <= IDLE;
                        ring_ack <= 1'b0;
                        ring_error <= 1'b0;
                    end
                end
            endcase
        end
    end

    // HELD ACCESS
    // Address and data have no reset, so a ring reset cannot change them while clk_adc samples them.
    wire hold_clk;

    clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (accept),
        .test_mode (test_mode),
        .gclk      (hold_clk)
    );

    always @(posedge hold_clk) begin
        cross_write <= ring_write;
        cross_addr <= ring_addr;
        cross_wdata <= ring_wdata;
    end

    // READ DATA
    wire read_clk;
    wire read_answered = answered && !cross_write;

    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_answered),
        .test_mode (test_mode),
        .gclk      (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n)
            ring_rdata <= 32'd0;
        else
            ring_rdata <= cross_rdata;
    end

endmodule
