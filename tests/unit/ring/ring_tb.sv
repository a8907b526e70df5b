// Unit testbench of the register ring crossing, the register file and the watchdog.

`timescale 1ps/1ps

module ring_tb;

    // CLOCKS
    // clk_ring runs 26 ps a period slow against 8 clk_adc periods, so the phase of the two clocks walks
    // through every alignment over the sweeps.
    localparam integer ADC_HALF = 6250;
    localparam integer ADC_PERIOD = 2 * ADC_HALF;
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

    integer seed = 1;
    integer ring_offset;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        ring_offset = 1 + ($urandom(seed) % RING_PERIOD);
        #ring_offset;
        forever #RING_HALF clk_ring = !clk_ring;
    end

    // DESIGN
    reg rst_adc_n = 1'b1;
    reg rst_ring_n = 1'b1;
    reg test_mode = 1'b0;

    reg        ring_req = 1'b0;
    reg        ring_write = 1'b0;
    reg [11:0] ring_addr = 12'd0;
    reg [31:0] ring_wdata = 32'd0;
    wire       ring_ack;
    wire       ring_error;
    wire [31:0] ring_rdata;

    wire rst_adc_sync_n;
    wire rst_ring_sync_n;
    wire run;
    wire [5:0] frame_cycle;
    wire [15:0] frame_index;
    wire heartbeat;
    wire init_busy;
    wire [8:0] init_addr;
    wire init_done;
    wire wd_fault;

    wire        cross_request;
    wire        cross_write;
    wire [11:0] cross_addr;
    wire [31:0] cross_wdata;
    wire        cross_idle;
    wire        cross_acknowledge;
    wire [31:0] cross_rdata;

    wire        reg_wr;
    wire        reg_rd;
    wire [11:0] reg_addr;
    wire [31:0] reg_wdata;
    reg  [31:0] fast_rdata;
    reg  [31:0] slow_rdata;
    reg  [31:0] channel_rdata;

    reset_sync u_rst_adc_sync (.clk(clk_adc), .rst_n_in(rst_adc_n), .test_mode(test_mode), .rst_n_out(rst_adc_sync_n));
    reset_sync u_rst_ring_sync (.clk(clk_ring), .rst_n_in(rst_ring_n), .test_mode(test_mode), .rst_n_out(rst_ring_sync_n));

    frame_timer u_frame_timer (
        .clk (clk_adc), .rst_n (rst_adc_sync_n), .init_done (init_done), .run (run),
        .frame_cycle (frame_cycle), .frame_index (frame_index), .heartbeat (heartbeat)
    );

    memory_init u_memory_init (.clk(clk_adc), .rst_n(rst_adc_sync_n), .busy(init_busy), .addr(init_addr), .done(init_done));

    ring_stop u_ring_stop (
        .clk (clk_ring), .rst_n (rst_ring_sync_n), .test_mode (test_mode),
        .ring_req (ring_req), .ring_write (ring_write), .ring_addr (ring_addr), .ring_wdata (ring_wdata),
        .ring_ack (ring_ack), .ring_error (ring_error), .ring_rdata (ring_rdata),
        .adc_ready (run), .wd_fault (wd_fault),
        .cross_request (cross_request), .cross_write (cross_write), .cross_addr (cross_addr),
        .cross_wdata (cross_wdata), .cross_idle (cross_idle), .cross_acknowledge (cross_acknowledge),
        .cross_rdata (cross_rdata)
    );

    register_file u_register_file (
        .clk (clk_adc), .rst_n (rst_adc_sync_n), .test_mode (test_mode), .run (run),
        .cross_request (cross_request), .cross_write (cross_write), .cross_addr (cross_addr),
        .cross_wdata (cross_wdata), .cross_idle (cross_idle), .cross_acknowledge (cross_acknowledge),
        .cross_rdata (cross_rdata),
        .reg_wr (reg_wr), .reg_rd (reg_rd), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
        .filter_rdata (fast_rdata), .trip_rdata (slow_rdata), .delay_rdata (channel_rdata)
    );

    watchdog u_watchdog (.clk(clk_ring), .rst_n(rst_ring_sync_n), .test_mode(test_mode), .heartbeat(heartbeat), .wd_fault(wd_fault));

    // CHECKS
    integer errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        $error("%0t: %s", $time, message);
    endtask

    // UNITS ON THE REGISTER BUS
    // Three model units: 0x001-0x0FF and 0x100-0x3FF answer on the first cycle after reg_rd, 0x400-0x4FF on
    // the third, with other data on the two cycles before it. Addresses from 0x500 up are unused.
    reg [31:0] store [0:4095];
    reg        slow_pipe_1;
    reg        slow_pipe_2;
    reg [11:0] slow_addr_1;
    reg [11:0] slow_addr_2;

    function automatic bit fast_hit(input [11:0] address);
        return address >= 12'h001 && address <= 12'h0FF;
    endfunction

    function automatic bit channel_hit(input [11:0] address);
        return address >= 12'h100 && address <= 12'h3FF;
    endfunction

    function automatic bit slow_hit(input [11:0] address);
        return address >= 12'h400 && address <= 12'h4FF;
    endfunction

    function automatic [31:0] expected_read(input [11:0] address);
        if (address == 12'h000)
            return 32'h5246_0001;
        if (address >= 12'h500)
            return 32'd0;
        return store[address];
    endfunction

    initial begin
        for (int i = 0; i < 4096; i++)
            store[i] = 32'd0;
    end

    always @(negedge rst_adc_sync_n) begin
        for (int i = 0; i < 4096; i++)
            store[i] = 32'd0;
    end

    always @(posedge clk_adc or negedge rst_adc_sync_n) begin
        if (!rst_adc_sync_n) begin
            fast_rdata <= 32'd0;
            channel_rdata <= 32'd0;
            slow_rdata <= 32'd0;
            slow_pipe_1 <= 1'b0;
            slow_pipe_2 <= 1'b0;
        end else begin
            fast_rdata <= reg_rd && fast_hit(reg_addr) ? store[reg_addr] : 32'd0;
            channel_rdata <= reg_rd && channel_hit(reg_addr) ? store[reg_addr] : 32'd0;
            slow_pipe_1 <= reg_rd && slow_hit(reg_addr);
            slow_pipe_2 <= slow_pipe_1;
            slow_addr_1 <= reg_addr;
            slow_addr_2 <= slow_addr_1;
            if (reg_rd && slow_hit(reg_addr))
                slow_rdata <= 32'hBAD0_0001;
            else if (slow_pipe_1)
                slow_rdata <= 32'hBAD0_0002;
            else if (slow_pipe_2)
                slow_rdata <= store[slow_addr_2];
            else
                slow_rdata <= 32'd0;
            if (reg_wr && (fast_hit(reg_addr) || channel_hit(reg_addr) || slow_hit(reg_addr)))
                store[reg_addr] <= reg_wdata;
        end
    end

    // EXECUTION LOG
    // Every write carries a token in its data, so each execution is matched to the access that made it.
    int  executions [int];
    time executed_at [int];
    int  reads_executed = 0;
    int  adc_edge = 0;
    time adc_edge_520_at = 0;

    always @(posedge clk_adc) begin
        if (!rst_adc_n)
            adc_edge = 0;
        else
            adc_edge = adc_edge + 1;
        if (adc_edge == 520)
            adc_edge_520_at = $time;
        if (rst_adc_sync_n && reg_wr) begin
            if (executions.exists(reg_wdata))
                executions[reg_wdata] = executions[reg_wdata] + 1;
            else
                executions[reg_wdata] = 1;
            executed_at[reg_wdata] = $time;
            if (!run)
                fail($sformatf("write %h executed before the frame timer runs", reg_wdata));
        end
        if (rst_adc_sync_n && reg_rd)
            reads_executed = reads_executed + 1;
    end

    function automatic int times_executed(input [31:0] token);
        return executions.exists(token) ? executions[token] : 0;
    endfunction

    // RING MASTER
    localparam integer ANSWER_ACK = 1;
    localparam integer ANSWER_ERROR = 2;
    localparam integer ANSWER_RESET = 3;

    integer token_count = 0;
    bit     ring_reset_abort = 0;
    integer outcomes [string];

    task automatic count_outcome(input string test, input integer answer, input [31:0] token);
        string key;
        key = $sformatf("%s answer=%0d executed=%0d", test, answer, times_executed(token));
        if (outcomes.exists(key))
            outcomes[key] = outcomes[key] + 1;
        else
            outcomes[key] = 1;
    endtask

    function automatic [31:0] next_token();
        token_count = token_count + 1;
        return {8'hC0, token_count[23:0]};
    endfunction

    // One access as a master clocked by clk_ring does it. answer_cycles counts from the edge that raises
    // ring_req to the edge that launched the answer, fall_cycles from the edge that lowers ring_req to the
    // edge that launched the lowered answer. A ring reset ends the access at once.
    task automatic ring_access(input bit write, input [11:0] address, input [31:0] data, output integer answer,
                               output [31:0] rdata, output integer answer_cycles, output integer fall_cycles);
        answer = 0;
        answer_cycles = 0;
        fall_cycles = 0;
        rdata = 32'd0;
        @(posedge clk_ring);
        #1;
        ring_write = write;
        ring_addr = address;
        ring_wdata = data;
        ring_req = 1'b1;
        while (answer == 0) begin
            @(posedge clk_ring);
            answer_cycles = answer_cycles + 1;
            if (ring_reset_abort || !rst_ring_n)
                answer = ANSWER_RESET;
            else if (ring_ack && ring_error)
                fail("ring_ack and ring_error together");
            else if (ring_ack)
                answer = ANSWER_ACK;
            else if (ring_error)
                answer = ANSWER_ERROR;
            else if (answer_cycles > 200)
                fail("no answer in 200 cycles");
        end
        rdata = ring_rdata;
        answer_cycles = answer_cycles - 1;
        #1;
        ring_req = 1'b0;
        if (answer != ANSWER_RESET) begin
            while (ring_ack || ring_error) begin
                @(posedge clk_ring);
                fall_cycles = fall_cycles + 1;
                if (fall_cycles > 20) begin
                    fail("answer stays high after the request fell");
                    break;
                end
            end
            fall_cycles = fall_cycles - 1;
        end
    endtask

    // A normal access in a running block: acknowledged in 5 to 9 cycles, lowered 1 or 2 cycles after the
    // request, the write executed exactly once, the read data from the unit.
    task automatic checked_access(input bit write, input [11:0] address);
        integer answer;
        integer answer_cycles;
        integer fall_cycles;
        reg [31:0] data;
        reg [31:0] rdata;
        reg [31:0] expected;
        data = write ? next_token() : 32'd0;
        ring_access(write, address, data, answer, rdata, answer_cycles, fall_cycles);
        expected = expected_read(address);
        count_outcome($sformatf("normal %s answer after %0d, lowered after %0d", address[11:8] == 4'h4 ? "slow" : "fast",
                                answer_cycles, fall_cycles), answer, data);
        if (answer != ANSWER_ACK)
            fail($sformatf("access to %h answered %0d, not ring_ack", address, answer));
        if (answer_cycles < 5 || answer_cycles > 9)
            fail($sformatf("access to %h answered after %0d cycles", address, answer_cycles));
        if (fall_cycles < 1 || fall_cycles > 2)
            fail($sformatf("answer fell %0d cycles after the request", fall_cycles));
        if (write && times_executed(data) != 1)
            fail($sformatf("write %h executed %0d times", data, times_executed(data)));
        if (!write && rdata !== expected)
            fail($sformatf("read of %h gave %h, expected %h", address, rdata, expected));
    endtask

    function automatic [11:0] random_address();
        case ($urandom % 5)
            0: return 12'h001 + ($urandom % 12'h0FF);
            1: return 12'h100 + ($urandom % 12'h300);
            2: return 12'h400 + ($urandom % 12'h100);
            3: return 12'h500 + ($urandom % 12'hB00);
            default: return 12'h000;
        endcase
    endfunction

    task automatic random_traffic(input integer count);
        for (int i = 0; i < count; i++) begin
            if ($urandom % 2)
                checked_access(1'b1, random_address());
            else
                checked_access(1'b0, random_address());
        end
    endtask

    // Waits until the block answers with ring_ack. After rst_adc_n, that must come after edge 520 and
    // within 16 clk_ring cycles of it.
    task automatic wait_ready(input bit after_reset);
        integer answer;
        integer answer_cycles;
        integer fall_cycles;
        reg [31:0] rdata;
        integer tries;
        tries = 0;
        answer = 0;
        while (answer != ANSWER_ACK) begin
            ring_access(1'b0, 12'h000, 32'd0, answer, rdata, answer_cycles, fall_cycles);
            tries = tries + 1;
            if (answer == ANSWER_ACK && rdata !== 32'h5246_0001)
                fail($sformatf("ID read gave %h", rdata));
            if (after_reset && answer == ANSWER_ACK && adc_edge < 520)
                fail($sformatf("ring_ack at clk_adc edge %0d, before initialisation ended", adc_edge));
            if (answer == ANSWER_ERROR && answer_cycles > 3)
                fail($sformatf("refusal took %0d cycles", answer_cycles));
            if (tries > 200) begin
                fail("the block never became ready");
                break;
            end
        end
        if (after_reset && $time - adc_edge_520_at > 16 * RING_PERIOD)
            fail("ready more than 16 ring cycles after edge 520");
    endtask

    // RESETS
    task automatic reset_both();
        rst_adc_n = 1'b0;
        rst_ring_n = 1'b0;
        #(4 * RING_PERIOD);
        rst_adc_n = 1'b1;
        rst_ring_n = 1'b1;
    endtask

    // Applies rst_ring_n for its minimum length, 2 clk_ring periods, and checks the answers in it
    task automatic pulse_ring_reset();
        rst_ring_n = 1'b0;
        ring_reset_abort = 1'b1;
        #1000;
        if (ring_ack || ring_error)
            fail("ring answer high 1 ns into rst_ring_n");
        if (wd_fault)
            fail("wd_fault high in rst_ring_n");
        #(2 * RING_PERIOD - 1000);
        if (ring_ack || ring_error)
            fail("ring answer high at the end of rst_ring_n");
        rst_ring_n = 1'b1;
    endtask

    // Applies rst_adc_n for its minimum length, 4 clk_adc periods
    task automatic pulse_adc_reset();
        rst_adc_n = 1'b0;
        #(4 * ADC_PERIOD);
        rst_adc_n = 1'b1;
    endtask

    // The access in the first cycle after the reset, raised on the first clk_ring edge
    task automatic wait_ring_reset_over();
        wait (rst_ring_n);
        ring_reset_abort = 1'b0;
    endtask

    // TESTS
    task automatic test_basic();
        integer answer;
        integer answer_cycles;
        integer fall_cycles;
        reg [31:0] rdata;
        reg [31:0] data;
        $display("test basic");

        // Refused while the memories initialise, never forwarded
        #(20 * RING_PERIOD);
        data = next_token();
        ring_access(1'b1, 12'h010, data, answer, rdata, answer_cycles, fall_cycles);
        if (answer != ANSWER_ERROR || answer_cycles > 3)
            fail($sformatf("access during initialisation answered %0d after %0d cycles", answer, answer_cycles));
        if (times_executed(data) != 0)
            fail("write during initialisation executed");

        wait_ready(1'b1);
        checked_access(1'b0, 12'h000);
        random_traffic(300);
        if (wd_fault)
            fail("wd_fault with clk_adc running");
    endtask

    task automatic test_reset_ring();
        integer answer;
        integer answer_cycles;
        integer fall_cycles;
        reg [31:0] rdata;
        reg [31:0] data;
        $display("test reset_ring: rst_ring_n alone in each part of a write and of a read");
        for (int step = 0; step < 56; step++) begin
            data = next_token();
            fork
                ring_access(step % 2 == 0, 12'h020 + step[11:0], data, answer, rdata, answer_cycles, fall_cycles);
                begin
                    #(1000 + step * 25000);
                    pulse_ring_reset();
                end
            join
            wait_ring_reset_over();
            count_outcome(step % 2 == 0 ? "reset_ring write" : "reset_ring read", answer, data);
            if (times_executed(data) > 1)
                fail($sformatf("write %h executed %0d times", data, times_executed(data)));
            checked_access(1'b0, 12'h020 + step[11:0]);
            if (step % 2 == 0 && answer == ANSWER_ACK && store[12'h020 + step[11:0]] !== data)
                fail("acknowledged write not in the unit");
            checked_access(1'b1, 12'h420 + step[11:0]);
        end
    endtask

    task automatic test_reset_adc(input bit with_ring);
        integer answer;
        integer answer_cycles;
        integer fall_cycles;
        reg [31:0] rdata;
        reg [31:0] data;
        time reset_at;
        $display("test reset_adc: rst_adc_n %s in each part of a write", with_ring ? "with rst_ring_n" : "alone");
        for (int step = 0; step < 64; step++) begin
            data = next_token();
            fork
                ring_access(1'b1, 12'h030, data, answer, rdata, answer_cycles, fall_cycles);
                begin
                    #(1000 + step * 17000);
                    reset_at = $time;
                    if (with_ring) begin
                        fork
                            pulse_adc_reset();
                            pulse_ring_reset();
                        join
                    end else begin
                        pulse_adc_reset();
                    end
                end
            join
            if (with_ring)
                wait_ring_reset_over();
            count_outcome(with_ring ? "reset_both" : "reset_adc", answer, data);
            if (times_executed(data) > 1)
                fail($sformatf("write %h executed %0d times", data, times_executed(data)));
            if (times_executed(data) == 1 && executed_at[data] > reset_at)
                fail($sformatf("write %h executed after the reset", data));
            if (answer == ANSWER_ACK && times_executed(data) != 1)
                fail($sformatf("write %h acknowledged but not executed", data));
            if (!with_ring && answer == ANSWER_RESET)
                fail("access ended by a ring reset that was not applied");

            // The first access after the reset is refused, and the block is ready from edge 520
            data = next_token();
            ring_access(1'b1, 12'h031, data, answer, rdata, answer_cycles, fall_cycles);
            if (answer != ANSWER_ERROR)
                fail("first access after rst_adc_n not refused");
            if (times_executed(data) != 0)
                fail("refused write executed");
            wait_ready(1'b1);
            checked_access(1'b1, 12'h430);
            checked_access(1'b0, 12'h030);
            if (times_executed(data) != 0)
                fail($sformatf("refused write %h executed later", data));
        end
    endtask

    task automatic test_timeout();
        integer answer;
        integer answer_cycles;
        integer fall_cycles;
        reg [31:0] rdata;
        reg [31:0] first;
        reg [31:0] second;
        $display("test timeout: clk_adc stopped before a write, then restarted");
        @(posedge clk_adc);
        #100;
        adc_clock_on = 1'b0;
        first = next_token();
        ring_access(1'b1, 12'h040, first, answer, rdata, answer_cycles, fall_cycles);
        if (answer != ANSWER_ERROR || answer_cycles != 64)
            fail($sformatf("stopped clk_adc answered %0d after %0d cycles, not ring_error after 64", answer, answer_cycles));
        if (!wd_fault)
            fail("wd_fault low with clk_adc stopped");
        second = next_token();
        ring_access(1'b1, 12'h041, second, answer, rdata, answer_cycles, fall_cycles);
        if (answer != ANSWER_ERROR || answer_cycles > 3)
            fail($sformatf("access with the watchdog set answered %0d after %0d cycles", answer, answer_cycles));
        adc_clock_on = 1'b1;
        wait_ready(1'b0);
        if (wd_fault)
            fail("wd_fault still high after clk_adc restarted");
        random_traffic(20);
        if (times_executed(first) > 1 || times_executed(second) != 0)
            fail("timed-out or refused writes executed");
    endtask

    // clk_adc stops at each point of an access for 8 us, so that the access times out or is answered
    // late, and the traffic after the restart must be exact.
    task automatic test_clock_stop();
        integer answer;
        integer answer_cycles;
        integer fall_cycles;
        reg [31:0] rdata;
        reg [31:0] data;
        $display("test clock_stop: clk_adc stops in each part of an access");
        for (int step = 0; step < 48; step++) begin
            data = next_token();
            fork
                ring_access(step % 3 != 0, 12'h440 + step[11:0], data, answer, rdata, answer_cycles, fall_cycles);
                begin
                    #(1000 + step * 19000);
                    adc_clock_on = 1'b0;
                    #8000000;
                    adc_clock_on = 1'b1;
                end
            join
            count_outcome(step % 3 != 0 ? "clock_stop write" : "clock_stop read", answer, data);
            if (times_executed(data) > 1)
                fail($sformatf("write %h executed %0d times", data, times_executed(data)));
            if (step % 3 != 0 && answer == ANSWER_ACK && times_executed(data) != 1)
                fail($sformatf("write %h acknowledged but not executed", data));
            wait_ready(1'b0);
            random_traffic(6);
        end
    endtask

    // The watchdog must assert 1.8 to 1.9 us after a heartbeat toggle: two synchroniser cycles, one to see the
    // toggle and 16 counted. A stop just after a toggle is the worst case for the 2 us bound.
    task automatic test_watchdog();
        time toggle_at;
        time stop_at;
        time fault_at;
        $display("test watchdog: stop time to wd_fault, and test_mode");
        for (int step = 0; step < 32; step++) begin
            @(heartbeat);
            toggle_at = last_adc_edge;
            if (step % 2 == 1)
                repeat (50 + step % 13) @(posedge clk_adc);
            #1;
            adc_clock_on = 1'b0;
            stop_at = last_adc_edge;
            wait (wd_fault);
            fault_at = $time;
            if (fault_at - stop_at > 1950000)
                fail($sformatf("wd_fault %0t after the last clk_adc edge", fault_at - stop_at));
            if (fault_at - toggle_at <= 18 * RING_PERIOD || fault_at - toggle_at > 19 * RING_PERIOD)
                fail($sformatf("wd_fault %0t after the last heartbeat toggle", fault_at - toggle_at));
            adc_clock_on = 1'b1;
            #(3 * RING_PERIOD);
            wait (!wd_fault);
            #(20 * RING_PERIOD + step * 7100);
            if (wd_fault)
                fail("wd_fault with clk_adc running again");
        end

        // test_mode holds the fault low with the clock stopped
        test_mode = 1'b1;
        adc_clock_on = 1'b0;
        #5000000;
        if (wd_fault)
            fail("wd_fault in test_mode");
        adc_clock_on = 1'b1;
        test_mode = 1'b0;
        #(20 * RING_PERIOD);
    endtask

    // clk_adc stops while the register file waits for read data or is about to acknowledge, a ring reset
    // ends the access, and a new access comes in the first cycle after the reset, before the restarted
    // watchdog can see the stop. clk_adc restarts while that access may still wait. The old access may
    // complete, the new one must not take its acknowledge.
    task automatic test_stale();
        integer answer;
        integer answer_cycles;
        integer fall_cycles;
        reg [31:0] rdata;
        reg [31:0] first;
        reg [31:0] second;
        $display("test stale: clk_adc stops in an access, rst_ring_n, a new access, clk_adc restarts");
        for (int step = 0; step < 24; step++) begin
            first = next_token();
            second = next_token();
            fork
                ring_access(step % 2 == 0, step % 4 < 2 ? 12'h050 : 12'h450, first, answer, rdata, answer_cycles,
                            fall_cycles);
                begin
                    wait (u_register_file.reg_wr || u_register_file.reg_rd);
                    repeat (step % 3) @(posedge clk_adc);
                    #1;
                    adc_clock_on = 1'b0;
                    #(2 * RING_PERIOD);
                    pulse_ring_reset();
                end
            join
            wait_ring_reset_over();
            fork
                ring_access(1'b1, 12'h051, second, answer, rdata, answer_cycles, fall_cycles);
                begin
                    #((2 + step % 5) * RING_PERIOD + step * 3000);
                    adc_clock_on = 1'b1;
                end
            join
            count_outcome("stale second write", answer, second);
            if (times_executed(first) > 1)
                fail($sformatf("write %h executed %0d times", first, times_executed(first)));
            if (answer == ANSWER_ACK && times_executed(second) != 1)
                fail($sformatf("write %h acknowledged but executed %0d times", second, times_executed(second)));
            if (answer != ANSWER_ACK && times_executed(second) > 1)
                fail($sformatf("refused write %h executed %0d times", second, times_executed(second)));
            wait_ready(1'b0);
            random_traffic(4);
        end
    endtask

    // Flops start from random values under the simulator's two-state start; both resets then give the
    // reset state.
    task automatic test_random_start();
        $display("test random_start: both resets from an arbitrary state");
        $display("  start state: held address %h, held read data %h", u_ring_stop.cross_addr, u_register_file.cross_rdata);
        #(3 * RING_PERIOD);
        if (ring_ack || ring_error)
            fail("ring answer high in reset");
        wait_ready(1'b1);
        random_traffic(20);
    endtask

    // MAIN
    string test_name;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "all";
        void'($urandom(seed));
        #1;
        reset_both();
        if (test_name == "random_start") begin
            test_random_start();
        end else begin
            test_basic();
            if (test_name == "all" || test_name == "reset_ring")
                test_reset_ring();
            if (test_name == "all" || test_name == "reset_adc")
                test_reset_adc(1'b0);
            if (test_name == "all" || test_name == "reset_both")
                test_reset_adc(1'b1);
            if (test_name == "all" || test_name == "timeout")
                test_timeout();
            if (test_name == "all" || test_name == "clock_stop")
                test_clock_stop();
            if (test_name == "all" || test_name == "stale")
                test_stale();
            if (test_name == "all" || test_name == "watchdog")
                test_watchdog();
            random_traffic(50);
        end
        foreach (outcomes[key])
            $display("  %s: %0d", key, outcomes[key]);
        if (errors == 0)
            $display("PASS ring_tb test=%s seed=%0d: %0d writes, %0d reads executed, %0t ps", test_name, seed, executions.num(), reads_executed, $time);
        else
            $display("FAIL ring_tb test=%s seed=%0d: %0d errors", test_name, seed, errors);
        $finish;
    end

endmodule
