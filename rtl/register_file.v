// Register file: the clk_adc side of the ring crossing and the register bus to the units.

module register_file (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        run,                // frame_timer, low until the memories are initialised

    input  wire        cross_request,      // on clk_ring
    input  wire        cross_write,        // held while the request is high
    input  wire [11:0] cross_addr,
    input  wire [31:0] cross_wdata,
    output reg         cross_idle,
    output reg         cross_acknowledge,
    output reg  [31:0] cross_rdata,

    output reg         reg_wr,
    output reg         reg_rd,
    output reg  [11:0] reg_addr,
    output reg  [31:0] reg_wdata,
    input  wire [31:0] filter_rdata,
    input  wire [31:0] trip_rdata,
    input  wire [31:0] delay_rdata
);

    localparam [31:0] BLOCK_ID = 32'h5246_0001;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WAIT = 2'd1;
    localparam [1:0] ACK = 2'd2;

    // REQUEST SYNCHRONISER
    wire request;

    sync_bit u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cross_request),
        .q     (request)
    );

    // SEQUENCE
    // armed is cleared by reset, by each start and while the memories initialise, and set by a low request,
    // so a request that was already high when the reset ended is never executed. The ring stop can still
    // forward a request in the cycles before it sees run fall, and that one is left unanswered.
    reg [1:0] state;
    reg [2:0] countdown;
    reg       armed;
    reg       reading;

    wire start = state == IDLE && armed && request;
    wire complete = state == WAIT && countdown == 3'd1;

    // De-embedding words answer on the third cycle after reg_rd, everything else on the first
    wire slow_read = cross_addr[11:8] == 4'h4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            countdown <= 3'd0;
            armed <= 1'b0;
            reading <= 1'b0;
            reg_wr <= 1'b0;
            reg_rd <= 1'b0;
            cross_idle <= 1'b1;
            cross_acknowledge <= 1'b0;
        end else begin
            reg_wr <= start && cross_write;
            reg_rd <= start && !cross_write;

            if (start || !run)
                armed <= 1'b0;
            else if (!request)
                armed <= 1'b1;

            case (state)
                IDLE: begin
                    if (start) begin
                        state <= WAIT;
                        countdown <= slow_read ? 3'd4 : 3'd2;
                        reading <= !cross_write;
                        cross_idle <= 1'b0;
                    end
                end
                WAIT: begin
                    countdown <= countdown - 3'd1;
                    if (complete) begin
                        // A request that fell meanwhile has been given up by the ring stop, so it gets no acknowledge
                        state <= armed ? IDLE : ACK;
                        cross_idle <= armed;
                        cross_acknowledge <= !armed;
                    end
                end
                default: begin
                    if (!request) begin
                        state <= IDLE;
                        cross_idle <= 1'b1;
                        cross_acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // BUS ADDRESS AND DATA
    wire bus_clk;

    clock_gate u_bus_gate (
        .clk       (clk),
        .enable    (start),
        .test_mode (test_mode),
        .gclk      (bus_clk)
    );

    always @(posedge bus_clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_addr <= 12'd0;
            reg_wdata <= 32'd0;
        end else begin
            reg_addr <= cross_addr;
            reg_wdata <= cross_wdata;
        end
    end

    // READ DATA
    // The held read data has no reset, so a clk_adc reset cannot change it while clk_ring samples it.
    wire read_clk;
    wire [31:0] own_rdata = reg_addr == 12'h000 ? BLOCK_ID : 32'd0;

    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (complete && reading),
        .test_mode (test_mode),
        .gclk      (read_clk)
    );

    always @(posedge read_clk)
        cross_rdata <= own_rdata | filter_rdata | trip_rdata | delay_rdata;

endmodule
