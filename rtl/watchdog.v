// Watchdog: reports a stopped clk_adc when its heartbeat stops toggling.

module watchdog (
    input  wire clk,        // clk_ring
    input  wire rst_n,
    input  wire test_mode,
    input  wire heartbeat,  // on clk_adc
    output wire wd_fault
);

    localparam [4:0] LIMIT = 5'd16;

    // HEARTBEAT SYNCHRONISER
    wire beat;

    sync_bit u_heartbeat_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (heartbeat),
        .q     (beat)
    );

    // CYCLES SINCE THE LAST TOGGLE
    reg       beat_last;
    reg [4:0] count;
    reg       fault;

    wire toggle = beat != beat_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_last <= 1'b0;
            count <= 5'd0;
            fault <= 1'b0;
        end else begin
            beat_last <= beat;
            if (test_mode || toggle) begin
                count <= 5'd0;
                fault <= 1'b0;
            end else begin
                if (count != LIMIT)
                    count <= count + 5'd1;
                if (count == LIMIT - 5'd1)
                    fault <= 1'b1;
            end
        end
    end

    // Scan shift loads the fault flop with arbitrary data, so test_mode also masks it after the flop to keep
    // the trip latches' asynchronous set quiet.
    assign wd_fault = fault && !test_mode;

endmodule
