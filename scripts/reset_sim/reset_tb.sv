`timescale 1ns / 1ps

module reset_tb #(
    parameter int MAC_UNITS = 0           // 0 for a netlist, whose size is built in
);

    localparam real ADC_PERIOD = 12.5;
    localparam real RING_PERIOD = 100.0;
    localparam real RING_START = 37.3;    // the clocks have no fixed phase
    // The cell models give each flop 1 ns from clock or set to output, so the
    // reset is asserted 5 ns ahead of the next clk_adc edge
    localparam real RESET_AT = 226.25;
    localparam int  RUN_EDGES = 1000;     // clk_adc edges after release

    // The specification's minimum reset lengths
    localparam real ADC_RESET = 4 * ADC_PERIOD;
    localparam real RING_RESET = 2 * RING_PERIOD;

    // Register addresses and the values expected after reset
    localparam logic [11:0] DEEMBED_0 = 12'h400;
    localparam logic [11:0] STATUS = 12'h003;
    localparam logic [31:0] IDENTITY = 32'h4000_0000;
    localparam logic [31:0] STATUS_AFTER_RESET = 32'h0000_07FF;

    // DESIGN
    logic         clk_adc = 1'b0;
    logic         rst_adc_n = 1'b1;
    logic [191:0] adc_data = '0;
    logic [31:0]  cmd_data = '0;
    logic [2:0]   cmd_channel = '0;
    logic         cmd_valid = 1'b0;
    wire  [7:0]   trip_channel;
    wire          trip_global;
    logic         clk_ring = 1'b0;
    logic         rst_ring_n = 1'b1;
    logic         ring_req = 1'b0;
    logic         ring_write = 1'b0;
    logic [11:0]  ring_addr = '0;
    logic [31:0]  ring_wdata = '0;
    wire          ring_ack;
    wire          ring_error;
    wire  [31:0]  ring_rdata;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;

    if (MAC_UNITS > 0) begin : rtl
        rfpm #(.MAC_UNITS(MAC_UNITS)) dut (.*);
    end else begin : netlist
        rfpm dut (.*);
    end

    // CLOCKS AND TRAFFIC
    always #(ADC_PERIOD / 2) clk_adc = !clk_adc;

    initial begin
        #(RING_START);
        forever #(RING_PERIOD / 2) clk_ring = !clk_ring;
    end

    // Known random words on the ADC and command buses in every cycle, reset or not
    always @(negedge clk_adc) begin
        for (int word = 0; word < 6; word++)
            adc_data[32 * word +: 32] <= $urandom;
        cmd_data <= $urandom;
        cmd_channel <= 3'($urandom);
        cmd_valid <= 1'($urandom);
    end

    // OUTPUT CHECKS
    // Each output is sampled at both edges of its clock from the first rising
    // edge after the resets are asserted.
    bit  asserted;
    bit  adc_checking;
    bit  ring_checking;
    int  samples [4];
    int  unknown [4];
    int  wrong [4];
    real first_fault [4] = '{default: -1.0};
    real checked_from [4];
    string names [4] = '{"trip_channel", "trip_global ", "ring_ack    ", "ring_error  "};
    bit  ring_answer_expected;

    function automatic void judge(int index, logic [7:0] value, logic [7:0] expected, bit value_checked);
        if (samples[index] == 0)
            checked_from[index] = $realtime;
        samples[index]++;
        if ($isunknown(value) || (value_checked && value !== expected)) begin
            if ($isunknown(value))
                unknown[index]++;
            else
                wrong[index]++;
            if (first_fault[index] < 0)
                first_fault[index] = $realtime;
        end
    endfunction

    always @(posedge clk_adc)
        if (asserted)
            adc_checking <= 1'b1;

    always @(posedge clk_ring)
        if (asserted)
            ring_checking <= 1'b1;

    always @(clk_adc)
        if (adc_checking || (asserted && clk_adc)) begin
            judge(0, trip_channel, 8'hFF, 1'b1);
            judge(1, trip_global, 1'b1, 1'b1);
        end

    // The answers are held low except while a read of this testbench is open
    always @(clk_ring)
        if (ring_checking || (asserted && clk_ring)) begin
            judge(2, ring_ack, 1'b0, !ring_answer_expected);
            judge(3, ring_error, 1'b0, !ring_answer_expected);
        end

    // RING READ
    int read_faults;

    task automatic ring_read(input logic [11:0] address, input logic [31:0] expected, input string name);
        int waited = 0;
        @(negedge clk_ring);
        ring_addr = address;
        ring_write = 1'b0;
        @(negedge clk_ring);
        ring_req = 1'b1;
        ring_answer_expected = 1'b1;
        while (ring_ack !== 1'b1 && ring_error !== 1'b1 && waited < 80) begin
            @(negedge clk_ring);
            waited++;
        end
        if (ring_ack === 1'b1 && ring_error === 1'b0) begin
            $display("read %s (0x%03h): %08h after %0d clk_ring cycles", name, address, ring_rdata, waited);
            if ($isunknown(ring_rdata)) begin
                $display("  ring_rdata unknown");
                read_faults++;
            end else if (ring_rdata !== expected) begin
                $display("  expected %08h", expected);
                read_faults++;
            end
        end else begin
            $display("read %s (0x%03h): ring_ack %b, ring_error %b after %0d clk_ring cycles", name, address,
                     ring_ack, ring_error, waited);
            read_faults++;
        end
        ring_req = 1'b0;
        waited = 0;
        while ((ring_ack !== 1'b0 || ring_error !== 1'b0) && waited < 8) begin
            @(negedge clk_ring);
            waited++;
        end
        ring_answer_expected = 1'b0;
    endtask

    initial begin
        #(2 * (RESET_AT + RING_RESET + RUN_EDGES * ADC_PERIOD));
        $fatal(1, "reset simulation: time-out");
    end

    // SEQUENCE
    // From an unknown state both resets are asserted together, asynchronously,
    // and each is released after its minimum length.
    initial begin : reset_sequence
        automatic int failures = 0;

        // A run that does not start unknown would prove nothing
        #(RESET_AT);
        if (!$isunknown({trip_channel, trip_global, ring_ack, ring_error})) begin
            $display("every control output is known before the reset, so the state did not start unknown");
            failures++;
        end
        rst_adc_n = 1'b0;
        rst_ring_n = 1'b0;
        asserted = 1'b1;
        #(ADC_RESET);
        rst_adc_n = 1'b1;
        #(RING_RESET - ADC_RESET);
        rst_ring_n = 1'b1;

        // Memory initialisation ends at edge 520 after the release
        repeat (600) @(posedge clk_adc);
        ring_read(DEEMBED_0, IDENTITY, "DEEMBED[0][0][0]");
        ring_read(STATUS, STATUS_AFTER_RESET, "STATUS");
        #(RESET_AT + ADC_RESET + RUN_EDGES * ADC_PERIOD - $realtime);

        $display("output        checked from (ns)  samples  unknown  wrong  first fault (ns)");
        foreach (names[index]) begin
            $display("%s  %17.1f  %7d  %7d  %5d  %16.1f", names[index], checked_from[index], samples[index],
                     unknown[index], wrong[index], first_fault[index]);
            if (samples[index] == 0 || unknown[index] > 0 || wrong[index] > 0)
                failures++;
        end
        failures += read_faults;
        if (failures == 0)
            $display("RESET SIM PASS");
        else begin
            $display("RESET SIM FAIL: %0d faults", failures);
            $error("reset simulation failed");
        end
        $finish;
    end

endmodule
