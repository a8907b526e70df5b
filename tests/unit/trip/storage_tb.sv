// Unit testbench of the trip path's storage without reset, from a random start and in operation.

`timescale 1ns / 1ps

// Every register of one channel that the initialisation loads instead of a reset
`define STORAGE_OF(unit, c) { \
    unit.u_power.g_channel[c].forward_short_limit, \
    unit.u_power.g_channel[c].forward_long_limit, \
    unit.u_power.g_channel[c].reflected_short_limit, \
    unit.u_power.g_channel[c].reflected_long_limit, \
    unit.u_power.g_channel[c].forward_blocks, \
    unit.u_power.g_channel[c].reflected_blocks, \
    unit.u_power.g_channel[c].forward_partial, \
    unit.u_power.g_channel[c].reflected_partial, \
    unit.u_power.g_channel[c].span, \
    unit.u_status.g_channel[c].samples, \
    unit.u_status.g_channel[c].latest, \
    unit.u_status.g_channel[c].snapshot}

// History words at one place of the ring
`define PLACE_OF(unit, p) { \
    unit.u_power.g_place[p].forward_history, \
    unit.u_power.g_place[p].reflected_history}

// Place 7 keeps eleven words of each history
`define LAST_PLACE_OF(unit) { \
    16'd0, unit.u_power.last_forward_history, \
    16'd0, unit.u_power.last_reflected_history}

module storage_tb;

    // SETTINGS
    int unsigned seed;
    int          resets;          // resets in mid-traffic
    int          errors;
    int          checks;
    int          edge_count;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_adc_n = 1'b1;

    always #6.25 clk = ~clk;

    // SCHEDULE, DERIVED AS IN THE TOP
    wire        rst_n;
    wire        run;
    wire [5:0]  frame_cycle;
    wire [15:0] frame_index;
    wire        heartbeat;
    wire        init_busy;
    wire [8:0]  init_addr;
    wire        init_done;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_adc_n),
        .test_mode (1'b0),
        .rst_n_out (rst_n)
    );

    frame_timer u_frame_timer (
        .clk         (clk),
        .rst_n       (rst_n),
        .init_done   (init_done),
        .run         (run),
        .frame_cycle (frame_cycle),
        .frame_index (frame_index),
        .heartbeat   (heartbeat)
    );

    memory_init u_memory_init (
        .clk   (clk),
        .rst_n (rst_n),
        .busy  (init_busy),
        .addr  (init_addr),
        .done  (init_done)
    );

    // INPUTS OF BOTH INSTANCES
    logic        test_mode = 1'b0;
    logic        wd_fault = 1'b0;
    logic        fir_valid;
    logic [2:0]  fir_channel;
    logic [15:0] fir_fwd_i;
    logic [15:0] fir_fwd_q;
    logic [15:0] fir_ref_i;
    logic [15:0] fir_ref_q;
    logic        fir_sat;
    logic        fir_clip;
    logic        cmd_w_valid;
    logic [2:0]  cmd_w_channel;
    logic [15:0] cmd_w_i;
    logic [15:0] cmd_w_q;
    logic [15:0] cmd_u_i;
    logic [15:0] cmd_u_q;
    logic [2:0]  cmd_w_lead;
    logic        cmd_w_new_setting;
    logic        reg_wr;
    logic        reg_rd;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;

    // The upsets are forced on the device's own net, so the reference keeps the true level
    wire dut_init_busy       = init_busy;
    wire reference_init_busy = init_busy;

    // DEVICE UNDER TEST
    wire [31:0] reg_rdata;
    wire        reg_refused;
    wire        coef_csb0;
    wire        coef_web0;
    wire [3:0]  coef_wmask0;
    wire [7:0]  coef_addr0;
    wire [31:0] coef_din0;
    wire [31:0] coef_dout0;
    wire        coef_csb1;
    wire [7:0]  coef_addr1;
    wire [31:0] coef_dout1;
    wire [7:0]  trip_channel;
    wire        trip_global;

    trip_path dut (.init_busy (dut_init_busy), .*);

    sram_256x32 u_deembed_coeff (
        .clk    (clk),
        .csb0   (coef_csb0),
        .web0   (coef_web0),
        .wmask0 (coef_wmask0),
        .addr0  (coef_addr0),
        .din0   (coef_din0),
        .dout0  (coef_dout0),
        .csb1   (coef_csb1),
        .addr1  (coef_addr1),
        .dout1  (coef_dout1)
    );

    // REFERENCE, THE SAME RUN WITHOUT UPSETS
    wire [31:0] reference_rdata;
    wire        reference_refused;
    wire        reference_csb0;
    wire        reference_web0;
    wire [3:0]  reference_wmask0;
    wire [7:0]  reference_addr0;
    wire [31:0] reference_din0;
    wire [31:0] reference_dout0;
    wire        reference_csb1;
    wire [7:0]  reference_addr1;
    wire [31:0] reference_dout1;
    wire [7:0]  reference_trip_channel;
    wire        reference_trip_global;

    trip_path reference (
        .init_busy    (reference_init_busy),
        .reg_rdata    (reference_rdata),
        .reg_refused  (reference_refused),
        .coef_csb0    (reference_csb0),
        .coef_web0    (reference_web0),
        .coef_wmask0  (reference_wmask0),
        .coef_addr0   (reference_addr0),
        .coef_din0    (reference_din0),
        .coef_dout0   (reference_dout0),
        .coef_csb1    (reference_csb1),
        .coef_addr1   (reference_addr1),
        .coef_dout1   (reference_dout1),
        .trip_channel (reference_trip_channel),
        .trip_global  (reference_trip_global),
        .*
    );

    sram_256x32 u_reference_coeff (
        .clk    (clk),
        .csb0   (reference_csb0),
        .web0   (reference_web0),
        .wmask0 (reference_wmask0),
        .addr0  (reference_addr0),
        .din0   (reference_din0),
        .dout0  (reference_dout0),
        .csb1   (reference_csb1),
        .addr1  (reference_addr1),
        .dout1  (reference_dout1)
    );

    // STORAGE OF BOTH INSTANCES
    typedef struct packed {
        logic [15:0]  limit_forward_short;
        logic [15:0]  limit_forward_long;
        logic [15:0]  limit_reflected_short;
        logic [15:0]  limit_reflected_long;
        logic [259:0] store_forward;
        logic [259:0] store_reflected;
        logic [25:0]  sum_forward;          // running sub-block sum R
        logic [25:0]  sum_reflected;
        logic [10:0]  span;
        logic [31:0]  samples;
        logic [161:0] live;
        logic [172:0] snapshot;
    } storage_t;

    localparam int FIELDS = 12;
    // Fields 4, 5 and 8 to 10, loaded by a commit. R is loaded by a commit too, but its new value is modelled.
    localparam bit [FIELDS-1:0] COMMIT_FIELDS  = 12'b0111_0011_0000;
    localparam bit [FIELDS-1:0] SNAPSHOT_FIELD = 12'b1000_0000_0000;

    string field_name [FIELDS] = '{"LIM_FWD_10US", "LIM_FWD_10MS", "LIM_REF_10US", "LIM_REF_10MS",
                                   "forward sub-block store", "reflected sub-block store",
                                   "forward R", "reflected R",
                                   "span k", "SAMPLES", "live status", "snapshot"};

    storage_t dut_storage [8];
    storage_t reference_storage [8];

    for (genvar c = 0; c < 8; c++) begin : g_probe
        assign dut_storage[c]       = `STORAGE_OF(dut, c);
        assign reference_storage[c] = `STORAGE_OF(reference, c);
    end

    // HISTORY RING OF BOTH INSTANCES
    typedef struct packed {
        logic [191:0] history_forward;      // P[n-1] in bits 15:0 to P[n-12]
        logic [191:0] history_reflected;
    } place_t;

    typedef place_t [7:0] ring_t;

    ring_t dut_ring;
    ring_t reference_ring;

    for (genvar p = 0; p < 7; p++) begin : g_ring_probe
        assign dut_ring[p]       = `PLACE_OF(dut, p);
        assign reference_ring[p] = `PLACE_OF(reference, p);
    end
    assign dut_ring[7]       = `LAST_PLACE_OF(dut);
    assign reference_ring[7] = `LAST_PLACE_OF(reference);

    // One commit: place 7 moves to place 0 with the new powers, the others one place on
    function automatic ring_t turn(input ring_t ring, input logic [15:0] forward, input logic [15:0] reflected);
        ring_t moved;
        moved[0].history_forward   = {ring[7].history_forward[175:0], forward};
        moved[0].history_reflected = {ring[7].history_reflected[175:0], reflected};
        for (int p = 1; p < 7; p++)
            moved[p] = ring[p - 1];
        moved[7] = '0;
        moved[7].history_forward[175:0]   = ring[6].history_forward[175:0];
        moved[7].history_reflected[175:0] = ring[6].history_reflected[175:0];
        return moved;
    endfunction

    // The clear turns the ring at every edge with zero powers
    function automatic ring_t cleared_ring(input ring_t ring, input int turns);
        for (int i = 0; i < turns && i < 96; i++)
            ring = turn(ring, '0, '0);
        return ring;
    endfunction

    // Read data, pins, causes and window sums of the last decision
    wire [151:0] dut_outputs = {reg_rdata, reg_refused, trip_channel, trip_global, dut.u_latch.decision_causes,
                                dut.u_power.forward_short, dut.u_power.forward_long,
                                dut.u_power.reflected_short, dut.u_power.reflected_long};
    wire [151:0] reference_outputs = {reference_rdata, reference_refused, reference_trip_channel, reference_trip_global,
                                      reference.u_latch.decision_causes,
                                      reference.u_power.forward_short, reference.u_power.forward_long,
                                      reference.u_power.reflected_short, reference.u_power.reflected_long};

    function automatic storage_t reset_storage();
        storage_t s;
        s = '0;
        s.limit_forward_short   = 16'hffff;
        s.limit_forward_long    = 16'hffff;
        s.limit_reflected_short = 16'hffff;
        s.limit_reflected_long  = 16'hffff;
        return s;
    endfunction

    function automatic logic [259:0] field(input storage_t s, input int i);
        case (i)
            0:       return 260'(s.limit_forward_short);
            1:       return 260'(s.limit_forward_long);
            2:       return 260'(s.limit_reflected_short);
            3:       return 260'(s.limit_reflected_long);
            4:       return s.store_forward;
            5:       return s.store_reflected;
            6:       return 260'(s.sum_forward);
            7:       return 260'(s.sum_reflected);
            8:       return 260'(s.span);
            9:       return 260'(s.samples);
            10:      return 260'(s.live);
            default: return 260'(s.snapshot);
        endcase
    endfunction

    // REPORTING
    task automatic fail(input string what);
        errors++;
        if (errors <= 20)
            $display("FAIL at edge %0d: %s", edge_count, what);
    endtask

    task automatic expect_equal(input string what, input longint got, input longint want);
        checks++;
        if (got !== want)
            fail($sformatf("%s: got %0d (0x%0h), expected %0d (0x%0h)", what, got, got, want, want));
    endtask

    // Compares every field of one channel except those in skip
    task automatic compare_channel(input string what, input int c, input storage_t got, input storage_t want,
                                   input bit [FIELDS-1:0] skip);
        for (int i = 0; i < FIELDS; i++) begin
            if (skip[i])
                continue;
            checks++;
            if (field(got, i) !== field(want, i))
                fail($sformatf("%s, channel %0d, %s: got 0x%0h, expected 0x%0h",
                               what, c, field_name[i], field(got, i), field(want, i)));
        end
    endtask

    // Compares the histories of one place
    task automatic compare_place(input string what, input int p, input place_t got, input place_t want);
        checks++;
        if (got.history_forward !== want.history_forward)
            fail($sformatf("%s, place %0d, forward history: got 0x%0h, expected 0x%0h",
                           what, p, got.history_forward, want.history_forward));
        checks++;
        if (got.history_reflected !== want.history_reflected)
            fail($sformatf("%s, place %0d, reflected history: got 0x%0h, expected 0x%0h",
                           what, p, got.history_reflected, want.history_reflected));
    endtask

    task automatic compare_ring(input string what, input ring_t got, input ring_t want);
        for (int p = 0; p < 8; p++)
            compare_place(what, p, got[p], want[p]);
    endtask

    // MODEL OF THE DECISIONS
    // The identity matrix of set 0 gives a = f and b = r. The other settings keep their reset values,
    // under which the traffic below has no cause but the four power limits.
    typedef struct {
        int          channel;
        int          number;
        int          fir_edge;
        logic [31:0] incident;
        logic [31:0] reflected;
        longint      forward_short;
        longint      forward_long;
        longint      reflected_short;
        longint      reflected_long;
        int          span;
        logic [11:0] causes;
    } decision_t;

    decision_t   results [8][$];
    decision_t   pending [$];         // decisions still to be checked in the pipeline
    longint      forward_power [8][$];
    longint      reflected_power [8][$];
    longint      forward_prefix [8][$];
    longint      reflected_prefix [8][$];
    logic [15:0] limit [8][4];
    int          level [8];           // amplitude of the forward wave, changed now and then

    function automatic longint high_half(input logic [31:0] word);
        return longint'($signed(word[31:16]));
    endfunction

    function automatic longint low_half(input logic [31:0] word);
        return longint'($signed(word[15:0]));
    endfunction

    function automatic longint magnitude(input logic [31:0] word);
        return high_half(word) * high_half(word) + low_half(word) * low_half(word);
    endfunction

    // Sum of the powers of samples first to last, zero before sample 0
    function automatic longint window_sum(input longint prefix [$], input int first, input int last);
        if (first < 0)
            first = 0;
        return prefix[last + 1] - prefix[first];
    endfunction

    // Histories of a channel before its sample n: the twelve powers before it, zero before sample 0
    function automatic place_t channel_entry(input int c, input int n);
        place_t entry;
        entry = '0;
        for (int i = 1; i <= 12 && i <= n; i++) begin
            entry.history_forward[16 * (i - 1) +: 16]   = 16'(forward_power[c][n - i]);
            entry.history_reflected[16 * (i - 1) +: 16] = 16'(reflected_power[c][n - i]);
        end
        return entry;
    endfunction

    // Running sub-block sum R of one power before sample n: the samples of its sub-block up to it,
    // zero at the start of a sub-block
    function automatic logic [25:0] running_sum(input longint prefix [$], input int n);
        return 26'(window_sum(prefix, n / 1250 * 1250, n - 1));
    endfunction

    function automatic decision_t decide(input int c, input int e, input logic [31:0] f, input logic [31:0] r);
        decision_t d;
        longint    pf;
        longint    pr;
        int        n;
        int        j;
        n = forward_power[c].size();
        pf = magnitude(f) >> 16;
        pr = magnitude(r) >> 16;
        forward_power[c].push_back(pf);
        reflected_power[c].push_back(pr);
        forward_prefix[c].push_back(forward_prefix[c][n] + pf);
        reflected_prefix[c].push_back(reflected_prefix[c][n] + pr);

        j = n / 1250;
        d.channel         = c;
        d.number          = n;
        d.fir_edge        = e;
        d.incident        = f;
        d.reflected       = r;
        d.span            = n % 1250 + 1;
        d.forward_short   = 2 * window_sum(forward_prefix[c], n - 11, n) + (n >= 12 ? forward_power[c][n - 12] : 0);
        d.reflected_short = 2 * window_sum(reflected_prefix[c], n - 11, n) + (n >= 12 ? reflected_power[c][n - 12] : 0);
        d.forward_long    = window_sum(forward_prefix[c], (j - 10) * 1250, n);
        d.reflected_long  = window_sum(reflected_prefix[c], (j - 10) * 1250, n);
        d.causes = {d.reflected_long > (12500 + d.span) * longint'(limit[c][3]),
                    d.reflected_short > 25 * longint'(limit[c][2]),
                    d.forward_long > (12500 + d.span) * longint'(limit[c][1]),
                    d.forward_short > 25 * longint'(limit[c][0]),
                    8'd0};
        return d;
    endfunction

    // A wave of the given amplitude, never zero, so that the phase check stays clean
    function automatic logic [31:0] random_wave(input int size);
        logic [15:0] i;
        logic [15:0] q;
        i = 16'($urandom_range(size / 8 + 1, size));
        q = 16'($urandom_range(0, 2 * size)) - 16'(size);
        if ($urandom_range(0, 1))
            i = -i;
        return {i, q};
    endfunction

    // REGISTER BUS
    typedef struct {
        bit          write;
        logic [11:0] address;
        logic [31:0] data;
    } request_t;

    request_t    requests [$];
    logic [31:0] read_answers [$];
    int          bus_busy;
    int          read_due;
    bit          write_due;
    request_t    write_pending;

    task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
        request_t request;
        request.write   = 1'b1;
        request.address = address;
        request.data    = data;
        requests.push_back(request);
        wait (requests.size() == 0 && bus_busy == 0);
    endtask

    task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
        request_t request;
        request.write   = 1'b0;
        request.address = address;
        request.data    = 32'd0;
        requests.push_back(request);
        wait (read_answers.size() != 0);
        data = read_answers.pop_front();
    endtask

    task automatic check_read(input string what, input logic [11:0] address, input logic [31:0] want);
        logic [31:0] data;
        bus_read(address, data);
        expect_equal(what, data, want);
    endtask

    // CLOCKED PROCESS: SCHEDULE, TRAFFIC, MODEL AND CHECKS
    // Edges count from the first rising edge at which rst_adc_n is sampled high, which is edge 1.
    event       edge_done;
    bit         forcing;
    bit         seeded;
    bit         started;          // the first reset has been applied
    int         cleared_checks;   // storage checks against the reset values since the last reset
    ring_t      reset_ring;       // rings when the last reset was applied
    ring_t      reset_reference_ring;

    function automatic int fir_edge(input int c, input int n);
        return 616 + 64 * n + 8 * c;
    endfunction

    always @(posedge clk or negedge rst_adc_n) begin
        int          c;
        logic [31:0] f;
        logic [31:0] r;
        decision_t   d;
        request_t    request;

        if (!rst_adc_n || !started) begin
            edge_count = 0;
            fir_valid <= 1'b0;
            cmd_w_valid <= 1'b0;
            reg_wr <= 1'b0;
            reg_rd <= 1'b0;
        end else begin
            edge_count = edge_count + 1;
            // This process draws its own numbers, so it takes its own seed
            if (!seeded) begin
                void'($urandom(seed + 1));
                seeded = 1'b1;
            end

            // Start-up edges of the plan
            if (edge_count <= 530) begin
                expect_equal("init_busy before this edge", init_busy, edge_count <= 514);
                expect_equal("run before this edge", run, edge_count > 520);
            end

            // Reset values once twelve edges of the clear have passed, four of them inside the reset,
            // once the ring has turned twelve times, at the end of the initialisation, and still before
            // the first commit. Each channel loads R at every edge of the clear from the pipeline's
            // running sums, which reset, so R is zero from the first edge and the channels are compared
            // with the reset values at all four edges. After twelve edges the ring holds only one or two
            // zero words in each history, so it is compared with the ring at the reset turned as often.
            if (edge_count == 9 || edge_count == 93 || edge_count == 515 || edge_count == fir_edge(0, 0) + 13) begin
                for (int i = 0; i < 8; i++) begin
                    compare_channel($sformatf("device after the initialisation, edge %0d", edge_count), i,
                                    dut_storage[i], reset_storage(), '0);
                    compare_channel($sformatf("reference after the initialisation, edge %0d", edge_count), i,
                                    reference_storage[i], reset_storage(), '0);
                end
                compare_ring($sformatf("device ring after the initialisation, edge %0d", edge_count),
                             dut_ring, cleared_ring(reset_ring, edge_count + 3));
                compare_ring($sformatf("reference ring after the initialisation, edge %0d", edge_count),
                             reference_ring, cleared_ring(reset_reference_ring, edge_count + 3));
                if (edge_count >= 93)
                    compare_ring($sformatf("device ring after twelve turns of the clear, edge %0d", edge_count), dut_ring, '0);
                cleared_checks++;
            end

            // The reference makes the same decisions and holds the same storage
            if (edge_count >= 515) begin
                for (int i = 0; i < 8; i++)
                    if (dut_storage[i] !== reference_storage[i])
                        compare_channel("device against the reference", i, dut_storage[i], reference_storage[i], '0);
                if (dut_ring !== reference_ring)
                    compare_ring("device ring against the reference", dut_ring, reference_ring);
            end
            checks++;
            if (dut_outputs !== reference_outputs)
                fail($sformatf("outputs or decisions differ from the reference: %h against %h", dut_outputs, reference_outputs));
            if (forcing) begin
                expect_equal("forced init_busy of the device", dut.init_busy, 1'b1);
                expect_equal("init_busy of the reference", reference.init_busy, 1'b0);
            end

            // Decisions in the pipeline: histories and R read, window sums, causes and the commit
            foreach (pending[i]) begin
                d = pending[i];
                if (edge_count == d.fir_edge + 2 || edge_count == d.fir_edge + 3)
                    compare_place($sformatf("ring read at E + %0d, channel %0d decision %0d",
                                            edge_count - d.fir_edge, d.channel, d.number),
                                  6, dut_ring[6], channel_entry(d.channel, d.number));
                if (edge_count == d.fir_edge + 2) begin
                    expect_equal($sformatf("forward R at E + 2, channel %0d decision %0d", d.channel, d.number),
                                 dut_storage[d.channel].sum_forward,
                                 running_sum(forward_prefix[d.channel], d.number));
                    expect_equal($sformatf("reflected R at E + 2, channel %0d decision %0d", d.channel, d.number),
                                 dut_storage[d.channel].sum_reflected,
                                 running_sum(reflected_prefix[d.channel], d.number));
                end
                if (edge_count == d.fir_edge + 11) begin
                    expect_equal($sformatf("S10 of Pf, channel %0d decision %0d", d.channel, d.number),
                                 dut.u_power.forward_short, d.forward_short);
                    expect_equal($sformatf("F of Pf, channel %0d decision %0d", d.channel, d.number),
                                 dut.u_power.forward_long, d.forward_long);
                    expect_equal($sformatf("S10 of Pr, channel %0d decision %0d", d.channel, d.number),
                                 dut.u_power.reflected_short, d.reflected_short);
                    expect_equal($sformatf("F of Pr, channel %0d decision %0d", d.channel, d.number),
                                 dut.u_power.reflected_long, d.reflected_long);
                end
                if (edge_count == d.fir_edge + 13)
                    expect_equal($sformatf("causes, channel %0d decision %0d", d.channel, d.number),
                                 dut.u_latch.decision_causes, d.causes);
                if (edge_count == d.fir_edge + 14) begin
                    expect_equal($sformatf("span k after the commit, channel %0d decision %0d", d.channel, d.number),
                                 dut_storage[d.channel].span, d.span);
                    expect_equal($sformatf("SAMPLES after the commit, channel %0d decision %0d", d.channel, d.number),
                                 dut_storage[d.channel].samples, d.number + 1);
                end
            end
            while (pending.size() != 0 && edge_count >= pending[0].fir_edge + 14)
                void'(pending.pop_front());

            // Register write or read executing at this edge
            if (write_due && write_pending.address[11:8] == 4'h1 && write_pending.address[4:0] >= 5'h06
                && write_pending.address[4:0] <= 5'h09)
                limit[write_pending.address[7:5]][write_pending.address[4:0] - 5'h06] = write_pending.data[15:0];
            if (read_due == edge_count) begin
                read_answers.push_back(reg_rdata);
                read_due = 0;
            end

            // Decision of a channel, every channel once a frame from E_fir(0, 0)
            fir_valid <= 1'b0;
            cmd_w_valid <= 1'b0;
            if (edge_count >= fir_edge(0, 0) && (edge_count - fir_edge(0, 0)) % 8 == 0) begin
                c = (edge_count - fir_edge(0, 0)) / 8 % 8;
                if ($urandom_range(0, 39) == 0)
                    level[c] = $urandom_range(0, 2) == 0 ? 2000 : ($urandom_range(0, 1) ? 6000 : 11000);
                f = random_wave(level[c]);
                r = random_wave(2000);
                d = decide(c, edge_count, f, r);
                results[c].push_back(d);
                pending.push_back(d);

                fir_valid <= 1'b1;
                fir_channel <= 3'(c);
                {fir_fwd_i, fir_fwd_q} <= f;
                {fir_ref_i, fir_ref_q} <= r;
                cmd_w_valid <= 1'b1;
                cmd_w_channel <= 3'(c);
                {cmd_w_i, cmd_w_q} <= f;
                {cmd_u_i, cmd_u_q} <= f;
            end

            // Register bus: one access at a time
            write_due = 1'b0;
            reg_wr <= 1'b0;
            reg_rd <= 1'b0;
            if (bus_busy > 0)
                bus_busy--;
            if (bus_busy == 0 && requests.size() != 0) begin
                request = requests.pop_front();
                reg_addr <= request.address;
                reg_wdata <= request.data;
                if (request.write) begin
                    reg_wr <= 1'b1;
                    write_due = 1'b1;
                    write_pending = request;
                    bus_busy = 2;
                end else begin
                    reg_rd <= 1'b1;
                    read_due = edge_count + 2;
                    bus_busy = 3;
                end
            end
            -> edge_done;
        end
    end

    // CHECK HELPERS
    task automatic wait_until_edge(input int target);
        while (edge_count < target)
            @(edge_done);
    endtask

    // Snapshot registers against the decision that a SAMPLES read of the given count includes
    task automatic check_snapshot_of(input int c, input logic [31:0] count);
        logic [11:0] base;
        decision_t   d;
        base = 12'h100 + 12'(32 * c);
        if (count == 0 || count > results[c].size()) begin
            fail($sformatf("SAMPLES of channel %0d reads %0d, with %0d decisions made", c, count, results[c].size()));
            return;
        end
        d = results[c][count - 1];
        check_read($sformatf("SNAP_A of %0d", c), base + 12'h11, d.incident);
        check_read($sformatf("SNAP_B of %0d", c), base + 12'h12, d.reflected);
        check_read($sformatf("SNAP_FWD_10US of %0d", c), base + 12'h13, d.forward_short);
        check_read($sformatf("SNAP_FWD_10MS of %0d", c), base + 12'h14, d.forward_long);
        check_read($sformatf("SNAP_REF_10US of %0d", c), base + 12'h15, d.reflected_short);
        check_read($sformatf("SNAP_REF_10MS of %0d", c), base + 12'h16, d.reflected_long);
        check_read($sformatf("SNAP_SPAN of %0d", c), base + 12'h17, d.span);
    endtask

    task automatic check_snapshot(input int c);
        logic [31:0] count;
        bus_read(12'h100 + 12'(32 * c) + 12'h10, count);
        check_snapshot_of(c, count);
    endtask

    task automatic check_snapshot_zero(input string what, input int c);
        logic [11:0] base;
        base = 12'h100 + 12'(32 * c);
        for (int offset = 'h11; offset <= 'h17; offset++)
            check_read($sformatf("%s, channel %0d offset 0x%0h", what, c, offset), base + 12'(offset), 32'd0);
    endtask

    // TESTS
    task automatic reset_model();
        for (int c = 0; c < 8; c++) begin
            results[c].delete();
            forward_power[c].delete();
            reflected_power[c].delete();
            forward_prefix[c].delete();
            reflected_prefix[c].delete();
            forward_prefix[c].push_back(0);
            reflected_prefix[c].push_back(0);
            for (int i = 0; i < 4; i++)
                limit[c][i] = 16'hffff;
            level[c] = 6000;
        end
        pending.delete();
        requests.delete();
        read_answers.delete();
        bus_busy = 0;
        read_due = 0;
        write_due = 1'b0;
        cleared_checks = 0;
    endtask

    // A reset of the minimum length, 4 clk_adc cycles
    task automatic apply_reset();
        rst_adc_n = 1'b0;
        started = 1'b1;
        reset_ring = dut_ring;
        reset_reference_ring = reference_ring;
        reset_model();
        #50 rst_adc_n = 1'b1;
    endtask

    // Reset values at the first access of each register. Half of the channels have SAMPLES read first,
    // so that their snapshot shows the copy of the live status, and the other half their snapshot first.
    task automatic check_first_accesses(input bit samples_first_high);
        int          first [4];
        int          second [4];
        logic [31:0] data;
        for (int i = 0; i < 4; i++) begin
            first[i]  = samples_first_high ? 4 + i : i;
            second[i] = samples_first_high ? i : 4 + i;
        end

        // The register file starts an access at edge 521 at the earliest
        wait_until_edge(520);
        foreach (first[i])
            check_read($sformatf("first SAMPLES of channel %0d", first[i]), 12'h110 + 12'(32 * first[i]), 32'd0);
        foreach (second[i]) begin
            check_snapshot_zero("first snapshot read", second[i]);
            check_read($sformatf("first SAMPLES of channel %0d", second[i]), 12'h110 + 12'(32 * second[i]), 32'd0);
        end
        foreach (first[i])
            check_snapshot_zero("snapshot of the live status at the first SAMPLES read", first[i]);
        for (int c = 0; c < 8; c++) begin
            for (int i = 0; i < 4; i++)
                check_read($sformatf("first read of limit %0d, channel %0d", i, c),
                           12'h106 + 12'(32 * c + i), 32'h0000_ffff);
            check_read($sformatf("first CAUSE of channel %0d", c), 12'h118 + 12'(32 * c), 32'd0);
        end
        check_read("first FIRST_TRIP", 12'h008, 32'd0);
        bus_read(12'h003, data);
        expect_equal("first STATUS", data, 32'h0000_07ff);
        expect_equal("storage checks at edges 9, 93, 515 and 629", cleared_checks, 4);
    endtask

    // Limits near the power of the traffic, so that some decisions violate them. The 10 ms window
    // covers only n + 1 of its 12,500 + k samples in a run of about 1,250 frames, so its limits are low.
    task automatic write_limits();
        for (int c = 0; c < 8; c++) begin
            bus_write(12'h106 + 12'(32 * c), $urandom_range(500, 3000));
            bus_write(12'h107 + 12'(32 * c), $urandom_range(20, 60));
            bus_write(12'h108 + 12'(32 * c), $urandom_range(20, 80));
            bus_write(12'h109 + 12'(32 * c), $urandom_range(1, 5));
        end
    endtask

    // Traffic up to the given frame, with a snapshot read every 50 frames
    task automatic run_to_frame(input int frame);
        while (edge_count < 520 + 64 * frame) begin
            wait_until_edge(edge_count + 64 * 50 < 520 + 64 * frame ? edge_count + 64 * 50 : 520 + 64 * frame);
            check_snapshot($urandom_range(0, 7));
        end
    endtask

    // init_busy of the device held high for some cycles from the cycle after edge start. Every
    // register that no commit, limit write or SAMPLES read loaded in that time must equal its copy,
    // R of a committing channel the model's running sum after its commit, and the ring its copy
    // turned once for each commit, with the model's new words.
    task automatic upset(input string what, input int start, input int cycles,
                         input int write_channel = -1, input int read_channel = -1);
        storage_t      copy [8];
        ring_t         ring_copy;
        bit [7:0]      committed;
        int            limit_data;
        logic [31:0]   count;
        bit [FIELDS-1:0] skip;

        $display("upset of init_busy, %0d cycles: %s", cycles, what);
        wait_until_edge(start);
        #1;
        copy = dut_storage;
        ring_copy = dut_ring;
        force dut.init_busy = 1'b1;
        forcing = 1'b1;
        if (write_channel >= 0) begin
            request_t request;
            limit_data = $urandom_range(20, 80);
            request.write   = 1'b1;
            request.address = 12'h108 + 12'(32 * write_channel);
            request.data    = limit_data;
            requests.push_back(request);
            copy[write_channel].limit_reflected_short = 16'(limit_data);
        end
        if (read_channel >= 0) begin
            request_t request;
            request.write   = 1'b0;
            request.address = 12'h110 + 12'(32 * read_channel);
            request.data    = 32'd0;
            requests.push_back(request);
        end
        wait_until_edge(start + cycles);
        #1;
        release dut.init_busy;
        forcing = 1'b0;

        // Commits at E_fir + 13 fall on edges 629 + 8m
        committed = 8'd0;
        for (int e = start + 1; e <= start + cycles; e++)
            if (e >= fir_edge(0, 0) + 13 && (e - fir_edge(0, 0) - 13) % 8 == 0) begin
                int     m;
                place_t entry;
                m = (e - fir_edge(0, 0) - 13) / 8;
                committed[m % 8] = 1'b1;
                entry = channel_entry(m % 8, m / 8 + 1);
                ring_copy = turn(ring_copy, entry.history_forward[15:0], entry.history_reflected[15:0]);
                copy[m % 8].sum_forward   = running_sum(forward_prefix[m % 8], m / 8 + 1);
                copy[m % 8].sum_reflected = running_sum(reflected_prefix[m % 8], m / 8 + 1);
            end
        compare_ring($sformatf("ring after the upset (%s) against the copy", what), dut_ring, ring_copy);
        compare_ring($sformatf("ring after the upset (%s) against the reference", what), dut_ring, reference_ring);
        for (int c = 0; c < 8; c++) begin
            skip = committed[c] ? COMMIT_FIELDS : '0;
            if (c == read_channel)
                skip |= SNAPSHOT_FIELD;
            compare_channel($sformatf("after the upset (%s) against the copy", what), c, dut_storage[c], copy[c], skip);
            compare_channel($sformatf("after the upset (%s) against the reference", what), c,
                            dut_storage[c], reference_storage[c], '0);
        end
        if (read_channel >= 0) begin
            wait (read_answers.size() != 0);
            count = read_answers.pop_front();
            check_snapshot_of(read_channel, count);
        end
    endtask

    task automatic test_upsets();
        int n;
        n = 1249;    // every channel ends its first sub-block in this frame
        run_to_frame(n - 1);
        upset("a cycle without a commit", fir_edge(0, n - 1) + 2, 1);
        upset("the commit of channel 1 at the end of its sub-block", fir_edge(1, n) + 12, 1);
        upset("the commits of channels 4 and 5 at the end of their sub-blocks, a limit write and a SAMPLES read",
              fir_edge(4, n) + 6, 20, 2, 3);
        upset("the commit of channel 7", fir_edge(7, n + 1) + 12, 1);
        upset("the commits of channels 0, 1 and 2", fir_edge(0, n + 3) + 10, 20);
        foreach (results[c])
            check_snapshot(c);
    endtask

    // Reset points in the decision's cycles, E_fir + k
    int reset_cycle [8] = '{13, 12, 9, 2, 0, 10, 14, 5};

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("resets=%d", resets))
            resets = 3;
        void'($urandom(seed));
        errors = 0;
        checks = 0;
        forcing = 1'b0;
        fir_valid = 1'b0;
        cmd_w_valid = 1'b0;
        reg_wr = 1'b0;
        reg_rd = 1'b0;
        reg_addr = 12'd0;
        reg_wdata = 32'd0;
        {fir_channel, fir_fwd_i, fir_fwd_q, fir_ref_i, fir_ref_q, fir_sat, fir_clip} = '0;
        {cmd_w_channel, cmd_w_i, cmd_w_q, cmd_u_i, cmd_u_q, cmd_w_lead, cmd_w_new_setting} = '0;

        // From the random start state. The synchroniser's output must rise first, so that the
        // registers with a reset see it fall whatever value they start from.
        repeat (3)
            @(posedge clk);
        #1;
        $display("reset from the start state: channel 0 holds LIM_FWD_10US %h and SAMPLES %h, place 0 a forward history %h",
                 dut_storage[0].limit_forward_short, dut_storage[0].samples, dut_ring[0].history_forward[63:0]);
        apply_reset();
        for (int round = 0; round <= resets; round++) begin
            check_first_accesses(round % 2);
            write_limits();
            if (round == 0)
                test_upsets();
            if (round < resets) begin
                int c;
                int k;
                c = (seed + round) % 8;
                k = reset_cycle[(3 * (seed - 1) + round) % 8];
                run_to_frame(1255);
                $display("reset in traffic at E_fir + %0d of channel %0d, decision 1256", k, c);
                wait_until_edge(fir_edge(c, 1256) + k);
                #1;
                apply_reset();
            end else begin
                run_to_frame(1300);
            end
        end

        // How often each power limit was exceeded, over the decisions since the last reset
        begin
            int count [4];
            count = '{0, 0, 0, 0};
            foreach (results[c, n])
                for (int i = 0; i < 4; i++)
                    count[i] += results[c][n].causes[8 + i];
            $display("decisions over LIM_FWD_10US, LIM_FWD_10MS, LIM_REF_10US, LIM_REF_10MS: %0d %0d %0d %0d",
                     count[0], count[1], count[2], count[3]);
        end
        $display("%0d checks, %0d errors", checks, errors);
        if (errors != 0)
            $error("storage testbench: %0d errors", errors);
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

endmodule
