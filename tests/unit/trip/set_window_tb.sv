`timescale 1ns / 1ps

module set_window_tb;

    // SETTINGS
    localparam real PERIOD        = 12.5;
    localparam real BEFORE        = 0.4;   // setup side of the window, ahead of the edge
    localparam real AFTER         = 0.2;   // hold side of the window, behind the edge
    localparam int  EVENT_EDGE    = 8;     // edge of the commit, clear or read, counted from the case start
    localparam int  HOLD_EDGES    = 24;    // set held after the window
    localparam int  RELEASE_EDGES = 24;    // wait between the release and the reads

    localparam [11:0] ARM        = 12'h001;
    localparam [11:0] CLEAR      = 12'h002;
    localparam [11:0] STATUS     = 12'h003;
    localparam [11:0] HOLDOFF    = 12'h004;
    localparam [11:0] FIRST_TRIP = 12'h008;

    localparam [2:0]  CHANNEL = 3'd5;
    localparam [11:0] CAUSES  = 12'h1a4;
    localparam [31:0] RECORD  = {1'b1, 12'd0, CHANNEL, 4'd0, CAUSES};

    localparam [31:0] STATUS_CLEAN    = 32'h0000_0200;   // memories initialised, nothing latched
    localparam [31:0] STATUS_TRIPPED  = 32'h0000_0320;   // CHANNEL latched, trip_global
    localparam [31:0] STATUS_SET      = 32'h0000_0bff;   // every latch, trip_global, watchdog set active
    localparam [31:0] STATUS_RELEASED = 32'h0000_03ff;   // every latch, trip_global
    localparam [31:0] REFUSED         = 32'h0000_1000;

    typedef enum {DECISION, CLEAR_WRITE, STATUS_READ} event_t;

    int errors;
    int checks;
    int cases;
    bit settle_value;   // value that a synchroniser's first stage resolves to
    int settled;        // first-stage captures resolved

    // CLOCK
    logic clk = 1'b0;

    always #(PERIOD / 2) clk = ~clk;

    // DEVICE UNDER TEST
    logic        rst_n          = 1'b1;
    logic        test_mode      = 1'b0;
    logic        run            = 1'b1;
    logic [15:0] frame_index    = 16'd1;
    logic        init_done      = 1'b1;
    logic [12:1] stage_valid    = 12'd0;
    logic        stage_load     = 1'b0;
    logic [2:0]  commit_channel = 3'd0;
    logic [11:0] causes         = 12'd0;
    logic        reg_wr         = 1'b0;
    logic        reg_rd         = 1'b0;
    logic [11:0] reg_addr       = 12'd0;
    logic [13:0] reg_wdata      = 14'd0;
    logic        window_refused = 1'b0;
    logic        wd_fault       = 1'b0;
    wire  [12:1] stage_clock;
    wire  [31:0] read_data;
    wire         reg_refused;
    wire  [7:0]  trip_channel;
    wire         trip_global;

    // Only stage 12 loads registers of the unit
    clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (stage_load),
        .test_mode (test_mode),
        .gclk      (stage_clock[12])
    );

    assign stage_clock[11:1] = 11'd0;

    trip_latch dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .run            (run),
        .frame_index    (frame_index),
        .init_done      (init_done),
        .stage_valid    (stage_valid),
        .stage_clock    (stage_clock),
        .commit_channel (commit_channel),
        .causes         (causes),
        .reg_wr         (reg_wr),
        .reg_rd         (reg_rd),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .window_refused (window_refused),
        .read_data      (read_data),
        .reg_refused    (reg_refused),
        .wd_fault       (wd_fault),
        .trip_channel   (trip_channel),
        .trip_global    (trip_global)
    );

    // SYNCHRONISER FIRST STAGES
    // A synchroniser's first stage is built to sample an input that changes at
    // any time and to resolve within the cycle. Its X is therefore replaced by
    // the case's value before the second stage samples it, and each window
    // case runs once with 0 and once with 1.
    bind sync_bit first_stage_settle u_settle (
        .clk   (clk),
        .stage (stage1)
    );

    // REPORTING
    string label;

    task automatic fail(input string what);
        errors++;
        if (errors <= 40)
            $display("FAIL at %0.3f ns, %s: %s", $realtime, label, what);
    endtask

    task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
        checks++;
        if (got !== want)
            fail($sformatf("%s reads %h, expected %h", what, got, want));
    endtask

    task automatic expect_known(input string what, input logic [31:0] got);
        checks++;
        if ($isunknown(got))
            fail($sformatf("%s reads %h", what, got));
    endtask

    // The set holds every latch and trip_global, so a read that reports it
    // must show them set as well.
    task automatic expect_status(input string what, input logic [31:0] got);
        expect_known(what, got);
        checks++;
        if (got[11] === 1'b1 && got[8:0] !== 9'h1ff)
            fail($sformatf("%s reads %h: watchdog set active with latches %h and trip_global %b",
                           what, got, got[7:0], got[8]));
    endtask

    // OUTPUT MONITORS
    bit checking;
    bit pins_high_expected;

    always @(negedge clk) begin
        if (checking) begin
            checks++;
            if ($isunknown({trip_channel, trip_global, read_data, reg_refused}))
                fail($sformatf("unknown output: trip_channel %b, trip_global %b, read_data %h, reg_refused %b",
                               trip_channel, trip_global, read_data, reg_refused));
        end
        if (pins_high_expected) begin
            checks++;
            if (trip_channel !== 8'hff || trip_global !== 1'b1)
                fail($sformatf("trip pins low under the set: trip_channel %b, trip_global %b",
                               trip_channel, trip_global));
        end
    end

    // DECISIONS AND BUS
    // Each task starts at a falling edge and returns at one.
    task automatic decide(input logic [2:0] channel, input logic [11:0] decision_causes);
        stage_load     = 1'b1;
        commit_channel = channel;
        causes         = decision_causes;
        @(negedge clk);
        stage_load      = 1'b0;
        stage_valid[12] = 1'b1;
        @(negedge clk);
        stage_valid[12] = 1'b0;
        causes          = 12'd0;
    endtask

    task automatic bus_write(input logic [11:0] address, input logic [13:0] data);
        reg_wr    = 1'b1;
        reg_addr  = address;
        reg_wdata = data;
        @(negedge clk);
        reg_wr = 1'b0;
    endtask

    task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
        reg_rd   = 1'b1;
        reg_addr = address;
        @(negedge clk);
        reg_rd = 1'b0;
        data   = read_data;
    endtask

    // Clean decisions of every channel, then a clear of the latches, FIRST_TRIP and STATUS.refused
    task automatic restore();
        logic [31:0] data;
        pins_high_expected = 1'b0;
        for (int channel = 0; channel < 8; channel++)
            decide(3'(channel), 12'd0);
        bus_write(CLEAR, 14'h3ff);
        @(negedge clk);
        bus_read(FIRST_TRIP, data);
        expect_equal("FIRST_TRIP after the restore", data, 32'd0);
        bus_read(STATUS, data);
        expect_equal("STATUS after the restore", data, STATUS_CLEAN);
        expect_equal("trip pins after the restore", {23'd0, trip_global, trip_channel}, 32'd0);
    endtask

    // SET WINDOW
    // Zero-delay simulation has no setup window, so the nodes that the set
    // drives directly are unknown from BEFORE ahead of the edge to AFTER behind
    // it. The real set is then asserted and holds them once they are released.
    task automatic make_unknown();
        force dut.u_watchdog_sync.stage1 = 1'bx;
        force dut.u_watchdog_sync.stage2 = 1'bx;
        force dut.watchdog_clear_n       = 1'bx;
        force dut.latch                  = 8'hxx;
        force dut.trip_channel           = 8'hxx;
        force dut.trip_global            = 1'bx;
    endtask

    task automatic take_set();
        wd_fault = 1'b1;
        force dut.u_watchdog_sync.stage1 = 1'b0;
        force dut.u_watchdog_sync.stage2 = 1'b0;
        force dut.watchdog_clear_n       = 1'b0;
        force dut.latch                  = 8'hff;
        force dut.trip_channel           = 8'hff;
        force dut.trip_global            = 1'b1;
        release dut.u_watchdog_sync.stage1;
        release dut.u_watchdog_sync.stage2;
        release dut.watchdog_clear_n;
        release dut.latch;
        release dut.trip_channel;
        release dut.trip_global;
    endtask

    // Starts BEFORE ahead of the edge. The simulator takes the else branch of
    // an if whose condition is X, so FIRST_TRIP would keep its old value where
    // gates show X. Its record condition is checked at the edge instead.
    task automatic set_window();
        make_unknown();
        #(BEFORE / 2);
        checks++;
        if ($isunknown(dut.first_record))
            fail("the FIRST_TRIP record condition is unknown at the edge");
        #(BEFORE / 2 + AFTER);
        take_set();
        pins_high_expected = 1'b1;
    endtask

    // ONE CASE
    // The event executes at EVENT_EDGE, and the window lies on EVENT_EDGE + offset.
    task automatic run_case(input event_t kind, input bit with_set, input int offset, input bit settle);
        logic [31:0] at_event;
        logic [31:0] first;
        logic [31:0] status;
        bit          before_set = !with_set || offset > 0;
        string       name = kind == DECISION ? "decision" : kind == CLEAR_WRITE ? "clear" : "status read";

        cases++;
        settle_value = settle;
        label = with_set ? $sformatf("%s at E, set at E%s%0d, first stage %0d", name,
                                     offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, settle)
                         : $sformatf("%s at E, no set", name);
        at_event = 32'd0;

        fork
            begin
                repeat (EVENT_EDGE - 2)
                    @(posedge clk);
                @(negedge clk);
                case (kind)
                    DECISION:
                        decide(CHANNEL, CAUSES);
                    CLEAR_WRITE: begin
                        @(negedge clk);
                        bus_write(CLEAR, 14'h0ff);
                    end
                    STATUS_READ: begin
                        @(negedge clk);
                        bus_read(STATUS, at_event);
                    end
                endcase
            end
            if (with_set) begin
                repeat (EVENT_EDGE + offset - 1)
                    @(posedge clk);
                #(PERIOD - BEFORE);
                set_window();
            end
        join

        if (with_set) begin
            repeat (HOLD_EDGES)
                @(negedge clk);
            wd_fault = 1'b0;
            repeat (RELEASE_EDGES)
                @(negedge clk);
        end else begin
            repeat (4)
                @(negedge clk);
        end

        bus_read(FIRST_TRIP, first);
        bus_read(STATUS, status);
        expect_known("FIRST_TRIP", first);
        expect_status("STATUS", status);

        case (kind)
            DECISION: begin
                if (before_set) begin
                    expect_equal("FIRST_TRIP", first, RECORD);
                end else begin
                    checks++;
                    if (first !== RECORD && first !== 32'd0)
                        fail($sformatf("FIRST_TRIP reads %h, neither the record %h nor empty", first, RECORD));
                end
                expect_equal("STATUS", status, with_set ? STATUS_RELEASED : STATUS_TRIPPED);
                if (!with_set)
                    expect_equal("trip pins", {23'd0, trip_global, trip_channel}, 32'h120);
            end
            CLEAR_WRITE: begin
                expect_equal("FIRST_TRIP", first, 32'd0);
                if (!with_set)
                    expect_equal("STATUS", status, STATUS_CLEAN);
                else if (before_set)
                    expect_equal("STATUS", status, STATUS_RELEASED);
                else
                    expect_equal("STATUS other than refused", status & ~REFUSED, STATUS_RELEASED);
            end
            STATUS_READ: begin
                expect_status("STATUS read at E", at_event);
                checks++;
                if (at_event[7:0] !== 8'h00 && at_event[7:0] !== 8'hff)
                    fail($sformatf("STATUS read at E mixes latches: %b", at_event[7:0]));
                checks++;
                if (before_set)
                    expect_equal("STATUS read at E", at_event, STATUS_CLEAN);
                else if (at_event !== STATUS_CLEAN && at_event !== STATUS_SET)
                    fail($sformatf("STATUS read at E reads %h, neither %h from before the set nor %h under it",
                                   at_event, STATUS_CLEAN, STATUS_SET));
                expect_equal("FIRST_TRIP", first, 32'd0);
                expect_equal("STATUS", status, with_set ? STATUS_RELEASED : STATUS_CLEAN);
            end
        endcase

        if (kind == STATUS_READ)
            $display("%s: FIRST_TRIP %h, STATUS %h, read at E %h", label, first, status, at_event);
        else
            $display("%s: FIRST_TRIP %h, STATUS %h", label, first, status);

        restore();
    endtask

    // SET HELD
    // Away from any event: STATUS under the set, a clear refused by it, and
    // the latches still set after the release.
    task automatic run_held_set();
        logic [31:0] data;
        cases++;
        label = "set held";
        repeat (2)
            @(posedge clk);
        #(PERIOD - BEFORE);
        set_window();
        repeat (8)
            @(negedge clk);
        bus_read(STATUS, data);
        expect_status("STATUS under the set", data);
        expect_equal("STATUS under the set", data, STATUS_SET);
        bus_write(CLEAR, 14'h0ff);
        bus_read(STATUS, data);
        expect_equal("STATUS after a clear under the set", data, STATUS_SET | REFUSED);
        repeat (HOLD_EDGES)
            @(negedge clk);
        wd_fault = 1'b0;
        repeat (RELEASE_EDGES)
            @(negedge clk);
        bus_read(STATUS, data);
        expect_equal("STATUS after the release", data, STATUS_RELEASED | REFUSED);
        $display("%s: STATUS %h", label, data);
        restore();
    endtask

    // SEQUENCE
    initial begin
        // The reset must fall after time 0, because the arm and hold-off
        // registers run on gated clocks and take their reset only from its edge.
        label = "start";
        #1 rst_n = 1'b0;
        repeat (4)
            @(negedge clk);
        rst_n = 1'b1;
        repeat (4)
            @(negedge clk);
        checking = 1'b1;

        bus_write(HOLDOFF, 14'd0);
        bus_write(ARM, 14'h0ff);
        restore();

        // Controls without the set
        run_case(DECISION, 1'b0, 0, 1'b0);
        run_case(CLEAR_WRITE, 1'b0, 0, 1'b0);
        run_case(STATUS_READ, 1'b0, 0, 1'b0);

        // The window swept over the edges around each event
        for (int kind = DECISION; kind <= STATUS_READ; kind++)
            for (int offset = -3; offset <= 2; offset++)
                for (int settle = 0; settle <= 1; settle++)
                    run_case(event_t'(kind), 1'b1, offset, 1'(settle));

        run_held_set();

        $display("%0d cases, %0d checks, %0d first-stage captures resolved, %0d errors",
                 cases, checks, settled, errors);
        if (errors != 0)
            $error("set window testbench: %0d errors", errors);
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

endmodule

module first_stage_settle (
    input wire clk,
    input wire stage
);

    always @(negedge clk) begin
        if ($isunknown(stage)) begin
            sync_bit.stage1 = set_window_tb.settle_value;
            set_window_tb.settled++;
        end
    end

endmodule
