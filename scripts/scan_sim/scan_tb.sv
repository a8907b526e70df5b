`timescale 1ns / 1ps

module scan_tb;

    localparam int  CHAINS = 8;
    localparam real PERIOD = 50.0;       // 20 MHz shift clock
    localparam int  GAP = 64;            // zeros ahead of the walking one
    localparam int  TAIL = 64;           // cycles observed after the walking one is due

    // DESIGN
    logic         clk_adc = 1'b0;
    logic         clk_ring = 1'b0;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;
    wire  [7:0]   trip_channel;
    wire          trip_global;
    wire          ring_ack;
    wire          ring_error;
    wire  [31:0]  ring_rdata;

    rfpm dut (
        .clk_adc      (clk_adc),
        .rst_adc_n    (1'b1),
        .adc_data     (192'd0),
        .cmd_data     (32'd0),
        .cmd_channel  (3'd0),
        .cmd_valid    (1'b0),
        .trip_channel (trip_channel),
        .trip_global  (trip_global),
        .clk_ring     (clk_ring),
        .rst_ring_n   (1'b1),
        .ring_req     (1'b0),
        .ring_write   (1'b0),
        .ring_addr    (12'd0),
        .ring_wdata   (32'd0),
        .ring_ack     (ring_ack),
        .ring_error   (ring_error),
        .ring_rdata   (ring_rdata),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // CHAIN LENGTHS FROM THE NETLIST
    int length [CHAINS];
    bit invert [CHAINS];
    int seed;

    task automatic read_chains();
        int chains;
        if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
            $fatal(1, "expected +chains=%0d", CHAINS);
        for (int k = 0; k < CHAINS; k++) begin
            int value;
            if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1)
                $fatal(1, "no +length%0d", k);
            if (!$value$plusargs($sformatf("invert%0d=%%d", k), value))
                $fatal(1, "no +invert%0d", k);
            invert[k] = value != 0;
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
    endtask

    // PATTERN
    // A pseudo-random run as long as the longest chain, then GAP zeros, a
    // single one and zeros until it has left every chain.
    bit stream [CHAINS][$];
    int walking_at;
    int cycles [CHAINS];

    function automatic bit next_random(ref bit [31:0] state);
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        return state[0];
    endfunction

    task automatic build_patterns();
        int longest = 0;
        foreach (length[k])
            longest = length[k] > longest ? length[k] : longest;
        walking_at = longest + GAP;
        for (int k = 0; k < CHAINS; k++) begin
            bit [31:0] state = 32'h1 + 32'(seed) * 32'h9E37_79B9 + 32'(k) * 32'h0101_0101;
            cycles[k] = walking_at + 1 + length[k] + TAIL;
            for (int n = 0; n < cycles[k]; n++)
                stream[k].push_back(n < longest ? next_random(state) : n == walking_at);
        end
    endtask

    // OBSERVATION
    // Before shift edge n the last flop holds the bit that entered at edge n - length.
    int compared [CHAINS];
    int mismatches [CHAINS];
    int unknown [CHAINS];
    int first_mismatch [CHAINS] = '{default: -1};
    int measured [CHAINS] = '{default: -1};
    int zero_run [CHAINS];

    function automatic void shift_step(int k, int n);
        logic seen = scan_out[k] ^ invert[k];
        if (n >= length[k]) begin
            logic expected = stream[k][n - length[k]];
            compared[k]++;
            if ($isunknown(seen))
                unknown[k]++;
            if (seen !== expected) begin
                if (mismatches[k] == 0)
                    first_mismatch[k] = n;
                mismatches[k]++;
            end
        end

        // The walking one gives the length without the expected value
        if (seen === 1'b0)
            zero_run[k]++;
        else begin
            if (seen === 1'b1 && zero_run[k] >= GAP && measured[k] < 0)
                measured[k] = n - walking_at;
            zero_run[k] = 0;
        end

        if (n < cycles[k])
            scan_in[k] = stream[k][n];
    endfunction

    // SHIFT
    // clk_ring lags clk_adc by a quarter period, so a flop of the other clock
    // in a chain would pass a bit on twice in one cycle or hold it back.
    int adc_cycles;

    initial begin : shift
        automatic int failures = 0;
        read_chains();
        build_patterns();
        for (int k = 1; k < CHAINS; k++)
            adc_cycles = cycles[k] > adc_cycles ? cycles[k] : adc_cycles;

        fork
            for (int n = 0; n <= adc_cycles; n++) begin
                #(PERIOD / 4);
                for (int k = 1; k < CHAINS; k++)
                    if (n <= cycles[k])
                        shift_step(k, n);
                #(PERIOD / 4) clk_adc = 1'b1;
                #(PERIOD / 2) clk_adc = 1'b0;
            end
            begin
                #(PERIOD / 4);
                for (int n = 0; n <= cycles[0]; n++) begin
                    #(PERIOD / 4);
                    shift_step(0, n);
                    #(PERIOD / 4) clk_ring = 1'b1;
                    #(PERIOD / 2) clk_ring = 1'b0;
                end
            end
        join

        // RESULTS
        $display("chain  clock     length  measured  compared  mismatches  unknown  first mismatch");
        for (int k = 0; k < CHAINS; k++) begin
            $display("%5d  %s  %6d  %8d  %8d  %10d  %7d  %14d", k, k == 0 ? "clk_ring" : "clk_adc ",
                     length[k], measured[k], compared[k], mismatches[k], unknown[k], first_mismatch[k]);
            if (mismatches[k] != 0 || measured[k] != length[k] || compared[k] == 0)
                failures++;
        end
        $display("shift cycles %0d on clk_adc and %0d on clk_ring, seed %0d", adc_cycles, cycles[0], seed);
        if (failures == 0)
            $display("SCAN SHIFT PASS");
        else begin
            $display("SCAN SHIFT FAIL: %0d chains", failures);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
