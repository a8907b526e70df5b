// Unit testbench of the top's wiring: ring access to every unit, command alignment and the watchdog's trip.

`timescale 1ps/1ps

module top_tb;

    parameter MAC_UNITS = 4;

    localparam integer ADC_HALF = 6250;
    localparam integer RING_HALF = 50013;
    localparam integer RING_PERIOD = 2 * RING_HALF;

    reg clk_adc = 1'b0;
    reg clk_ring = 1'b0;
    reg adc_clock_on = 1'b1;
    time last_adc_edge = 0;

    always begin
        #ADC_HALF;
        if (adc_clock_on)
            clk_adc = !clk_adc;
        else
            clk_adc = 1'b0;
    end

    always @(posedge clk_adc)
        last_adc_edge = $time;

    initial begin
        #3217;
        forever #RING_HALF clk_ring = !clk_ring;
    end

    // DESIGN
    reg         rst_adc_n = 1'b1;
    reg         rst_ring_n = 1'b1;
    reg [191:0] adc_data = 192'd0;
    reg [31:0]  cmd_data = 32'd0;
    reg [2:0]   cmd_channel = 3'd0;
    reg         cmd_valid = 1'b0;
    reg         ring_req = 1'b0;
    reg         ring_write = 1'b0;
    reg [11:0]  ring_addr = 12'd0;
    reg [31:0]  ring_wdata = 32'd0;
    wire [7:0]  trip_channel;
    wire        trip_global;
    wire        ring_ack;
    wire        ring_error;
    wire [31:0] ring_rdata;
    wire [7:0]  scan_out;

    rfpm #(.MAC_UNITS(MAC_UNITS)) u_rfpm (
        .clk_adc (clk_adc), .rst_adc_n (rst_adc_n), .adc_data (adc_data),
        .cmd_data (cmd_data), .cmd_channel (cmd_channel), .cmd_valid (cmd_valid),
        .trip_channel (trip_channel), .trip_global (trip_global),
        .clk_ring (clk_ring), .rst_ring_n (rst_ring_n),
        .ring_req (ring_req), .ring_write (ring_write), .ring_addr (ring_addr), .ring_wdata (ring_wdata),
        .ring_ack (ring_ack), .ring_error (ring_error), .ring_rdata (ring_rdata),
        .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out (scan_out)
    );

    integer errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        $error("%0t: %s", $time, message);
    endtask

    // COMMAND ALIGNMENT
    // The command word of a decision must come in the cycle of the filter chain's fir_valid for it
    integer aligned = 0;

    always @(negedge clk_adc) begin
        if (u_rfpm.rst_adc_sync_n && u_rfpm.fir_valid !== u_rfpm.cmd_w_valid)
            fail($sformatf("fir_valid %b and cmd_w_valid %b", u_rfpm.fir_valid, u_rfpm.cmd_w_valid));
        if (u_rfpm.fir_valid === 1'b1 && u_rfpm.cmd_w_valid === 1'b1) begin
            aligned = aligned + 1;
            if (u_rfpm.fir_channel !== u_rfpm.cmd_w_channel)
                fail($sformatf("fir_channel %0d and cmd_w_channel %0d", u_rfpm.fir_channel, u_rfpm.cmd_w_channel));
        end
    end

    // RING MASTER
    task automatic ring_access(input bit write, input [11:0] address, input [31:0] data, output bit acked,
                               output [31:0] rdata);
        @(posedge clk_ring);
        #1;
        ring_write = write;
        ring_addr = address;
        ring_wdata = data;
        ring_req = 1'b1;
        @(posedge clk_ring);
        while (!ring_ack && !ring_error)
            @(posedge clk_ring);
        acked = ring_ack;
        rdata = ring_rdata;
        #1;
        ring_req = 1'b0;
        @(posedge clk_ring);
        while (ring_ack || ring_error)
            @(posedge clk_ring);
    endtask

    task automatic write_register(input [11:0] address, input [31:0] data);
        bit acked;
        reg [31:0] rdata;
        ring_access(1'b1, address, data, acked, rdata);
        if (!acked)
            fail($sformatf("write to %h not acknowledged", address));
    endtask

    task automatic check_register(input [11:0] address, input [31:0] mask, input [31:0] expected);
        bit acked;
        reg [31:0] rdata;
        ring_access(1'b0, address, 32'd0, acked, rdata);
        if (!acked)
            fail($sformatf("read of %h not acknowledged", address));
        else if ((rdata & mask) !== expected)
            fail($sformatf("read of %h gave %h, expected %h under %h", address, rdata, expected, mask));
    endtask

    task automatic wait_ready();
        bit acked;
        reg [31:0] rdata;
        acked = 1'b0;
        while (!acked)
            ring_access(1'b0, 12'h000, 32'd0, acked, rdata);
    endtask

    // MAIN
    time stop_at;

    // The resets are applied after a few cycles of both clocks, so that the reset synchronisers' outputs
    // fall rather than start low. Under a simulator that starts registers at zero, registers on a gated clock
    // would otherwise never see their reset.
    initial begin
        #(3 * RING_PERIOD);
        rst_adc_n = 1'b0;
        rst_ring_n = 1'b0;
        #(4 * RING_PERIOD);
        if (trip_global !== 1'b1 || trip_channel !== 8'hFF)
            fail("trip outputs not high in reset");
        rst_adc_n = 1'b1;
        rst_ring_n = 1'b1;
        wait_ready();

        // One register of each unit and the command delay
        check_register(12'h000, 32'hFFFF_FFFF, 32'h5246_0001);
        check_register(12'h004, 32'h0000_3FFF, 32'h0000_30D4);
        check_register(12'h007, 32'hFFFF_FFFF, 32'h0000_FFFF);
        check_register(12'h102, 32'hFFFF_FFFF, 32'h0000_FFFF);
        check_register(12'h400, 32'hFFFF_FFFF, 32'h4000_0000);
        check_register(12'h800, 32'hFFFF_FFFF, 32'h0000_0000);
        for (int c = 0; c < 8; c++)
            write_register(12'h100 + 32 * c, 32'hFFFF_FF00 | (3 * c + 1));
        for (int c = 0; c < 8; c++)
            check_register(12'h100 + 32 * c, 32'hFFFF_FFFF, 3 * c + 1);
        write_register(12'h020, 32'h0000_1234);
        check_register(12'h020, 32'hFFFF_FFFF, 32'h0000_1234);

        // Clean decisions on every channel: a command floor above the zero command, so only the floor check runs
        write_register(12'h004, 32'd1);
        for (int c = 0; c < 8; c++)
            write_register(12'h104 + 32 * c, 32'd1);
        write_register(12'h001, 32'h0000_00FF);
        repeat (40 * 64) @(posedge clk_adc);
        write_register(12'h002, 32'h0000_00FF);
        repeat (4 * 64) @(posedge clk_adc);
        if (trip_channel !== 8'h00 || trip_global !== 1'b0)
            fail($sformatf("trip outputs %b %b after arming and clearing", trip_channel, trip_global));

        // The watchdog sets every trip output while clk_adc is stopped
        adc_clock_on = 1'b0;
        stop_at = last_adc_edge;
        wait (trip_global === 1'b1 && trip_channel === 8'hFF);
        if ($time - stop_at > 2000000)
            fail($sformatf("trip outputs high %0t after clk_adc stopped", $time - stop_at));
        $display("  trip outputs high %0t ps after the last clk_adc edge", $time - stop_at);
        adc_clock_on = 1'b1;
        wait_ready();
        check_register(12'h003, 32'h0000_00FF, 32'h0000_00FF);

        $display("  %0d decisions with the command word aligned", aligned);
        if (aligned < 8 * 40)
            fail("too few decisions");
        if (errors == 0)
            $display("PASS top_tb MAC_UNITS=%0d", MAC_UNITS);
        else
            $display("FAIL top_tb MAC_UNITS=%0d: %0d errors", MAC_UNITS, errors);
        $finish;
    end

endmodule
