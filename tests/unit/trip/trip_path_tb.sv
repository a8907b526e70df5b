// Unit testbench of the trip path against a model written from the plan's arithmetic.

`timescale 1ns / 1ps

module trip_path_tb;

    // SETTINGS
    int          edge_count;
    int unsigned seed;
    int          frames;      // frames of random traffic
    int          errors;
    int          checks;

    // CLOCK
    logic clk = 1'b0;
    bit   clock_running = 1'b1;

    always #6.25 clk = clock_running ? ~clk : 1'b0;

    // DEVICE UNDER TEST
    logic        rst_n;
    logic        test_mode;
    logic        run;
    logic [5:0]  frame_cycle;
    logic [15:0] frame_index;
    logic        init_busy;
    logic [8:0]  init_addr;
    logic        init_done;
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
    wire  [31:0] reg_rdata;
    wire         reg_refused;
    wire         coef_csb0;
    wire         coef_web0;
    wire  [3:0]  coef_wmask0;
    wire  [7:0]  coef_addr0;
    wire  [31:0] coef_din0;
    wire  [31:0] coef_dout0;
    wire         coef_csb1;
    wire  [7:0]  coef_addr1;
    wire  [31:0] coef_dout1;
    logic        wd_fault;
    wire  [7:0]  trip_channel;
    wire         trip_global;

    trip_path dut (.*);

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

    // REPORTING
    task automatic fail(input string what);
        errors++;
        if (errors <= 20)
            $display("FAIL at edge %0d: %s", edge_count, what);
    endtask

    task automatic expect_equal(input string what, input longint got, input longint want);
        checks++;
        if (got != want)
            fail($sformatf("%s: got %0d (0x%0h), expected %0d (0x%0h)", what, got, got, want, want));
    endtask

    // MODEL STATE
    // Edges count from the first rising edge with rst_n high, which is edge 1.
    int        decision_count [8];
    logic [31:0] memory [256];
    logic [31:0] previous_lead_word [8];
    int        remain [8];
    int        blank_run [8];
    longint    forward_power [8][$];
    longint    reflected_power [8][$];
    longint    forward_prefix [8][$];
    longint    reflected_prefix [8][$];

    // Settings as the model sees them
    logic [15:0] amp_lo [8];
    logic [15:0] amp_hi [8];
    logic [15:0] phase_tan [8];
    logic [31:0] cmd_floor [8];
    logic [31:0] abs_floor [8];
    logic [15:0] limit [8][4];
    logic [15:0] blank_step;
    logic [3:0]  blank_length;
    logic [23:0] active_set;
    logic [23:0] active_set_delay [3];
    logic [7:0]  arm;
    logic [13:0] holdoff;

    // Results of each decision, for the snapshot checks
    typedef struct {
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

    // Interlock state, cycle by cycle
    logic [7:0]  latch;
    logic [7:0]  last_clean;
    logic [7:0]  pin_channel;
    logic        pin_global;
    logic [11:0] cause_record [8];
    logic        holdoff_done;
    logic        first_valid;
    logic [2:0]  first_channel;
    logic [11:0] first_causes;
    logic        refused;
    logic        refused_pulse;

    // Decisions that commit at a given edge
    typedef struct {
        int          channel;
        logic [11:0] causes;
    } commit_t;

    commit_t commits [int];

    // Watchdog set synchroniser as the model sees it
    bit      watchdog_stage1 = 1'b1;
    bit      watchdog_stage2 = 1'b1;

    // The set as the logic sees it, two edges behind the synchroniser's output
    bit      set_stage1 = 1'b0;
    bit      set_seen = 1'b0;
    logic [7:0] latch_state;

    always @(posedge wd_fault) begin
        watchdog_stage1 = 1'b0;
        watchdog_stage2 = 1'b0;
    end

    event    edge_done;

    // STIMULUS CONTROL
    // force_fault[c] makes the decisions of channel c report fir_sat; quiet[c] makes them clean.
    bit   [7:0] force_fault;
    bit   [7:0] quiet;
    bit         random_traffic;

    // One decision as the command delay and the filter give it
    typedef struct {
        logic [31:0] f;
        logic [31:0] r;
        logic [31:0] w;
        logic [31:0] u;
        logic [2:0]  lead;
        bit          new_setting;
    } input_t;

    input_t     directed [8][$];    // inputs of the next decisions of a channel

    // ARITHMETIC OF THE PLAN
    function automatic longint sat16(input longint value);
        if (value > 32767)
            return 32767;
        if (value < -32768)
            return -32768;
        return value;
    endfunction

    function automatic longint bound(input longint value);
        if (value > 18000)
            return 18000;
        if (value < -18000)
            return -18000;
        return value;
    endfunction

    function automatic longint high_half(input logic [31:0] word);
        return longint'($signed(word[31:16]));
    endfunction

    function automatic longint low_half(input logic [31:0] word);
        return longint'($signed(word[15:0]));
    endfunction

    // Row of the matrix applied to f and r, rounded; returns {I, Q} and sets clamped
    function automatic logic [31:0] matrix_row(input logic [31:0] m_f, input logic [31:0] m_r,
                                               input logic [31:0] f, input logic [31:0] r,
                                               output bit clamped);
        longint sum_i;
        longint sum_q;
        longint out_i;
        longint out_q;
        sum_i = high_half(m_f) * high_half(f) - low_half(m_f) * low_half(f)
              + high_half(m_r) * high_half(r) - low_half(m_r) * low_half(r);
        sum_q = high_half(m_f) * low_half(f) + low_half(m_f) * high_half(f)
              + high_half(m_r) * low_half(r) + low_half(m_r) * high_half(r);
        out_i = sat16((sum_i + 8192) >>> 14);
        out_q = sat16((sum_q + 8192) >>> 14);
        clamped = out_i != ((sum_i + 8192) >>> 14) || out_q != ((sum_q + 8192) >>> 14);
        return {out_i[15:0], out_q[15:0]};
    endfunction

    function automatic longint magnitude(input logic [31:0] word);
        return high_half(word) * high_half(word) + low_half(word) * low_half(word);
    endfunction

    // Sum of powers of samples first .. last of a history, zero before sample 0
    function automatic longint window_sum(input longint prefix [$], input int first, input int last);
        if (first < 0)
            first = 0;
        return prefix[last + 1] - prefix[first];
    endfunction

    // One decision: the model's causes and results
    function automatic decision_t decide(input int c, input input_t in, input bit sat_in, input bit clip_in);
        decision_t   d;
        logic [31:0] f;
        logic [31:0] r;
        logic [31:0] w;
        int          base;
        bit          clamp_a;
        bit          clamp_b;
        longint      a2;
        longint      b2;
        longint      w2;
        longint      re;
        longint      im;
        longint      im_abs;
        bit          below;
        bit          step;
        bit          blanked;
        bit          amplitude;
        bit          phase;
        bit          floor_cause;
        bit          range;
        bit          overrun;
        longint      pf;
        longint      pr;
        int          n;
        int          j;
        int          k;
        longint      short_f;
        longint      long_f;
        longint      short_r;
        longint      long_r;
        longint      delta_i;
        longint      delta_q;

        f = in.f;
        r = in.r;
        w = in.w;
        base = 32 * active_set_delay[2][3 * c +: 3] + 4 * c;
        d.incident  = matrix_row(memory[base], memory[base + 1], f, r, clamp_a);
        d.reflected = matrix_row(memory[base + 2], memory[base + 3], f, r, clamp_b);

        a2 = magnitude(d.incident);
        b2 = magnitude(d.reflected);
        w2 = magnitude(w);
        re = high_half(d.incident) * high_half(w) + low_half(d.incident) * low_half(w);
        im = low_half(d.incident) * high_half(w) - high_half(d.incident) * low_half(w);
        im_abs = im < 0 ? -im : im;

        below       = w2 < longint'(cmd_floor[c]);
        floor_cause = below && a2 > longint'(abs_floor[c]);
        amplitude   = !below && (16384 * a2 < longint'(amp_lo[c]) * w2 || 16384 * a2 > longint'(amp_hi[c]) * w2);
        phase       = !below && (re <= 0 || 16384 * im_abs > longint'(phase_tan[c]) * re);
        range       = longint'(amp_hi[c]) * w2 > 64'd16384 * 32767 * 32767;

        // Blanking, started by a step of the lead word u
        delta_i = high_half(in.u) - high_half(previous_lead_word[c]);
        delta_q = low_half(in.u) - low_half(previous_lead_word[c]);
        if (delta_i < 0)
            delta_i = -delta_i;
        if (delta_q < 0)
            delta_q = -delta_q;
        step = delta_i > longint'(blank_step) || delta_q > longint'(blank_step) || in.new_setting;
        remain[c] = step ? int'(in.lead) + int'(blank_length) : (remain[c] > 0 ? remain[c] - 1 : 0);
        blanked = remain[c] > 0;
        blank_run[c] = blanked ? blank_run[c] + 1 : 0;
        overrun = blank_run[c] >= 17;
        previous_lead_word[c] = in.u;

        // Power windows
        n = decision_count[c];
        pf = a2 >> 16;
        pr = b2 >> 16;
        forward_power[c].push_back(pf);
        reflected_power[c].push_back(pr);
        forward_prefix[c].push_back(forward_prefix[c][n] + pf);
        reflected_prefix[c].push_back(reflected_prefix[c][n] + pr);
        j = n / 1250;
        k = n % 1250 + 1;
        short_f = 2 * window_sum(forward_prefix[c], n - 11, n) + (n >= 12 ? forward_power[c][n - 12] : 0);
        short_r = 2 * window_sum(reflected_prefix[c], n - 11, n) + (n >= 12 ? reflected_power[c][n - 12] : 0);
        long_f  = window_sum(forward_prefix[c], (j - 10) * 1250, n);
        long_r  = window_sum(reflected_prefix[c], (j - 10) * 1250, n);

        d.forward_short   = short_f;
        d.forward_long    = long_f;
        d.reflected_short = short_r;
        d.reflected_long  = long_r;
        d.span            = k;
        d.causes = {long_r > (12500 + k) * longint'(limit[c][3]),
                    short_r > 25 * longint'(limit[c][2]),
                    long_f > (12500 + k) * longint'(limit[c][1]),
                    short_f > 25 * longint'(limit[c][0]),
                    clip_in, clamp_a || clamp_b, sat_in, overrun, range,
                    floor_cause && !blanked, phase && !blanked, amplitude && !blanked};
        decision_count[c]++;
        return d;
    endfunction

    // REGISTER BUS
    // Requests queue up for the clocked process, which issues one at a time.
    typedef struct {
        bit          write;
        logic [11:0] address;
        logic [31:0] data;
    } request_t;

    request_t    requests [$];
    logic [31:0] read_answers [$];
    int          bus_busy;         // cycles until the bus is free again
    int          read_due;         // edge at which the pending read data is taken, 0 if none
    bit          write_due;        // a write executes at the next edge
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

    // Effect of a write on the model, at the edge at which it executes
    task automatic model_write(input logic [11:0] address, input logic [31:0] data,
                               input bit commit_now, input int commit_channel, input logic [11:0] commit_causes,
                               output bit refused_now);
        int c;
        int offset;
        c = address[7:5];
        offset = address[4:0];
        refused_now = 1'b0;
        if (address[11:8] == 4'h4) begin
            if (!init_done)
                refused_now = 1'b1;
            else
                memory[address[7:0]] = data;
        end else if (address[11:8] == 4'h1) begin
            case (offset)
                5'h01: amp_lo[c] = data[15:0];
                5'h02: amp_hi[c] = data[15:0];
                5'h03: phase_tan[c] = data[15:0];
                5'h04: cmd_floor[c] = data;
                5'h05: abs_floor[c] = data;
                5'h06: limit[c][0] = data[15:0];
                5'h07: limit[c][1] = data[15:0];
                5'h08: limit[c][2] = data[15:0];
                5'h09: limit[c][3] = data[15:0];
                default: ;
            endcase
        end else begin
            case (address)
                12'h001: arm = data[7:0];
                12'h004: begin
                    if (arm == 8'd0)
                        holdoff = data[13:0];
                    else
                        refused_now = 1'b1;
                end
                12'h006: active_set = data[23:0];
                12'h007: begin
                    blank_step   = data[15:0];
                    blank_length = data[19:16];
                end
                default: ;
            endcase
        end
    endtask

    // CLOCKED PROCESS: SCHEDULE, STIMULUS, MODEL AND CHECKS
    int           fir_edge;
    int           t;
    logic [31:0]  stimulus_w [8];
    int           stepping [8];
    logic [31:0]  upcoming [8][$];
    logic [2:0]   lead_now [8];

    // Inputs with the lead word equal to w and no lead
    function automatic input_t plain(input logic [31:0] f, input logic [31:0] r, input logic [31:0] w);
        input_t in;
        in.f = f;
        in.r = r;
        in.w = w;
        in.u = w;
        in.lead = 3'd0;
        in.new_setting = 1'b0;
        return in;
    endfunction

    // The command walks, jumps now and then, and steps on every sample in bursts
    function automatic logic [31:0] next_command(input int c);
        logic [31:0] w;
        w = stimulus_w[c];
        if (stepping[c] > 0) begin
            stepping[c]--;
            w = {16'(sat16(high_half(w) + (w[16] ? -5000 : 5000))), w[15:0] ^ 16'h0001};
        end else if ($urandom_range(0, 199) == 0) begin
            stepping[c] = $urandom_range(10, 30);
        end else if ($urandom_range(0, 9) == 0) begin
            w = {16'($urandom_range(0, 65535)), 16'($urandom_range(0, 65535))};
        end else if ($urandom_range(0, 4) == 0) begin
            w = {16'(bound(high_half(w) + $urandom_range(0, 8000) - 4000)),
                 16'(bound(low_half(w) + $urandom_range(0, 8000) - 4000))};
        end else if ($urandom_range(0, 29) == 0) begin
            w = {16'($urandom_range(0, 1200)) - 16'd600, 16'($urandom_range(0, 1200)) - 16'd600};
        end
        stimulus_w[c] = w;
        return w;
    endfunction

    always @(posedge clk or negedge rst_n) begin
        int           c;
        int           n;
        input_t       in;
        bit           sat_in;
        bit           clip_in;
        bit           clamp;
        decision_t    d;
        commit_t      now;
        bit           commit_now;
        logic [7:0]   hit;
        logic [7:0]   clean;
        logic [7:0]   ask;
        logic [7:0]   accept;
        bit           refused_write;
        bit           refused_any;
        logic [7:0]   next_latch;
        logic [7:0]   latch_seen;
        logic [11:0]  erase;
        request_t     request;

        if (!rst_n) begin
            edge_count <= 0;
        end else begin
            edge_count = edge_count + 1;
            // This process draws its own numbers, so it takes its own seed
            if (edge_count == 1)
                void'($urandom(seed + 1));

            // Checks of the outputs as they stood before this edge
            if (edge_count > 3) begin
                // The watchdog's set acts at once, without waiting for this edge
                expect_equal("trip_channel", trip_channel, watchdog_stage2 ? pin_channel : 8'hff);
                expect_equal("trip_global", trip_global, watchdog_stage2 ? pin_global : 1'b1);
                expect_equal("reg_refused", reg_refused, refused_pulse);
                if ($isunknown({trip_channel, trip_global, reg_rdata, reg_refused, coef_csb0, coef_web0,
                                coef_addr0, coef_din0, coef_csb1, coef_addr1}))
                    fail("unknown value at an output");
            end

            // Commit of a decision at this edge
            commit_now = commits.exists(edge_count);
            if (commit_now) begin
                now = commits[edge_count];
                expect_equal($sformatf("causes of channel %0d", now.channel),
                             dut.u_latch.decision_causes, now.causes);
                commits.delete(edge_count);
            end
            hit = commit_now ? (8'd1 << now.channel) : 8'd0;

            // Register write or read executing at this edge
            refused_write = 1'b0;
            ask = 8'd0;
            erase = 12'd0;
            if (write_due) begin
                model_write(write_pending.address, write_pending.data, commit_now, now.channel, now.causes,
                            refused_write);
                if (write_pending.address == 12'h002)
                    ask = write_pending.data[7:0];
            end

            // Interlock model
            clean = (hit & {8{now.causes == 12'd0}}) | (~hit & last_clean);
            accept = ask & arm & clean & {8{holdoff_done && !set_seen}};
            refused_any = refused_write || ask != accept;
            latch_seen = latch_state | {8{set_seen}};
            next_latch = ~arm | (hit & {8{commit_now && now.causes != 12'd0}}) | (latch_seen & ~accept);
            pin_channel = latch;
            pin_global = arm == 8'd0 || (arm & latch) != 8'd0 || !init_done;
            latch = next_latch;
            latch_state = next_latch;
            last_clean = clean;
            if (!watchdog_stage2) begin
                latch = 8'hff;
                pin_channel = 8'hff;
                pin_global = 1'b1;
            end
            set_seen = set_stage1;
            set_stage1 = !watchdog_stage2;
            watchdog_stage2 = watchdog_stage1 && !wd_fault;
            watchdog_stage1 = !wd_fault;
            if (run && frame_index >= {2'd0, holdoff})
                holdoff_done = 1'b1;
            refused_pulse = refused_any;
            refused = refused_any || (refused && !(write_due && write_pending.address == 12'h002
                                                   && write_pending.data[9]));
            for (int i = 0; i < 8; i++) begin
                erase = (write_due && write_pending.address == (12'h118 + 32 * i)) ? write_pending.data[11:0] : 12'd0;
                cause_record[i] = (cause_record[i] & ~erase) | (hit[i] ? now.causes : 12'd0);
            end
            // Only a violation that sets a clear latch is recorded, as the logic sees the latch before this
            // edge
            if (commit_now && now.causes != 12'd0 && arm[now.channel] && !latch_seen[now.channel]
                && (!first_valid || (write_due && write_pending.address == 12'h002 && write_pending.data[8]))) begin
                first_valid = 1'b1;
                first_channel = now.channel;
                first_causes = now.causes;
            end else if (write_due && write_pending.address == 12'h002 && write_pending.data[8]) begin
                first_valid = 1'b0;
                first_channel = 3'd0;
                first_causes = 12'd0;
            end

            // Read data due at this edge
            if (read_due == edge_count) begin
                read_answers.push_back(reg_rdata);
                read_due = 0;
            end

            // The ACTIVE_SET that a prefetch sees lags the register by two edges
            active_set_delay[2] = active_set_delay[1];
            active_set_delay[1] = active_set_delay[0];
            active_set_delay[0] = active_set;

            // Schedule for the next cycle
            init_busy <= edge_count >= 3 && edge_count <= 514;
            init_addr <= 9'(edge_count - 3);
            init_done <= edge_count >= 515;
            t = edge_count - 520;
            run <= t >= 0;
            frame_cycle <= t >= 0 ? 6'(t % 64) : 6'd0;
            frame_index <= t >= 0 ? 16'(t / 64) : 16'd0;

            // Decision of a channel
            fir_valid <= 1'b0;
            fir_sat <= 1'b0;
            fir_clip <= 1'b0;
            cmd_w_valid <= 1'b0;
            cmd_w_new_setting <= 1'b0;
            fir_edge = edge_count - 616;
            if (fir_edge >= 0 && fir_edge % 8 == 0) begin
                c = (fir_edge / 8) % 8;
                n = fir_edge / 64;
                sat_in = 1'b0;
                clip_in = 1'b0;
                if (directed[c].size() != 0) begin
                    in = directed[c].pop_front();
                end else if (quiet[c] || force_fault[c] || !random_traffic) begin
                    in = plain({16'd3000 + 16'(c), 16'd1000}, {16'd500, 16'd0}, {16'd3000 + 16'(c), 16'd1000});
                    sat_in = force_fault[c];
                end else begin
                    // Commands are made eight decisions ahead, so that the lead word is the command of a
                    // later decision. Now and then the lead changes, as after a BLANKING write.
                    while (upcoming[c].size() < 8)
                        upcoming[c].push_back(next_command(c));
                    in.new_setting = $urandom_range(0, 99) == 0;
                    if ($urandom_range(0, 99) == 0) begin
                        lead_now[c] = 3'($urandom_range(0, 7));
                        in.new_setting = 1'b1;
                    end
                    in.w = upcoming[c].pop_front();
                    in.u = lead_now[c] == 3'd0 ? in.w : upcoming[c][lead_now[c] - 3'd1];
                    in.lead = lead_now[c];
                    // f near w: gain 0.75 to 1.25 and a small rotation
                    begin
                        longint gain;
                        longint turn;
                        longint fi;
                        longint fq;
                        gain = $urandom_range(12288, 20480);
                        turn = longint'($urandom_range(0, 12000)) - 6000;
                        fi = (high_half(in.w) * gain - low_half(in.w) * turn) >>> 14;
                        fq = (low_half(in.w) * gain + high_half(in.w) * turn) >>> 14;
                        fi += longint'($urandom_range(0, 400)) - 200;
                        fq += longint'($urandom_range(0, 400)) - 200;
                        if (magnitude(in.w) < 1000000 && $urandom_range(0, 2) == 0) begin
                            // RF present while the command is below the floor
                            fi = longint'($urandom_range(0, 6000)) - 3000;
                            fq = longint'($urandom_range(0, 6000)) - 3000;
                        end
                        if ($urandom_range(0, 29) == 0) begin
                            fi = $urandom_range(0, 1) ? 32767 : -32768;
                            fq = $urandom_range(0, 1) ? 32767 : -32768;
                        end
                        fi = sat16(fi);
                        fq = sat16(fq);
                        in.f = {fi[15:0], fq[15:0]};
                    end
                    in.r = {16'($urandom_range(0, 4000)) - 16'd2000, 16'($urandom_range(0, 4000)) - 16'd2000};
                    sat_in = $urandom_range(0, 49) == 0;
                    clip_in = $urandom_range(0, 49) == 0;
                end
                d = decide(c, in, sat_in, clip_in);
                results[c].push_back(d);
                now.channel = c;
                now.causes = d.causes;
                commits[edge_count + 13] = now;

                fir_valid <= 1'b1;
                fir_channel <= 3'(c);
                {fir_fwd_i, fir_fwd_q} <= in.f;
                {fir_ref_i, fir_ref_q} <= in.r;
                fir_sat <= sat_in;
                fir_clip <= clip_in;
                cmd_w_valid <= 1'b1;
                cmd_w_channel <= 3'(c);
                {cmd_w_i, cmd_w_q} <= in.w;
                {cmd_u_i, cmd_u_q} <= in.u;
                cmd_w_lead <= in.lead;
                cmd_w_new_setting <= in.new_setting;
            end

            // Register bus: one access at a time, the next after the last one's answer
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
                    // A coefficient write may wait up to four cycles for port 0, so
                    // the next access keeps the spacing that the ring gives anyway.
                    bus_busy = request.address[11:8] == 4'h4 ? 8 : 2;
                end else begin
                    reg_rd <= 1'b1;
                    read_due = edge_count + (request.address[11:8] == 4'h4 ? 4 : 2);
                    bus_busy = request.address[11:8] == 4'h4 ? 5 : 3;
                end
            end
            -> edge_done;
        end
    end

    // CHECK HELPERS
    task automatic wait_edges(input int count);
        repeat (count) @(edge_done);
    endtask

    task automatic wait_until_edge(input int target);
        while (edge_count < target)
            @(edge_done);
    endtask

    task automatic check_read(input string what, input logic [11:0] address, input logic [31:0] want);
        logic [31:0] data;
        bus_read(address, data);
        expect_equal(what, data, want);
    endtask

    // Reads SAMPLES of a channel and then its snapshot, and holds them to the model
    task automatic check_snapshot(input int c);
        logic [31:0] count;
        logic [31:0] data;
        decision_t   d;
        logic [11:0] base;
        base = 12'h100 + 12'(32 * c);
        bus_read(base + 12'h10, count);
        if (count == 0) begin
            d.incident = 0;
            d.reflected = 0;
            d.forward_short = 0;
            d.forward_long = 0;
            d.reflected_short = 0;
            d.reflected_long = 0;
            d.span = 0;
        end else if (count > results[c].size()) begin
            fail($sformatf("SAMPLES of channel %0d reads %0d, beyond %0d decisions", c, count, results[c].size()));
            return;
        end else begin
            d = results[c][count - 1];
        end
        bus_read(base + 12'h11, data);
        expect_equal($sformatf("SNAP_A of %0d", c), data, d.incident);
        bus_read(base + 12'h12, data);
        expect_equal($sformatf("SNAP_B of %0d", c), data, d.reflected);
        bus_read(base + 12'h13, data);
        expect_equal($sformatf("SNAP_FWD_10US of %0d", c), data, d.forward_short);
        bus_read(base + 12'h14, data);
        expect_equal($sformatf("SNAP_FWD_10MS of %0d", c), data, d.forward_long);
        bus_read(base + 12'h15, data);
        expect_equal($sformatf("SNAP_REF_10US of %0d", c), data, d.reflected_short);
        bus_read(base + 12'h16, data);
        expect_equal($sformatf("SNAP_REF_10MS of %0d", c), data, d.reflected_long);
        bus_read(base + 12'h17, data);
        expect_equal($sformatf("SNAP_SPAN of %0d", c), data, d.span);
    endtask

    // Edge E_fir of the next decision of channel c after the given edge
    function automatic int next_fir_edge(input int c, input int after);
        int e;
        e = 616 + 8 * c;
        while (e <= after)
            e += 64;
        return e;
    endfunction

    // TESTS
    task automatic reset_model();
        for (int c = 0; c < 8; c++) begin
            decision_count[c] = 0;
            previous_lead_word[c] = 32'd0;
            remain[c] = 0;
            blank_run[c] = 0;
            forward_power[c].delete();
            reflected_power[c].delete();
            forward_prefix[c].delete();
            reflected_prefix[c].delete();
            forward_prefix[c].push_back(0);
            reflected_prefix[c].push_back(0);
            results[c].delete();
            directed[c].delete();
            amp_lo[c] = 16'h0000;
            amp_hi[c] = 16'hffff;
            phase_tan[c] = 16'hffff;
            cmd_floor[c] = 32'h0;
            abs_floor[c] = 32'hffff_ffff;
            for (int i = 0; i < 4; i++)
                limit[c][i] = 16'hffff;
            cause_record[c] = 12'd0;
            stimulus_w[c] = {16'd4000, 16'd2000};
            stepping[c] = 0;
            upcoming[c].delete();
            lead_now[c] = 3'd0;
        end
        for (int a = 0; a < 256; a++)
            memory[a] = (a % 4 == 0 || a % 4 == 3) ? 32'h4000_0000 : 32'h0;
        blank_step = 16'hffff;
        blank_length = 4'd0;
        active_set = 24'd0;
        for (int i = 0; i < 3; i++)
            active_set_delay[i] = 24'd0;
        arm = 8'd0;
        holdoff = 14'd12500;
        latch = 8'hff;
        latch_state = 8'hff;
        set_stage1 = 1'b0;
        set_seen = 1'b0;
        last_clean = 8'd0;
        pin_channel = 8'hff;
        pin_global = 1'b1;
        holdoff_done = 1'b0;
        first_valid = 1'b0;
        first_channel = 3'd0;
        first_causes = 12'd0;
        refused = 1'b0;
        refused_pulse = 1'b0;
        commits.delete();
        requests.delete();
        read_answers.delete();
        bus_busy = 0;
        read_due = 0;
        write_due = 1'b0;
    endtask

    task automatic apply_reset();
        // A falling edge even where the simulator starts every bit at 0
        rst_n = 1'b1;
        #1 rst_n = 1'b0;
        test_mode = 1'b0;
        wd_fault = 1'b0;
        reg_wr = 1'b0;
        reg_rd = 1'b0;
        reg_addr = 12'd0;
        reg_wdata = 32'd0;
        run = 1'b0;
        frame_cycle = 6'd0;
        frame_index = 16'd0;
        init_busy = 1'b0;
        init_addr = 9'd0;
        init_done = 1'b0;
        fir_valid = 1'b0;
        fir_channel = 3'd0;
        {fir_fwd_i, fir_fwd_q, fir_ref_i, fir_ref_q} = 64'd0;
        fir_sat = 1'b0;
        fir_clip = 1'b0;
        cmd_w_valid = 1'b0;
        cmd_w_channel = 3'd0;
        {cmd_w_i, cmd_w_q} = 32'd0;
        {cmd_u_i, cmd_u_q} = 32'd0;
        cmd_w_lead = 3'd0;
        cmd_w_new_setting = 1'b0;
        reset_model();
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
    endtask

    // Reset values, the coefficient window and its refusal before initialisation
    task automatic test_registers();
        logic [31:0] data;
        $display("registers");
        random_traffic = 1'b0;
        wait_until_edge(5);
        bus_write(12'h455, 32'h1234_5678);
        bus_read(12'h003, data);
        expect_equal("STATUS.refused after an early coefficient write", data[12], 1'b1);
        wait_until_edge(520);
        check_read("SAMPLES before a decision", 12'h1f0, 32'h0);
        check_read("SNAP_A before a decision", 12'h1f1, 32'h0);
        check_read("ARM", 12'h001, 32'h0);
        check_read("HOLDOFF", 12'h004, 32'h30d4);
        check_read("HOLDOFF_LEFT before frame 0", 12'h005, 32'h30d4);
        check_read("ACTIVE_SET", 12'h006, 32'h0);
        check_read("BLANKING", 12'h007, 32'h0000_ffff);
        check_read("FIRST_TRIP", 12'h008, 32'h0);
        for (int c = 0; c < 8; c++) begin
            logic [11:0] base;
            base = 12'h100 + 12'(32 * c);
            check_read("AMP_LO", base + 12'h01, 32'h0000);
            check_read("AMP_HI", base + 12'h02, 32'hffff);
            check_read("PHASE_TAN", base + 12'h03, 32'hffff);
            check_read("CMD_FLOOR", base + 12'h04, 32'h0);
            check_read("ABS_FLOOR", base + 12'h05, 32'hffff_ffff);
            for (int i = 0; i < 4; i++)
                check_read("LIM", base + 12'h06 + 12'(i), 32'hffff);
            check_read("CAUSE", base + 12'h18, 32'h0);
            check_read("unused offset", base + 12'h0a, 32'h0);
        end
        for (int a = 0; a < 256; a += 37)
            check_read($sformatf("DEEMBED word %0d after initialisation", a), 12'h400 + 12'(a),
                       (a % 4 == 0 || a % 4 == 3) ? 32'h4000_0000 : 32'h0);
        bus_write(12'h455, 32'h1234_5678);
        check_read("DEEMBED word written", 12'h455, 32'h1234_5678);
        check_read("ID belongs to another unit", 12'h000, 32'h0);
        check_read("a FIR coefficient belongs to another unit", 12'h020, 32'h0);
        bus_write(12'h002, 32'h0000_0200);
        check_read("STATUS after init", 12'h003, {19'd0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 8'hff});
    endtask

    // Decisions on the edges of every split compare and limit, with the identity matrix
    function automatic logic [31:0] pair(input longint i, input longint q);
        return {i[15:0], q[15:0]};
    endfunction

    task automatic test_boundaries();
        int  w_list [9] = '{1, 2, 3, 255, 256, 511, 2048, 12345, 32767};
        int  q_list [6] = '{999, 1000, 1001, -999, -1000, -1001};
        int  a_list [8] = '{100, 181, 255, 256, 300, 511, 1000, 4096};
        $display("boundaries");
        random_traffic = 1'b0;
        wait_until_edge(530);
        bus_write(12'h1e1, 32'd16384);
        bus_write(12'h1e2, 32'd16384);
        bus_write(12'h1e3, 32'd1000);
        bus_write(12'h1e6, 32'd256);
        bus_write(12'h1e7, 32'd1);
        bus_write(12'h1e8, 32'd0);
        bus_write(12'h1e9, 32'd0);

        // 10 ms limit of 1 against F = 12,501 and 12,502 in the first two decisions
        directed[7].push_back(plain(pair(28623, 0), pair(0, 0), pair(28623, 0)));
        directed[7].push_back(plain(pair(0, 0), pair(0, 0), pair(0, 0)));

        // Phase window: 16384 Im against PHASE_TAN Re on both signs, at and beside equality
        foreach (w_list[i])
            foreach (q_list[j]) begin
                directed[7].push_back(plain(pair(16384, q_list[j]), pair(0, 0), pair(w_list[i], 0)));
                directed[7].push_back(plain(pair(8192, q_list[j] / 2), pair(0, 0), pair(w_list[i], 0)));
            end

        // Amplitude window with lo = hi = 1: abs(a) one below, at and one above abs(w)
        foreach (a_list[i])
            for (int d = -1; d <= 1; d++)
                directed[7].push_back(plain(pair(a_list[i] + d, 0), pair(a_list[i], 0), pair(a_list[i], 0)));

        // Command range with hi = 1: abs(w)^2 at and beside 32767^2
        directed[7].push_back(plain(pair(1000, 0), pair(0, 0), pair(32767, 0)));
        directed[7].push_back(plain(pair(1000, 0), pair(0, 0), pair(32767, 1)));
        directed[7].push_back(plain(pair(1000, 0), pair(0, 0), pair(32767, -1)));
        directed[7].push_back(plain(pair(1000, 0), pair(0, 0), pair(-32768, 0)));
        directed[7].push_back(plain(pair(1000, 0), pair(0, 0), pair(32766, 256)));

        // 10 us limit of 256: steady Pf of 256, then 257
        repeat (14)
            directed[7].push_back(plain(pair(4096, 0), pair(0, 0), pair(4096, 0)));
        repeat (2)
            directed[7].push_back(plain(pair(4104, 0), pair(0, 0), pair(4104, 0)));

        // Saturation of a and b on every side
        directed[7].push_back(plain(pair(32767, -32768), pair(32767, 32767), pair(1000, 0)));
        directed[7].push_back(plain(pair(-32768, 32767), pair(-32768, -32768), pair(1000, 0)));
        wait (directed[7].size() == 0);

        // Command floor: abs(w)^2 at and beside CMD_FLOOR, with RF present
        bus_write(12'h1e4, 32'd1000001);
        bus_write(12'h1e5, 32'd4000000);
        directed[7].push_back(plain(pair(2000, 0), pair(0, 0), pair(1000, 1)));
        directed[7].push_back(plain(pair(2000, 0), pair(0, 0), pair(1000, 0)));
        directed[7].push_back(plain(pair(2000, 1), pair(0, 0), pair(1000, 0)));
        directed[7].push_back(plain(pair(1999, 0), pair(0, 0), pair(1000, 0)));
        wait (directed[7].size() == 0);
        wait_edges(100);
    endtask

    // Coefficient sets that the random traffic selects; set 3 stays the identity
    logic [2:0] choose_set [4] = '{3'd0, 3'd1, 3'd2, 3'd4};

    // Random traffic with random settings, compared decision by decision
    task automatic test_arithmetic();
        logic [31:0] data;
        $display("random traffic over %0d frames", frames);
        random_traffic = 1'b1;
        wait_until_edge(530);
        // Settings of each channel, and matrices near unity in sets 1 and 2
        for (int c = 0; c < 8; c++) begin
            bus_write(12'h101 + 12'(32 * c), $urandom_range(6000, 12000));
            bus_write(12'h102 + 12'(32 * c), $urandom_range(20000, 30000));
            bus_write(12'h103 + 12'(32 * c), $urandom_range(3000, 9000));
            bus_write(12'h104 + 12'(32 * c), $urandom_range(200000, 2000000));
            bus_write(12'h105 + 12'(32 * c), $urandom_range(1000000, 9000000));
            // Short limits near the usual power, long limits that the running mean crosses
            bus_write(12'h106 + 12'(32 * c), c < 6 ? $urandom_range(1500, 9000) : 16'hffff);
            bus_write(12'h107 + 12'(32 * c), c < 6 ? $urandom_range(1, 400) : 16'hffff);
            bus_write(12'h108 + 12'(32 * c), c < 6 ? $urandom_range(20, 200) : 16'hffff);
            bus_write(12'h109 + 12'(32 * c), c < 6 ? $urandom_range(1, 40) : 16'hffff);
            for (int set = 1; set < 3; set++)
                for (int j = 0; j < 4; j++)
                    bus_write(12'h400 + 12'(32 * set + 4 * c + j),
                              (j == 0 || j == 3) ? {16'($urandom_range(14000, 19000)), 16'($urandom_range(0, 3000)) - 16'd1500}
                                                 : {16'($urandom_range(0, 3000)) - 16'd1500, 16'($urandom_range(0, 3000)) - 16'd1500});
        end
        // Set 4 holds halves, whose products land on rounding ties
        for (int c = 0; c < 8; c++) begin
            bus_write(12'h480 + 12'(4 * c), 32'h2000_0000);
            bus_write(12'h481 + 12'(4 * c), 32'h0000_2000);
            bus_write(12'h482 + 12'(4 * c), 32'h2000_0000);
            bus_write(12'h483 + 12'(4 * c), 32'he000_0000);
        end
        bus_write(12'h006, {3'd1, 3'd2, 3'd1, 3'd0, 3'd2, 3'd1, 3'd4, 3'd1});
        bus_write(12'h007, {12'd0, 4'd3, 16'd3000});
        bus_write(12'h004, 14'd3);
        bus_write(12'h001, 8'b1010_1010);

        // Traffic, with snapshots, clears and set changes on the way
        for (int frame = 0; frame < frames; frame++) begin
            wait_edges(64);
            if (frame % 7 == 3)
                check_snapshot($urandom_range(0, 7));
            if (frame % 11 == 5)
                bus_write(12'h002, {21'd0, 3'($urandom_range(0, 7)), 8'($urandom_range(0, 255))});
            if (frame % 13 == 6)
                bus_write(12'h118 + 12'(32 * $urandom_range(0, 7)), $urandom_range(0, 4095));
            if (frame % 97 == 50) begin
                logic [23:0] sets;
                for (int c = 0; c < 8; c++)
                    sets[3 * c +: 3] = choose_set[$urandom_range(0, 3)];
                bus_write(12'h006, sets);
            end
        end

        // How often each cause came up
        begin
            int count [12];
            string line;
            for (int i = 0; i < 12; i++)
                count[i] = 0;
            for (int c = 0; c < 8; c++)
                for (int n = 0; n < results[c].size(); n++)
                    for (int i = 0; i < 12; i++)
                        count[i] += results[c][n].causes[i];
            line = "decisions with each cause, bits 0 to 11:";
            for (int i = 0; i < 12; i++)
                line = {line, $sformatf(" %0d", count[i])};
            $display("%s", line);
        end

        // Status registers, read while identity matrices keep every decision clean
        random_traffic = 1'b0;
        bus_write(12'h006, 24'o33333333);
        wait_edges(200);
        for (int c = 0; c < 8; c++) begin
            check_read($sformatf("CAUSE of %0d", c), 12'h118 + 12'(32 * c), {20'd0, cause_record[c]});
            check_snapshot(c);
        end
        bus_read(12'h003, data);
        expect_equal("STATUS", data, {19'd0, refused, 1'b0, !holdoff_done, 1'b1, pin_global, latch});
        check_read("FIRST_TRIP", 12'h008, {first_valid, 12'd0, first_channel, 4'd0, first_causes});
        check_read("MAX_INTERVAL", 12'h009, 32'd64);
        check_read("HOLDOFF_LEFT", 12'h005, 32'd0);
    endtask

    // Latency of 14 edges, and a clear in the cycle of a violation
    task automatic test_latency();
        int e;
        logic [31:0] data;
        $display("latency and clears");
        random_traffic = 1'b0;
        force_fault = 8'd0;
        wait_until_edge(530);
        bus_write(12'h004, 14'd2);
        bus_write(12'h001, 8'b0000_0100);
        wait_until_edge(next_fir_edge(2, 520 + 3 * 64) + 20);
        bus_write(12'h002, 32'h0000_0004);
        check_read("latch of channel 2 after its clear", 12'h003, {19'd0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 8'b1111_1011});

        // Fault in one decision: the pin rises exactly at E_fir + 14
        e = next_fir_edge(2, edge_count + 4);
        wait_until_edge(e - 1);
        force_fault[2] = 1'b1;
        wait_until_edge(e + 1);
        force_fault[2] = 1'b0;
        wait_until_edge(e + 13);
        #1 expect_equal("pin before E_fir + 14", trip_channel[2], 1'b0);
        wait_until_edge(e + 14);
        #1 expect_equal("pin at E_fir + 14", trip_channel[2], 1'b1);
        check_read("FIRST_TRIP after the fault", 12'h008, {1'b1, 12'd0, 3'd2, 4'd0, 12'h020});

        // A clear after the violating decision is refused
        bus_write(12'h002, 32'h0000_0004);
        expect_equal("latch after a refused clear", dut.u_latch.latch[2], 1'b1);

        // A clear in the cycle of a violating decision's commit is refused
        e = next_fir_edge(2, edge_count + 4);
        wait_until_edge(e - 1);
        force_fault[2] = 1'b1;
        wait_until_edge(e + 1);
        force_fault[2] = 1'b0;
        wait_until_edge(e + 13 - 2);
        bus_write(12'h002, 32'h0000_0004);
        wait_edges(3);
        expect_equal("latch after a clear against a violation", dut.u_latch.latch[2], 1'b1);

        // A clear in the cycle of a clean decision's commit is accepted
        e = next_fir_edge(2, edge_count + 4);
        wait_until_edge(e + 13 - 2);
        bus_write(12'h002, 32'h0000_0004);
        wait_edges(3);
        expect_equal("latch after a clear with a clean decision", dut.u_latch.latch[2], 1'b0);

        // HOLDOFF is refused while a channel is armed
        bus_write(12'h004, 14'd100);
        check_read("HOLDOFF after a refused write", 12'h004, 32'd2);
        bus_read(12'h003, data);
        expect_equal("STATUS.refused", data[12], 1'b1);
        bus_write(12'h002, 32'h0000_0200);
        bus_read(12'h003, data);
        expect_equal("STATUS.refused after its clear", data[12], 1'b0);
        wait_edges(200);
    endtask

    // Blanking windows around command steps, with the lead word ahead of w
    task automatic test_blanking();
        int channel = 5;
        int lead_list [7] = '{0, 2, 3, 7, 5, 7, 1};
        int length_list [7] = '{3, 2, 0, 9, 12, 15, 0};
        logic [31:0] on_word = {16'd20000, 16'd0};
        logic [31:0] flipped = {-16'sd20000, 16'd0};
        logic [31:0] wave [$];
        int base;
        int rise;
        int fall;
        int run_length;
        logic [11:0] causes;
        bit blanked;
        $display("blanking");
        random_traffic = 1'b0;
        wait_until_edge(530);
        // RF present while commanded off trips the floor check, and RF in antiphase the phase window
        bus_write(12'h101 + 12'(32 * channel), 32'd13271);
        bus_write(12'h102 + 12'(32 * channel), 32'd19825);
        bus_write(12'h103 + 12'(32 * channel), 32'd2889);
        bus_write(12'h104 + 12'(32 * channel), 32'd1000000);
        bus_write(12'h105 + 12'(32 * channel), 32'd1000000);
        foreach (lead_list[i]) begin
            int e;
            int length;
            e = lead_list[i];
            length = length_list[i];
            bus_write(12'h007, {12'd0, 4'(length), 16'd1000});
            wait (directed[channel].size() == 0);
            // Off for 30 decisions, on for 30, off for 30; the step of w is at 30 and 60
            rise = 30;
            fall = 60;
            wave.delete();
            for (int k = 0; k < 90 + 8; k++)
                wave.push_back(k >= rise && k < fall ? on_word : 32'd0);
            // Clean decisions first, so that no blanking runs into the sequence
            base = results[channel].size() + 24;
            repeat (24)
                directed[channel].push_back(plain(32'd0, 32'd0, 32'd0));
            for (int k = 0; k < 90; k++) begin
                input_t in;
                in = plain(flipped, 32'd0, wave[k]);
                in.u = wave[k + e];
                in.lead = 3'(e);
                in.new_setting = k == 0;
                directed[channel].push_back(in);
            end
            wait (directed[channel].size() == 0);
            wait_edges(80);

            // Blanked from s - e to s + L - 1 around each step, and after the write at the start
            run_length = 0;
            for (int k = 0; k < 90; k++) begin
                blanked = k < e + length || (k >= rise - e && k < rise + length) || (k >= fall - e && k < fall + length);
                run_length = blanked ? run_length + 1 : 0;
                causes = results[channel][base + k].causes;
                if (blanked)
                    expect_equal($sformatf("lead %0d length %0d, decision %0d blanked", e, length, k), causes[2:0], 0);
                else
                    expect_equal($sformatf("lead %0d length %0d, decision %0d not blanked", e, length, k),
                                 causes[2:0], k >= rise && k < fall ? 3'b010 : 3'b100);
                expect_equal($sformatf("lead %0d length %0d, decision %0d blank_overrun", e, length, k),
                             causes[4], run_length >= 17);
            end
        end
        wait_edges(100);
    endtask

    // The watchdog sets every pin with clk_adc stopped, and releases through the synchroniser
    task automatic test_watchdog();
        logic [31:0] data;
        $display("watchdog");
        random_traffic = 1'b0;
        wait_until_edge(530);
        bus_write(12'h004, 14'd2);
        bus_write(12'h001, 8'hff);
        wait_until_edge(520 + 5 * 64);
        bus_write(12'h002, 32'h0000_00ff);
        wait_edges(4);
        expect_equal("pins after the clears", trip_channel, 8'h00);
        expect_equal("global pin after the clears", trip_global, 1'b0);

        // Stop the clock, then raise the fault
        @(negedge clk);
        clock_running = 1'b0;
        #40;
        wd_fault = 1'b1;
        #1;
        expect_equal("pins with the clock stopped", trip_channel, 8'hff);
        expect_equal("global pin with the clock stopped", trip_global, 1'b1);
        expect_equal("latches with the clock stopped", dut.u_latch.latch, 8'hff);
        #500;
        wd_fault = 1'b0;
        #100;
        expect_equal("pins after the fault, clock still stopped", trip_channel, 8'hff);

        // Restart: the model's synchroniser follows the same edges
        latch = 8'hff;
        pin_channel = 8'hff;
        pin_global = 1'b1;
        clock_running = 1'b1;
        @(posedge clk);
        #1 expect_equal("set held at the first edge", dut.u_latch.watchdog_clear_n, 1'b0);
        @(posedge clk);
        #1 expect_equal("set released at the second edge", dut.u_latch.watchdog_clear_n, 1'b1);
        wait_edges(100);
        expect_equal("pins stay set after the release", trip_channel, 8'hff);
        bus_write(12'h002, 32'h0000_00ff);
        wait_edges(4);
        expect_equal("pins after a clear", trip_channel, 8'h00);

        // A clear during the set is refused. The status and the clears see the
        // set through a synchroniser, from the third edge after it at the latest.
        @(negedge clk);
        wd_fault = 1'b1;
        wait_edges(3);
        bus_read(12'h003, data);
        expect_equal("STATUS watchdog bit", data[11], 1'b1);
        bus_write(12'h002, 32'h0000_00ff);
        expect_equal("latches after a clear during the set", dut.u_latch.latch, 8'hff);
        @(negedge clk);
        wd_fault = 1'b0;
        wait_edges(4);
        bus_read(12'h003, data);
        expect_equal("STATUS watchdog bit after the release", data[11], 1'b0);
        expect_equal("STATUS.refused after the refused clear", data[12], 1'b1);
        wait_edges(100);
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("frames=%d", frames))
            frames = 600;
        void'($urandom(seed));
        errors = 0;
        checks = 0;
        force_fault = 8'd0;
        quiet = 8'd0;
        random_traffic = 1'b0;

        watchdog_stage1 = 1'b1;
        watchdog_stage2 = 1'b1;
        apply_reset();
        test_registers();
        apply_reset();
        test_arithmetic();
        apply_reset();
        test_boundaries();
        apply_reset();
        test_latency();
        apply_reset();
        test_watchdog();
        apply_reset();
        test_blanking();

        $display("%0d checks, %0d errors", checks, errors);
        if (errors != 0)
            $error("trip path testbench: %0d errors", errors);
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        $finish;
    end

endmodule
