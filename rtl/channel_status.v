// Decision counts, coherent snapshots and decision spacing for the register ring.

module channel_status (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        storage_clear,    // loads the reset values of the status

    // DECISION PIPELINE
    input  wire        fir_valid,
    input  wire [2:0]  fir_channel,
    input  wire [2:0]  commit_channel,
    input  wire [7:0]  commit_clock,
    input  wire [31:0] incident,
    input  wire [31:0] reflected,
    input  wire [19:0] forward_short,
    input  wire [28:0] forward_long,
    input  wire [19:0] reflected_short,
    input  wire [28:0] reflected_long,
    input  wire [8*11-1:0] span_bus,

    // REGISTER BUS
    input  wire        reg_wr,
    input  wire        reg_rd,
    input  wire [11:0] reg_addr,
    input  wire        interval_erase,   // bit 10 of the write data
    output reg  [31:0] read_data
);

    // ADDRESS DECODE
    wire       select_channel   = reg_addr[11:8] == 4'h1;
    wire [2:0] register_channel = reg_addr[7:5];
    wire [4:0] offset           = reg_addr[4:0];
    wire       samples_read     = reg_rd && select_channel && offset == 5'h10;

    // LIVE STATUS AND SNAPSHOTS
    localparam WIDTH = 32 + 32 + 20 + 29 + 20 + 29;

    // The status registers have no reset. While the memories initialise, the
    // commit and snapshot gates stay open. The decision's results are reset
    // registers that no decision loads before run rises, so they carry zeros then.
    wire [WIDTH-1:0] decision = {incident, reflected, forward_short, forward_long, reflected_short, reflected_long};

    wire [8*32-1:0]          samples_bus;
    wire [8*(WIDTH+11)-1:0]  snapshot_bus;
    wire [31:0]              samples_after = samples_bus[32 * commit_channel +: 32] + 32'd1;
    wire [31:0]              samples_data  = samples_after & {32{~storage_clear}};

    genvar channel;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : g_channel
            reg  [31:0]       samples;
            reg  [WIDTH-1:0]  latest;
            reg  [WIDTH+10:0] snapshot;
            wire              snapshot_clock;

            // Loaded at the commit of each decision of the channel
            always @(posedge commit_clock[channel]) begin
                samples <= samples_data;
                latest  <= decision;
            end

            clock_gate u_snapshot_gate (
                .clk       (clk),
                .enable    ((samples_read && register_channel == channel) || storage_clear),
                .test_mode (test_mode),
                .gclk      (snapshot_clock)
            );

            always @(posedge snapshot_clock)
                snapshot <= {latest, span_bus[11 * channel +: 11]};

            assign samples_bus[32 * channel +: 32] = samples;
            assign snapshot_bus[(WIDTH + 11) * channel +: WIDTH + 11] = snapshot;
        end
    endgenerate

    // DECISION SPACING
    // Each channel counts clk_adc cycles since its last decision, 0 before its first.
    reg  [7:0]     max_interval;
    wire [8*8-1:0] interval_bus;
    wire [7:0]     interval = interval_bus[8 * fir_channel +: 8];
    wire           interval_clear = reg_wr && reg_addr == 12'h002 && interval_erase;
    wire           interval_seen  = fir_valid && interval != 8'd0;

    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : g_spacing
            reg [7:0] count;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    count <= 8'd0;
                else if (fir_valid && fir_channel == channel)
                    count <= 8'd1;
                else if (count != 8'd0 && count != 8'd255)
                    count <= count + 8'd1;
            end

            assign interval_bus[8 * channel +: 8] = count;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            max_interval <= 8'd0;
        else if (interval_seen && (interval > max_interval || interval_clear))
            max_interval <= interval;
        else if (interval_clear)
            max_interval <= 8'd0;
    end

    // READ BACK
    wire [WIDTH+10:0] snapshot = snapshot_bus[(WIDTH + 11) * register_channel +: WIDTH + 11];
    wire [31:0] snap_incident        = snapshot[WIDTH+10 -: 32];
    wire [31:0] snap_reflected       = snapshot[WIDTH-22 -: 32];
    wire [19:0] snap_forward_short   = snapshot[WIDTH-54 -: 20];
    wire [28:0] snap_forward_long    = snapshot[WIDTH-74 -: 29];
    wire [19:0] snap_reflected_short = snapshot[WIDTH-103 -: 20];
    wire [28:0] snap_reflected_long  = snapshot[WIDTH-123 -: 29];
    wire [10:0] snap_span            = snapshot[10:0];
    reg  [31:0] channel_data;

    always @(*) begin
        case (offset)
            5'h10:   channel_data = samples_bus[32 * register_channel +: 32];
            5'h11:   channel_data = snap_incident;
            5'h12:   channel_data = snap_reflected;
            5'h13:   channel_data = {12'd0, snap_forward_short};
            5'h14:   channel_data = {3'd0, snap_forward_long};
            5'h15:   channel_data = {12'd0, snap_reflected_short};
            5'h16:   channel_data = {3'd0, snap_reflected_long};
            5'h17:   channel_data = {21'd0, snap_span};
            default: channel_data = 32'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= 32'd0;
        else if (reg_rd && select_channel)
            read_data <= channel_data;
        else if (reg_rd && reg_addr == 12'h009)
            read_data <= {24'd0, max_interval};
        else
            read_data <= 32'd0;
    end

endmodule
