// Unit testbench of the command delay against the interface's sample timing.

`timescale 1ps/1ps

module delay_tb;

    localparam integer ADC_HALF = 6250;
    localparam integer FRAMES = 640;

    reg clk = 1'b0;

    always #ADC_HALF clk = !clk;

    // DESIGN
    reg rst_adc_n = 1'b1;
    reg test_mode = 1'b0;
    reg [31:0] cmd_data = 32'd0;
    reg [2:0]  cmd_channel = 3'd0;
    reg        cmd_valid = 1'b0;
    reg        reg_wr = 1'b0;
    reg        reg_rd = 1'b0;
    reg [11:0] reg_addr = 12'd0;
    reg [31:0] reg_wdata = 32'd0;

    wire rst_n;
    wire run;
    wire [5:0] frame_cycle;
    wire [15:0] frame_index;
    wire heartbeat;
    wire init_busy;
    wire [8:0] init_addr;
    wire init_done;
    wire [31:0] reg_rdata;
    wire [3:0] line_csb0;
    wire [3:0] line_web0;
    wire [15:0] line_wmask0;
    wire [35:0] line_addr0;
    wire [127:0] line_din0;
    wire [127:0] line_dout0;
    wire cmd_w_valid;
    wire [2:0] cmd_w_channel;
    wire [15:0] cmd_w_i;
    wire [15:0] cmd_w_q;
    wire [15:0] cmd_u_i;
    wire [15:0] cmd_u_q;
    wire [2:0] cmd_w_lead;
    wire cmd_w_new_setting;

    reset_sync u_rst_sync (.clk(clk), .rst_n_in(rst_adc_n), .test_mode(test_mode), .rst_n_out(rst_n));

    frame_timer u_frame_timer (
        .clk (clk), .rst_n (rst_n), .init_done (init_done), .run (run),
        .frame_cycle (frame_cycle), .frame_index (frame_index), .heartbeat (heartbeat)
    );

    memory_init u_memory_init (.clk(clk), .rst_n(rst_n), .busy(init_busy), .addr(init_addr), .done(init_done));

    command_delay u_command_delay (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode),
        .cmd_data (cmd_data), .cmd_channel (cmd_channel), .cmd_valid (cmd_valid),
        .run (run), .frame_cycle (frame_cycle), .frame_index (frame_index[7:0]),
        .init_busy (init_busy), .init_addr (init_addr),
        .reg_wr (reg_wr), .reg_rd (reg_rd), .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_rdata (reg_rdata),
        .line_csb0 (line_csb0), .line_web0 (line_web0), .line_wmask0 (line_wmask0), .line_addr0 (line_addr0),
        .line_din0 (line_din0), .line_dout0 (line_dout0),
        .cmd_w_valid (cmd_w_valid), .cmd_w_channel (cmd_w_channel), .cmd_w_i (cmd_w_i), .cmd_w_q (cmd_w_q),
        .cmd_u_i (cmd_u_i), .cmd_u_q (cmd_u_q), .cmd_w_lead (cmd_w_lead), .cmd_w_new_setting (cmd_w_new_setting)
    );

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : line
            wire [31:0] unused_dout1;
            sram_512x32 u_macro (
                .clk (clk), .csb0 (line_csb0[k]), .web0 (line_web0[k]), .wmask0 (line_wmask0[4 * k +: 4]),
                .addr0 (line_addr0[9 * k +: 9]), .din0 (line_din0[32 * k +: 32]), .dout0 (line_dout0[32 * k +: 32]),
                .csb1 (1'b1), .addr1 (9'd0), .dout1 (unused_dout1)
            );
        end
    endgenerate

    // CHECKS
    integer errors = 0;
    integer decisions_checked = 0;
    integer flags_seen = 0;
    integer delayed_nonzero = 0;
    integer lead_distinct = 0;
    integer lead_cut = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors < 30)
            $error("%0t: %s", $time, message);
    endtask

    // REFERENCE MODEL
    // Edges count from the first rising edge that samples rst_adc_n high. Hsnap_c[f] is the last word for
    // channel c sampled before edge 520 + 64f. Decision n of channel c is presented in the cycle after
    // edge 520 + 64n + 96 + 8c with w = Hsnap_c[n - d_c], the lead word u = Hsnap_c[n - d_c + e_c] and
    // e_c = min(lead, d_c). The delay and lead of decision n are the DELAY and BLANKING values in the cycle
    // of its fetch, the cycle after edge 520 + 64n + 58 for even and + 59 for odd channels, and a write to
    // the channel's DELAY or to BLANKING marks the first fetch after it.
    integer edge_count = 0;
    reg [31:0] holding [0:7];
    reg [31:0] snapshot [0:FRAMES + 8][0:7];
    reg [7:0]  delay [0:7];
    reg [2:0]  lead;
    reg        pending [0:7];
    reg [31:0] expected_word [0:7][0:FRAMES + 8];
    reg [31:0] expected_lead_word [0:7][0:FRAMES + 8];
    reg [2:0]  expected_lead [0:7][0:FRAMES + 8];
    reg        expected_cut [0:7][0:FRAMES + 8];
    reg        expected_flag [0:7][0:FRAMES + 8];
    reg [7:0]  expected_delay [0:7][0:FRAMES + 8];

    // The bus values that the design samples at the coming edge
    reg        sampled_valid;
    reg [2:0]  sampled_channel;
    reg [31:0] sampled_data;
    reg        sampled_write;
    reg        sampled_read;
    reg [11:0] sampled_addr;
    reg [31:0] sampled_wdata;
    reg        read_pending = 1'b0;
    reg [31:0] read_expected;

    task automatic model_reset();
        edge_count = 0;
        lead = 3'd0;
        for (int c = 0; c < 8; c++) begin
            holding[c] = 32'd0;
            delay[c] = 8'd0;
            pending[c] = 1'b0;
        end
    endtask

    function automatic bit is_delay_address(input [11:0] address);
        return address[11:8] == 4'h1 && address[4:0] == 5'd0;
    endfunction

    function automatic [31:0] read_value(input [11:0] address);
        if (is_delay_address(address))
            return {24'd0, delay[address[7:5]]};
        if (address == 12'h007)
            return {9'd0, lead, 20'd0};
        return 32'd0;
    endfunction

    always @(posedge clk) begin
        sampled_valid = cmd_valid;
        sampled_channel = cmd_channel;
        sampled_data = cmd_data;
        sampled_write = reg_wr;
        sampled_read = reg_rd;
        sampled_addr = reg_addr;
        sampled_wdata = reg_wdata;

        // Read data for the coming cycle, from the registers before this edge
        read_pending = rst_n && sampled_read;
        read_expected = sampled_read ? read_value(sampled_addr) : 32'd0;

        if (!rst_adc_n) begin
            model_reset();
        end else begin
            edge_count = edge_count + 1;

            // Register bus, sampled by this edge, from edge 3 on
            if (edge_count >= 3 && sampled_write && is_delay_address(sampled_addr)) begin
                delay[sampled_addr[7:5]] = sampled_wdata[7:0];
                pending[sampled_addr[7:5]] = 1'b1;
            end
            if (edge_count >= 3 && sampled_write && sampled_addr == 12'h007) begin
                lead = sampled_wdata[22:20];
                for (int c = 0; c < 8; c++)
                    pending[c] = 1'b1;
            end

            // Frame copy before the word of this edge
            if (edge_count >= 520 && (edge_count - 520) % 64 == 0 && (edge_count - 520) / 64 <= FRAMES + 8) begin
                for (int c = 0; c < 8; c++)
                    snapshot[(edge_count - 520) / 64][c] = holding[c];
            end

            if (edge_count >= 3 && sampled_valid)
                holding[sampled_channel] = sampled_data;

            // Fetch points
            for (int c = 0; c < 8; c++) begin
                int n;
                int source;
                int effective;
                n = (edge_count - 520 - 58 - c % 2) / 64;
                if (edge_count >= 520 + 58 + c % 2 && (edge_count - 520 - 58 - c % 2) % 64 == 0 && n <= FRAMES + 8) begin
                    effective = lead < delay[c] ? lead : delay[c];
                    source = n - delay[c];
                    expected_word[c][n] = source >= 0 ? snapshot[source][c] : 32'd0;
                    expected_lead_word[c][n] = source + effective >= 0 ? snapshot[source + effective][c] : 32'd0;
                    expected_lead[c][n] = 3'(effective);
                    expected_cut[c][n] = lead > delay[c];
                    expected_flag[c][n] = pending[c];
                    expected_delay[c][n] = delay[c];
                    pending[c] = 1'b0;
                end
            end
        end
    end

    // Outputs in the cycle after each edge, checked in its middle
    always @(negedge clk) begin
        int since;
        int c;
        int n;
        bit due;
        since = edge_count - 520 - 96;
        due = rst_n && since >= 0 && since % 8 == 0;
        c = since / 8 % 8;
        n = since / 64;
        if (due && (c < 0 || n < 0))
            due = 1'b0;
        if (rst_n && ^{line_csb0, line_web0} === 1'bx)
            fail("unknown macro control");
        if (cmd_w_valid !== due)
            fail($sformatf("cmd_w_valid %b at edge %0d, expected %b", cmd_w_valid, edge_count, due));
        if (due && cmd_w_valid === 1'b1 && n <= FRAMES) begin
            decisions_checked = decisions_checked + 1;
            if (cmd_w_channel !== c[2:0])
                fail($sformatf("decision at edge %0d for channel %0d, expected %0d", edge_count, cmd_w_channel, c));
            if ({cmd_w_i, cmd_w_q} !== expected_word[c][n])
                fail($sformatf("channel %0d decision %0d delay %0d: w %h, expected %h", c, n, expected_delay[c][n],
                               {cmd_w_i, cmd_w_q}, expected_word[c][n]));
            if ({cmd_u_i, cmd_u_q} !== expected_lead_word[c][n])
                fail($sformatf("channel %0d decision %0d delay %0d lead %0d: u %h, expected %h", c, n,
                               expected_delay[c][n], expected_lead[c][n], {cmd_u_i, cmd_u_q},
                               expected_lead_word[c][n]));
            if (cmd_w_lead !== expected_lead[c][n])
                fail($sformatf("channel %0d decision %0d: lead %0d, expected %0d", c, n, cmd_w_lead,
                               expected_lead[c][n]));
            if (cmd_w_new_setting !== expected_flag[c][n])
                fail($sformatf("channel %0d decision %0d: new_setting %b, expected %b", c, n,
                               cmd_w_new_setting, expected_flag[c][n]));
            if (cmd_w_new_setting)
                flags_seen = flags_seen + 1;
            if (expected_delay[c][n] != 0 && n >= expected_delay[c][n] && expected_word[c][n] != 32'd0)
                delayed_nonzero = delayed_nonzero + 1;
            if (expected_lead[c][n] != 0 && expected_lead_word[c][n] != expected_word[c][n])
                lead_distinct = lead_distinct + 1;
            if (expected_cut[c][n])
                lead_cut = lead_cut + 1;
        end
        if (read_pending && reg_rdata !== read_expected)
            fail($sformatf("register read gave %h, expected %h", reg_rdata, read_expected));
        if (!read_pending && rst_n && reg_rdata !== 32'd0)
            fail($sformatf("reg_rdata %h outside a read", reg_rdata));
    end

    // STIMULUS
    task automatic bus_write(input [11:0] address, input [31:0] data);
        @(posedge clk);
        #1;
        reg_wr = 1'b1;
        reg_addr = address;
        reg_wdata = data;
        @(posedge clk);
        #1;
        reg_wr = 1'b0;
    endtask

    task automatic bus_read(input [11:0] address);
        @(posedge clk);
        #1;
        reg_rd = 1'b1;
        reg_addr = address;
        @(posedge clk);
        #1;
        reg_rd = 1'b0;
    endtask

    bit commands_on = 1'b1;
    integer seed = 1;

    // A word about every third cycle on a random channel, so a channel often gets several in a frame. Words
    // are also driven in reset and at edges 1 and 2 after it, which the block must drop.
    always @(posedge clk) begin
        #2;
        if (commands_on && (edge_count < 2 || $urandom % 3 == 0)) begin
            cmd_valid = 1'b1;
            cmd_channel = $urandom % 8;
            cmd_data = $urandom;
        end else begin
            cmd_valid = 1'b0;
            cmd_data = $urandom;
        end
    end

    task automatic set_delays(input [7:0] d0, input [7:0] d1, input [7:0] d2, input [7:0] d3,
                              input [7:0] d4, input [7:0] d5, input [7:0] d6, input [7:0] d7);
        bus_write(12'h100, {24'd0, d0});
        bus_write(12'h120, {24'd0, d1});
        bus_write(12'h140, {24'd0, d2});
        bus_write(12'h160, {24'd0, d3});
        bus_write(12'h180, {24'd0, d4});
        bus_write(12'h1A0, {24'd0, d5});
        bus_write(12'h1C0, {24'd0, d6});
        bus_write(12'h1E0, {24'd0, d7});
    endtask

    // BLANKING with the given lead and random step and length, which the command delay ignores
    task automatic set_lead(input [2:0] value);
        bus_write(12'h007, {9'd0, value, 4'($urandom), 16'($urandom)});
    endtask

    // A write that executes in the cycle of the given frame cycle
    task automatic write_in_cycle(input [5:0] cycle, input [11:0] address, input [31:0] data);
        do begin
            @(posedge clk);
            #1;
        end while (frame_cycle != cycle - 6'd1);
        bus_write(address, data);
    endtask

    task automatic reset_block();
        rst_adc_n = 1'b0;
        repeat (4) @(posedge clk);
        #3000;
        rst_adc_n = 1'b1;
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        model_reset();
        #1;
        reset_block();

        // Delays 0, 1, 2, 254 and 255 with three others, set before the first frame, and a lead of 5
        // that is above three of the delays
        repeat (10) @(posedge clk);
        set_delays(8'd0, 8'd1, 8'd2, 8'd254, 8'd255, 8'd128, 8'd3, 8'd253);
        set_lead(3'd5);
        for (int c = 0; c < 8; c++)
            bus_read(12'h100 + c * 32);
        bus_read(12'h007);
        bus_read(12'h101);
        bus_read(12'h500);
        wait (frame_index == 16'd150);

        // Every lead in turn, written at random points of the frame
        for (int i = 0; i < 8; i++) begin
            repeat ($urandom % 64) @(posedge clk);
            set_lead(3'(7 - i));
            bus_read(12'h007);
            repeat (64 * 8) @(posedge clk);
        end
        set_lead(3'd3);
        wait (frame_index == 16'd300);

        // Delay and lead changes in every part of the frame, including writes of the same value, some of
        // them between the two reads of a channel
        for (int i = 0; i < 60; i++) begin
            repeat ($urandom % 90) @(posedge clk);
            if (i % 3 == 2)
                set_lead(3'($urandom));
            else
                bus_write(12'h100 + ($urandom % 8) * 32, i % 5 == 0 ? 32'd255 : $urandom % 8 == 0 ? $urandom % 8 : $urandom);
        end
        for (int c = 0; c < 8; c++)
            bus_read(12'h100 + c * 32);

        // Writes in the cycles of the aligned read, between it and the lead read, and of the lead read
        for (int i = 0; i < 24; i++) begin
            int c;
            c = i % 8;
            repeat (64) @(posedge clk);
            write_in_cycle(6'(58 + c % 2 + i / 8), 12'h100 + c * 32, $urandom % 16);
            repeat (64) @(posedge clk);
            write_in_cycle(6'(58 + c % 2 + i / 8), 12'h007, {9'd0, 3'($urandom), 20'd0});
        end
        wait (frame_index == 16'd520);

        // A reset in the middle of the traffic, with words on the bus at edges 1 and 2 after it
        @(posedge clk);
        #5000;
        reset_block();
        repeat (10) @(posedge clk);
        bus_read(12'h007);
        set_delays(8'd255, 8'd254, 8'd0, 8'd1, 8'd2, 8'd0, 8'd255, 8'd7);
        set_lead(3'd7);
        wait (run && frame_index == 16'd300);
        commands_on = 1'b0;
        repeat (300 * 64) @(posedge clk);

        $display("  %0d decisions checked, %0d with new_setting, %0d delayed non-zero words, %0d lead words unlike w, %0d leads cut to the delay",
                 decisions_checked, flags_seen, delayed_nonzero, lead_distinct, lead_cut);
        if (decisions_checked < 8000 || flags_seen < 100 || delayed_nonzero < 1000 || lead_distinct < 1000
            || lead_cut < 500)
            fail("too few decisions, flags, delayed or lead words to be a test");
        if (errors == 0)
            $display("PASS delay_tb seed=%0d", seed);
        else
            $display("FAIL delay_tb seed=%0d: %0d errors", seed, errors);
        $finish;
    end

endmodule
