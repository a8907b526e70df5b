`timescale 1ns / 1ps

module rfpm_tb #(
    parameter int MAC_UNITS = 3
);

    // SCHEDULE OF THE SPECIFICATION
    localparam int FRAME = 64;
    localparam int FIRST_SAMPLE_EDGE = 520;
    localparam int FIR_OFFSET = 96;
    localparam int SLOT = 8;
    localparam int PIN_LATENCY = 14;
    localparam int ADC_RESET_MIN = 4;
    localparam int RING_RESET_MIN = 2;

    // REGISTER MAP
    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_ARM = 12'h001;
    localparam logic [11:0] ADDR_CLEAR = 12'h002;
    localparam logic [11:0] ADDR_STATUS = 12'h003;
    localparam logic [11:0] ADDR_HOLDOFF = 12'h004;
    localparam logic [11:0] ADDR_HOLDOFF_LEFT = 12'h005;
    localparam logic [11:0] ADDR_ACTIVE_SET = 12'h006;
    localparam logic [11:0] ADDR_BLANKING = 12'h007;
    localparam logic [11:0] ADDR_FIRST_TRIP = 12'h008;
    localparam logic [11:0] ADDR_MAX_INTERVAL = 12'h009;
    localparam logic [11:0] ADDR_FIR_COEFF = 12'h020;
    localparam logic [11:0] ADDR_CHANNEL = 12'h100;
    localparam logic [11:0] ADDR_DEEMBED = 12'h400;
    localparam int DELAY = 'h00;
    localparam int AMP_LO = 'h01;
    localparam int AMP_HI = 'h02;
    localparam int PHASE_TAN = 'h03;
    localparam int CMD_FLOOR = 'h04;
    localparam int ABS_FLOOR = 'h05;
    localparam int LIM_FWD_10US = 'h06;
    localparam int LIM_REF_10US = 'h08;
    localparam int SAMPLES = 'h10;
    localparam int SNAP_A = 'h11;
    localparam int SNAP_FWD_10US = 'h13;
    localparam int SNAP_SPAN = 'h17;
    localparam int CAUSE = 'h18;
    localparam logic [31:0] ID_VALUE = 32'h5246_0001;
    localparam logic [31:0] HOLDOFF_RESET = 32'h0000_30D4;
    localparam logic [31:0] BLANKING_RESET = 32'h0000_FFFF;
    localparam int STATUS_GLOBAL = 8;
    localparam int STATUS_READY = 9;
    localparam int STATUS_HOLDOFF = 10;
    localparam int STATUS_WATCHDOG = 11;
    localparam int STATUS_REFUSED = 12;
    localparam logic [11:0] CAUSE_ALL = 12'hFFF;

    // CASE FILE RECORDS AND PARAMETER KEYS
    localparam int CASE_WORDS = 1 << 19;
    localparam int MAX_RECORDS = 16384;
    localparam int KEY_CONFIG = 'h01;
    localparam int KEY_END = 'h02;
    localparam int KEY_CLEAR = 'h04;
    localparam int KEY_ROUND_FIRST = 'h10;
    localparam int KEY_ROUND_LENGTH = 'h11;
    localparam int KEY_ROUNDS = 'h12;
    localparam int KEY_ROUND_CLEAR = 'h13;
    localparam int KEY_EVENT = 'h20;
    localparam int KEY_EVENT_2 = 'h21;
    localparam int KEY_EVENT_3 = 'h22;
    localparam int KEY_TAPS = 'h31;

    // RING ANSWERS
    localparam int ANSWER_ACK = 1;
    localparam int ANSWER_ERROR = 2;
    localparam int ANSWER_NONE = 3;
    localparam int ANSWER_RESET = 4;

    // DUT PORTS
    logic         clk_adc;
    logic         rst_adc_n;
    logic [191:0] adc_data;
    logic         cmd_valid;
    logic [2:0]   cmd_channel;
    logic [31:0]  cmd_data;
    logic [7:0]   trip_channel;
    logic         trip_global;
    logic         clk_ring;
    logic         rst_ring_n;
    logic         ring_req;
    logic         ring_write;
    logic [11:0]  ring_addr;
    logic [31:0]  ring_wdata;
    logic         ring_ack;
    logic         ring_error;
    logic [31:0]  ring_rdata;
    logic         scan_en;
    logic         test_mode;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    // Sign-off runs the bench on the design as built, so only the size sweep passes MAC_UNITS.
`ifdef BENCH_SETS_MAC_UNITS
    rfpm #(
        .MAC_UNITS (MAC_UNITS)
    ) dut (
`else
    rfpm dut (
`endif
        .clk_adc      (clk_adc),
        .rst_adc_n    (rst_adc_n),
        .adc_data     (adc_data),
        .cmd_valid    (cmd_valid),
        .cmd_channel  (cmd_channel),
        .cmd_data     (cmd_data),
        .trip_channel (trip_channel),
        .trip_global  (trip_global),
        .clk_ring     (clk_ring),
        .rst_ring_n   (rst_ring_n),
        .ring_req     (ring_req),
        .ring_write   (ring_write),
        .ring_addr    (ring_addr),
        .ring_wdata   (ring_wdata),
        .ring_ack     (ring_ack),
        .ring_error   (ring_error),
        .ring_rdata   (ring_rdata),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // RUN STATE
    string test_name;
    string case_dir;
    real   period_ns;
    localparam real RING_PERIOD_NS = 100.7;   // within 1% of 100 ns, so the clocks drift
    real   time_limit_ns;
    int    failures = 0;
    int    checks = 0;
    bit    adc_clock_on;
    real   last_adc_rise_ns;

    // CLOCKS
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 12.5;
        adc_clock_on = 1'b1;
        clk_adc = 1'b0;
        forever begin
            #(period_ns / 2.0);
            clk_adc = adc_clock_on ? ~clk_adc : 1'b0;
        end
    end

    // The ring clock starts 3.01 ns late, so that its edges never meet those of clk_adc.
    initial begin
        clk_ring = 1'b0;
        #3.01;
        forever begin
            #(RING_PERIOD_NS / 2.0);
            clk_ring = ~clk_ring;
        end
    end

    // EDGE COUNT OF THE SPECIFICATION
    int  adc_edge = 0;         // edge number of the last rising edge, 0 while in reset
    int  adc_cycles = 0;       // every rising edge since time 0
    always @(posedge clk_adc) begin
        adc_edge <= rst_adc_n ? adc_edge + 1 : 0;
        adc_cycles <= adc_cycles + 1;
        last_adc_rise_ns <= $realtime;
    end

    function automatic int e_fir(int channel, int n);
        return FIRST_SAMPLE_EDGE + FRAME * n + FIR_OFFSET + SLOT * channel;
    endfunction

    // REPORTING
    bit finishing = 1'b0;

    task automatic fail(input string message);
        if (finishing)
            return;
        failures++;
        $display("FAIL %0.1f ns edge %0d: %s", $realtime, adc_edge, message);
        if (failures >= 40) begin
            $display("too many failures, run stopped");
            finish_run();
        end
    endtask

    task automatic check(input bit condition, input string message);
        if (finishing)
            return;
        checks++;
        if (!condition)
            fail(message);
    endtask

    task automatic finish_run();
        if (finishing)
            return;
        finishing = 1'b1;
        $display("run %s: %0d checks, %0d failures", test_name, checks, failures);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    initial begin
        time_limit_ns = 20.0e6;
        #1;
        while ($realtime < time_limit_ns)
            #(10000.0);
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
        finish_run();
    end

    // CASE FILE
    logic [31:0] case_words [CASE_WORDS];
    int seg_count = 0;
    int cmd_count = 0;
    int cfg_count = 0;
    int par_count = 0;
    int snap_count = 0;
    int read_count = 0;
    int viol_count = 0;
    int step_count = 0;
    int seg_epoch [MAX_RECORDS];
    int seg_stream [MAX_RECORDS];
    int seg_start [MAX_RECORDS];
    int seg_cosine [MAX_RECORDS];
    int seg_sine [MAX_RECORDS];
    int cmd_epoch [MAX_RECORDS];
    int cmd_sample [MAX_RECORDS];
    int cmd_chan [MAX_RECORDS];
    logic [31:0] cmd_word [MAX_RECORDS];
    int cfg_epoch [1024];
    logic [11:0] cfg_addr [1024];
    logic [31:0] cfg_data [1024];
    int par_epoch [256];
    int par_key [256];
    int par_value [256];
    int snap_epoch [MAX_RECORDS];
    int snap_chan [MAX_RECORDS];
    int snap_n [MAX_RECORDS];
    logic [31:0] snap_value [MAX_RECORDS][7];
    int read_epoch [MAX_RECORDS];
    int read_chan [MAX_RECORDS];
    int read_n [MAX_RECORDS];
    int viol_epoch [MAX_RECORDS];
    int viol_chan [MAX_RECORDS];
    int viol_first [MAX_RECORDS];
    int viol_last [MAX_RECORDS];
    int viol_causes [MAX_RECORDS];
    int viol_begin [4][8];           // first run of each epoch and channel
    int viol_end [4][8];
    int step_epoch [1024];
    int step_chan [1024];
    int step_sample [1024];
    logic [31:0] matrix_word [8][4][2];      // the two values of each toggled de-embedding word
    logic [31:0] matrix_a [8][16];           // a and b of each state of the toggled words
    logic [31:0] matrix_b [8][16];
    int matrix_records = 0;
    int noise_seed [4];
    int noise_bits [4];

    task automatic load_case();
        string path;
        int index;
        int epoch_now;
        int tag;
        path = {case_dir, "/", test_name, ".hex"};
        for (int i = 0; i < CASE_WORDS; i++)
            case_words[i] = 32'hFFFF_FFFF;
        $readmemh(path, case_words);
        index = 0;
        epoch_now = 0;
        for (int e = 0; e < 4; e++) begin
            noise_bits[e] = 0;
            noise_seed[e] = 1;
        end
        forever begin
            tag = case_words[index];
            case (tag)
                'hE0: begin
                    epoch_now = case_words[index + 1];
                    index += 3;
                end
                'hA0: begin
                    par_epoch[par_count] = epoch_now;
                    par_key[par_count] = case_words[index + 1];
                    par_value[par_count] = case_words[index + 2];
                    par_count++;
                    index += 3;
                end
                'hC1: begin
                    cfg_epoch[cfg_count] = epoch_now;
                    cfg_addr[cfg_count] = case_words[index + 1][11:0];
                    cfg_data[cfg_count] = case_words[index + 2];
                    cfg_count++;
                    index += 3;
                end
                'h4E: begin
                    noise_seed[epoch_now] = case_words[index + 1];
                    noise_bits[epoch_now] = case_words[index + 2];
                    index += 3;
                end
                'h5E: begin
                    seg_epoch[seg_count] = epoch_now;
                    seg_stream[seg_count] = case_words[index + 1];
                    seg_start[seg_count] = case_words[index + 2];
                    seg_cosine[seg_count] = case_words[index + 3];
                    seg_sine[seg_count] = case_words[index + 4];
                    seg_count++;
                    index += 5;
                end
                'hCD: begin
                    cmd_epoch[cmd_count] = epoch_now;
                    cmd_sample[cmd_count] = case_words[index + 1];
                    cmd_chan[cmd_count] = case_words[index + 2];
                    cmd_word[cmd_count] = case_words[index + 3];
                    cmd_count++;
                    index += 4;
                end
                'h57: begin
                    step_epoch[step_count] = epoch_now;
                    step_chan[step_count] = case_words[index + 1];
                    step_sample[step_count] = case_words[index + 2];
                    step_count++;
                    index += 3;
                end
                'hD0: begin
                    matrix_word[case_words[index + 1] % 8][case_words[index + 2] % 4][0] = case_words[index + 3];
                    matrix_word[case_words[index + 1] % 8][case_words[index + 2] % 4][1] = case_words[index + 4];
                    matrix_records++;
                    index += 5;
                end
                'hD1: begin
                    matrix_a[case_words[index + 1] % 8][case_words[index + 2] % 16] = case_words[index + 3];
                    matrix_b[case_words[index + 1] % 8][case_words[index + 2] % 16] = case_words[index + 4];
                    matrix_records++;
                    index += 5;
                end
                'h5B: begin
                    read_epoch[read_count] = epoch_now;
                    read_chan[read_count] = case_words[index + 1];
                    read_n[read_count] = case_words[index + 2];
                    read_count++;
                    index += 3;
                end
                'h5A: begin
                    snap_epoch[snap_count] = epoch_now;
                    snap_chan[snap_count] = case_words[index + 1];
                    snap_n[snap_count] = case_words[index + 2];
                    for (int i = 0; i < 7; i++)
                        snap_value[snap_count][i] = case_words[index + 3 + i];
                    snap_count++;
                    index += 11;
                end
                'h7A: begin
                    viol_epoch[viol_count] = epoch_now;
                    viol_chan[viol_count] = case_words[index + 1];
                    viol_first[viol_count] = case_words[index + 2];
                    viol_last[viol_count] = case_words[index + 3];
                    viol_causes[viol_count] = case_words[index + 4];
                    viol_count++;
                    index += 5;
                end
                'hFF: break;
                default: begin
                    $display("FAIL: case file %s has tag %0h at word %0d", path, tag, index);
                    failures++;
                    break;
                end
            endcase
            if (index >= CASE_WORDS - 16) begin
                fail($sformatf("case file %s has no end record", path));
                break;
            end
        end
        for (int e = 0; e < 4; e++)
            for (int c = 0; c < 8; c++) begin
                viol_begin[e][c] = 0;
                viol_end[e][c] = 0;
            end
        // runs sorted by epoch, channel and decision
        for (int i = 1; i < viol_count; i++)
            if (viol_epoch[i] == viol_epoch[i - 1] && viol_chan[i] == viol_chan[i - 1] ?
                viol_first[i] <= viol_last[i - 1] :
                viol_epoch[i] * 8 + viol_chan[i] <= viol_epoch[i - 1] * 8 + viol_chan[i - 1])
                fail($sformatf("case file %s: violation runs out of order at run %0d", path, i));
        for (int i = viol_count - 1; i >= 0; i--)
            viol_begin[viol_epoch[i]][viol_chan[i]] = i;
        for (int i = 0; i < viol_count; i++)
            viol_end[viol_epoch[i]][viol_chan[i]] = i + 1;
        if (seg_count > MAX_RECORDS || cmd_count > MAX_RECORDS || snap_count > MAX_RECORDS ||
            read_count > MAX_RECORDS || viol_count > MAX_RECORDS || cfg_count > 1024 || par_count > 256 ||
            step_count > 1024)
            fail($sformatf("case file %s holds more records than the bench has room for", path));
        $display("case %s: %0d segments, %0d commands, %0d writes, %0d snapshots, %0d violation runs",
                 path, seg_count, cmd_count, cfg_count, snap_count, viol_count);
        if (seg_count == 0 && cfg_count == 0)
            fail($sformatf("case file %s is empty or missing", path));
    endtask

    function automatic int param(int epoch_index, int key);
        for (int i = 0; i < par_count; i++)
            if (par_epoch[i] == epoch_index && par_key[i] == key)
                return par_value[i];
        if (!finishing)
            $display("FAIL: case file has no parameter %0h in epoch %0d", key, epoch_index);
        failures++;
        return -1;
    endfunction

    // causes of one decision, zero when clean
    function automatic int causes_of(int epoch_index, int channel, int n);
        int low;
        int high;
        int middle;
        if (epoch_index < 0)
            return 0;
        low = viol_begin[epoch_index][channel];
        high = viol_end[epoch_index][channel];
        while (low < high) begin
            middle = (low + high) / 2;
            if (viol_last[middle] < n)
                low = middle + 1;
            else
                high = middle;
        end
        if (low < viol_end[epoch_index][channel] && viol_first[low] <= n)
            return viol_causes[low];
        return 0;
    endfunction

    function automatic int causes_between(int epoch_index, int channel, int first, int last);
        int result;
        result = 0;
        for (int i = 0; i < viol_count; i++)
            if (viol_epoch[i] == epoch_index && viol_chan[i] == channel &&
                viol_first[i] <= last && first <= viol_last[i])
                result |= viol_causes[i];
        return result;
    endfunction

    function automatic int first_violation(int epoch_index, int channel, int first, int last);
        int best;
        best = -1;
        for (int i = 0; i < viol_count; i++)
            if (viol_epoch[i] == epoch_index && viol_chan[i] == channel &&
                viol_first[i] <= last && first <= viol_last[i]) begin
                if (best < 0 || (viol_first[i] > first ? viol_first[i] : first) < best)
                    best = viol_first[i] > first ? viol_first[i] : first;
            end
        return best;
    endfunction

    // STIMULUS
    int          epoch = -1;            // -1 drives silence
    int          seg_next [16];
    int          stream_change [16];        // input sample of the stream's next segment
    int          stream_code [16][4];       // ADC codes of the running segment by sample mod 4
    int          cmd_next;
    logic [31:0] noise_state;

    task automatic select_epoch(int epoch_index);
        epoch = epoch_index;
        for (int s = 0; s < 16; s++) begin
            for (int phase = 0; phase < 4; phase++)
                stream_code[s][phase] = 0;
            seg_next[s] = seg_count;
            for (int i = seg_count - 1; i >= 0; i--)
                if (seg_epoch[i] == epoch_index && seg_stream[i] == s)
                    seg_next[s] = i;
            stream_change[s] = seg_next[s] < seg_count ? seg_start[seg_next[s]] : 32'h7FFF_FFFF;
        end
        cmd_next = cmd_count;
        for (int i = cmd_count - 1; i >= 0; i--)
            if (cmd_epoch[i] == epoch_index)
                cmd_next = i;
        noise_state = epoch_index >= 0 ? noise_seed[epoch_index] : 32'h1;
    endtask

    function automatic logic [31:0] xorshift(logic [31:0] state);
        logic [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    function automatic int negate12(int value);
        return value == -2048 ? 2047 : -value;
    endfunction

    // Inputs change on the falling edge, so the next rising edge samples them. The codes of a segment
    // are worked out once, when it starts, because this block runs in every cycle of every run.
    always @(negedge clk_adc) begin
        int sample;
        int value;
        int cosine;
        int sine;
        int noise_width;
        logic [191:0] codes;
        sample = (rst_adc_n ? adc_edge + 1 : 1) - FIRST_SAMPLE_EDGE;
        cmd_valid <= 1'b0;
        if (epoch < 0) begin
            adc_data <= '0;
        end else begin
            noise_width = sample >= 0 ? noise_bits[epoch] : 0;
            for (int s = 0; s < 16; s++) begin
                if (sample >= stream_change[s]) begin
                    while (seg_next[s] < seg_count && seg_epoch[seg_next[s]] == epoch &&
                           seg_stream[seg_next[s]] == s && seg_start[seg_next[s]] <= sample) begin
                        cosine = seg_cosine[seg_next[s]];
                        sine = seg_sine[seg_next[s]];
                        stream_code[s][0] = cosine;
                        stream_code[s][1] = negate12(sine);
                        stream_code[s][2] = negate12(cosine);
                        stream_code[s][3] = sine;
                        seg_next[s]++;
                    end
                    stream_change[s] = seg_next[s] < seg_count && seg_epoch[seg_next[s]] == epoch &&
                                       seg_stream[seg_next[s]] == s ? seg_start[seg_next[s]] : 32'h7FFF_FFFF;
                end
                value = stream_code[s][sample & 3];
                if (noise_width > 0) begin
                    value += int'((noise_state >> s) & ((32'd1 << noise_width) - 1)) - (1 << (noise_width - 1));
                    if (value > 2047)
                        value = 2047;
                    if (value < -2048)
                        value = -2048;
                end
                codes[12 * s +: 12] = value[11:0];
            end
            adc_data <= codes;
            if (sample >= 0)
                noise_state = xorshift(noise_state);
            else
                noise_state = noise_seed[epoch];
            while (cmd_next < cmd_count && cmd_epoch[cmd_next] == epoch && cmd_sample[cmd_next] < sample)
                cmd_next++;
            if (cmd_next < cmd_count && cmd_epoch[cmd_next] == epoch && cmd_sample[cmd_next] == sample) begin
                cmd_valid <= 1'b1;
                cmd_channel <= cmd_chan[cmd_next][2:0];
                cmd_data <= cmd_word[cmd_next];
                cmd_next++;
            end
        end
    end

    // PIN MONITOR
    // Checks every trip pin against the model's decisions, edge by edge: a pin is high
    // after a violating decision, rises only at E_fir + 14 of one, and falls only while
    // a clear of its channel is under way.
    bit       monitor_on = 1'b0;
    logic [7:0] monitor_mask;
    bit       rise_excused;
    int       clear_until [8];       // adc_cycles up to which a fall is allowed
    int       rise_until [8];        // adc_cycles up to which a rise is allowed
    int       last_rise_edge [8];
    int       falls [8];
    int       first_fall_edge;      // first edge at which any monitored pin fell, -1 for none
    logic [7:0] pins_before;
    logic     global_before;
    logic [7:0] armed;
    bit       armed_known;
    bit       x_check_on = 1'b0;
    int       global_quiet_edge = 0;
    int       monitor_epoch [8];      // decision whose causes monitor_causes holds
    int       monitor_n [8];
    int       monitor_causes [8];

    initial begin
        monitor_mask = 8'hFF;
        rise_excused = 1'b0;
        armed = 8'h00;
        armed_known = 1'b1;
        first_fall_edge = -1;
        for (int c = 0; c < 8; c++) begin
            clear_until[c] = -1;
            rise_until[c] = -1;
            last_rise_edge[c] = -1;
            falls[c] = 0;
            monitor_epoch[c] = -2;
        end
    end

    always @(negedge clk_adc) begin
        int n;
        int causes;
        if (x_check_on && ($isunknown(trip_channel) || $isunknown(trip_global)))
            fail($sformatf("trip pins unknown: trip_channel %b trip_global %b", trip_channel, trip_global));
        if (monitor_on && epoch >= 0 && rst_adc_n) begin
            for (int c = 0; c < 8; c++) begin
                if (!monitor_mask[c])
                    continue;
                n = (adc_edge - PIN_LATENCY - e_fir(c, 0)) >= 0 ?
                    (adc_edge - PIN_LATENCY - e_fir(c, 0)) / FRAME : -1;
                if (n != monitor_n[c] || epoch != monitor_epoch[c]) begin
                    monitor_causes[c] = n >= 0 ? causes_of(epoch, c, n) : 0;
                    monitor_n[c] = n;
                    monitor_epoch[c] = epoch;
                end
                causes = monitor_causes[c];
                if (causes != 0 && !trip_channel[c])
                    fail($sformatf("channel %0d: decision %0d violates (causes %03h) but its trip pin is low",
                                   c, n, causes));
                if (trip_channel[c] && !pins_before[c]) begin
                    if (n >= 0 && causes != 0 && adc_edge == e_fir(c, n) + PIN_LATENCY) begin
                        last_rise_edge[c] = adc_edge;
                    end else if (!rise_excused && adc_cycles > rise_until[c]) begin
                        fail($sformatf("channel %0d: trip pin rose at edge %0d, latest decision %0d is clean",
                                       c, adc_edge, n));
                    end
                end
                if (!trip_channel[c] && pins_before[c]) begin
                    falls[c]++;
                    if (first_fall_edge < 0)
                        first_fall_edge = adc_edge;
                    if (adc_cycles > clear_until[c])
                        fail($sformatf("channel %0d: trip pin fell at edge %0d without a clear", c, adc_edge));
                end
            end

            // trip_global within one edge
            if (armed_known && !rise_excused) begin
                if (armed == 8'h00 && !trip_global)
                    fail("trip_global low with no channel armed");
                if ((trip_channel & pins_before & armed) != 8'h00 && !trip_global)
                    fail($sformatf("trip_global low with armed channel pins %b high", trip_channel & armed));
                if (trip_global && global_before && armed != 8'h00 &&
                    (trip_channel & armed) == 8'h00 && (pins_before & armed) == 8'h00) begin
                    if (adc_edge > global_quiet_edge + 1)
                        fail($sformatf("trip_global high with armed channels %b clear", armed));
                end else begin
                    global_quiet_edge = adc_edge;
                end
            end else begin
                global_quiet_edge = adc_edge;
            end
        end
        if (!monitor_on)
            global_quiet_edge = adc_edge;
        pins_before = trip_channel;
        global_before = trip_global;
    end

    // RING MONITOR
    bit ring_x_check_on = 1'b0;
    logic ring_reset_before = 1'b1;
    int cycles_without_request = 0;

    always @(negedge clk_ring) begin
        cycles_without_request = ring_req ? 0 : cycles_without_request + 1;
        if (ring_x_check_on && rst_ring_n && cycles_without_request > 2 && (ring_ack === 1'b1 || ring_error === 1'b1))
            fail($sformatf("ring answer high %0d cycles after the request fell", cycles_without_request));
        if (ring_x_check_on && rst_ring_n && ($isunknown(ring_ack) || $isunknown(ring_error)))
            fail($sformatf("ring answers unknown: ring_ack %b ring_error %b", ring_ack, ring_error));
        if (ring_x_check_on && ring_ack === 1'b1 && ring_error === 1'b1)
            fail("ring_ack and ring_error high together");
        if (!rst_ring_n && !ring_reset_before && (ring_ack !== 1'b0 || ring_error !== 1'b0) && ring_x_check_on)
            fail("ring answer high while rst_ring_n is low");
        ring_reset_before = rst_ring_n;
    end

    // RING MASTER
    bit   ring_busy = 1'b0;
    int   ring_latency;
    int   ring_latency_min;
    int   ring_latency_max;
    int   ring_ack_count;
    initial begin
        ring_req = 1'b0;
        ring_write = 1'b0;
        ring_addr = '0;
        ring_wdata = '0;
        ring_latency_min = 1000;
        ring_latency_max = 0;
        ring_ack_count = 0;
    end

    function automatic string answer_name(int answer);
        case (answer)
            ANSWER_ACK: return "ring_ack";
            ANSWER_ERROR: return "ring_error";
            ANSWER_RESET: return "ring reset";
            default: return "no answer";
        endcase
    endfunction

    // One access: request held until an answer, then answers must fall one or two cycles
    // after the request. The answer is ANSWER_RESET if rst_ring_n interrupts it. The access
    // and its checks run in one server process, so that Verilator does not copy them into
    // every call of the small tasks below.
    int          slot_requests = 0;
    int          slot_served = 0;
    bit          slot_write;
    bit          slot_normal;          // an acknowledge is expected, and counted
    bit          slot_compare;
    logic [11:0] slot_address;
    logic [31:0] slot_wdata;
    logic [31:0] slot_rdata;
    logic [31:0] slot_expected;
    logic [31:0] slot_mask;
    string       slot_what;
    int          slot_answer;
    int          slot_limit;

    task automatic ring_post(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             input bit normal, input bit compare, input logic [31:0] expected,
                             input logic [31:0] mask, input string what, input int limit);
        while (slot_requests != slot_served)
            @(negedge clk_ring);
        slot_write = write;
        slot_address = address;
        slot_wdata = wdata;
        slot_normal = normal;
        slot_compare = compare;
        slot_expected = expected;
        slot_mask = mask;
        slot_what = what;
        slot_limit = limit;
        slot_requests++;
        wait (slot_served == slot_requests);
    endtask

    task automatic ring_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                               output logic [31:0] rdata, output int answer, input int limit);
        ring_post(write, address, wdata, 1'b0, 1'b0, 32'h0, 32'h0, "", limit);
        rdata = slot_rdata;
        answer = slot_answer;
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        ring_post(1'b1, address, data, 1'b1, 1'b0, 32'h0, 32'h0, "", 80);
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        ring_post(1'b0, address, 32'h0, 1'b1, 1'b0, 32'h0, 32'h0, "", 80);
        data = slot_rdata;
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                              input logic [31:0] mask, input string what);
        ring_post(1'b0, address, 32'h0, 1'b1, 1'b1, expected, mask, what, 80);
    endtask

    initial begin : ring_server
        int cycles;
        int fall;
        int answer;
        forever begin
            wait (slot_requests != slot_served);
            @(negedge clk_ring);
            while (ring_busy || !rst_ring_n)
                @(negedge clk_ring);
            ring_busy = 1'b1;
            ring_addr = slot_address;
            ring_write = slot_write;
            ring_wdata = slot_wdata;
            ring_req = 1'b1;
            if (slot_write && slot_address == ADDR_CLEAR)
                for (int c = 0; c < 8; c++)
                    if (slot_wdata[c])
                        clear_until[c] = 32'h7FFF_FFFF;
            if (slot_write && slot_address == ADDR_ARM) begin
                armed_known = 1'b0;
                for (int c = 0; c < 8; c++)
                    if (armed[c] && !slot_wdata[c])
                        rise_until[c] = 32'h7FFF_FFFF;
            end
            cycles = 0;
            answer = ANSWER_NONE;
            while (answer == ANSWER_NONE && cycles < slot_limit) begin
                @(negedge clk_ring);
                cycles++;
                if (!rst_ring_n)
                    answer = ANSWER_RESET;
                else if (ring_ack === 1'b1)
                    answer = ANSWER_ACK;
                else if (ring_error === 1'b1)
                    answer = ANSWER_ERROR;
            end
            slot_rdata = ring_rdata;
            ring_latency = cycles;
            ring_req = 1'b0;
            if (answer == ANSWER_ACK || answer == ANSWER_ERROR) begin
                fall = 0;
                while ((ring_ack !== 1'b0 || ring_error !== 1'b0) && fall < 6 && rst_ring_n) begin
                    @(negedge clk_ring);
                    fall++;
                end
                if (rst_ring_n && fall > 2)
                    fail($sformatf("ring answer to %h fell %0d cycles after ring_req", slot_address, fall));
            end
            if (answer == ANSWER_ACK && slot_write && slot_address == ADDR_ARM)
                armed = slot_wdata[7:0];
            if (slot_write && slot_address == ADDR_ARM)
                armed_known = 1'b1;
            for (int c = 0; c < 8; c++) begin
                if (clear_until[c] == 32'h7FFF_FFFF)
                    clear_until[c] = adc_cycles + 4;
                if (rise_until[c] == 32'h7FFF_FFFF)
                    rise_until[c] = adc_cycles + 4;
            end
            ring_busy = 1'b0;

            // checks of a normal access
            if (slot_normal) begin
                check(answer == ANSWER_ACK, $sformatf("%s %h: %s instead of ring_ack",
                                                      slot_write ? "write" : "read", slot_address,
                                                      answer_name(answer)));
                if (answer == ANSWER_ACK) begin
                    ring_ack_count++;
                    if (ring_latency < ring_latency_min)
                        ring_latency_min = ring_latency;
                    if (ring_latency > ring_latency_max)
                        ring_latency_max = ring_latency;
                    if (!slot_write)
                        check(!$isunknown(slot_rdata),
                              $sformatf("read %h returned unknown bits %h", slot_address, slot_rdata));
                end
            end
            if (slot_compare)
                check((slot_rdata & slot_mask) === (slot_expected & slot_mask),
                      $sformatf("%s (%h): read %h, expected %h under mask %h", slot_what, slot_address,
                                slot_rdata, slot_expected, slot_mask));
            slot_answer = answer;
            slot_served = slot_requests;
        end
    end

    // access retried through refusals
    task automatic ring_retry(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output int refusals);
        int answer;
        refusals = 0;
        answer = ANSWER_NONE;
        while (answer != ANSWER_ACK && refusals < 40) begin
            ring_access(write, address, wdata, rdata, answer, 80);
            if (answer != ANSWER_ACK) begin
                check(answer == ANSWER_ERROR, $sformatf("access %h: %s", address, answer_name(answer)));
                refusals++;
            end
        end
        check(answer == ANSWER_ACK, $sformatf("access %h refused 40 times", address));
    endtask

    function automatic logic [11:0] channel_address(int channel, int offset);
        return ADDR_CHANNEL + 12'(32 * channel + offset);
    endfunction

    // WAITING
    task automatic wait_edge(int edge_number);
        while (adc_edge < edge_number)
            @(negedge clk_adc);
    endtask

    task automatic wait_cycles(int count);
        int target;
        target = adc_cycles + count;
        while (adc_cycles < target)
            @(negedge clk_adc);
    endtask

    // until the pin of decision n is set
    task automatic wait_decision(int channel, int n);
        wait_edge(e_fir(channel, n) + PIN_LATENCY);
    endtask

    task automatic wait_ring_cycles(int count);
        repeat (count) @(negedge clk_ring);
    endtask

    // RESETS
    // Two-state simulation starts every flop at a fixed or random value, so the internal
    // reset nets get a real falling edge only if the resets are released for a few cycles
    // of each clock before the first one is applied.
    task automatic power_on();
        rst_adc_n = 1'b1;
        rst_ring_n = 1'b1;
        #(4 * RING_PERIOD_NS);
    endtask

    task automatic apply_resets(bit adc, bit ring, real adc_ns, real ring_ns);
        if (adc)
            monitor_on = 1'b0;
        if (adc)
            rst_adc_n = 1'b0;
        if (ring)
            rst_ring_n = 1'b0;
        #0.01;
        // the first reset only counts once it has acted, as two-state simulation starts in it
        if (adc && x_check_on)
            check(trip_channel === 8'hFF && trip_global === 1'b1,
                  $sformatf("rst_adc_n asserted: trip pins %b %b, expected all high at once",
                            trip_channel, trip_global));
        if (ring)
            check(ring_ack === 1'b0 && ring_error === 1'b0, "rst_ring_n asserted: ring answers not low at once");
        fork
            begin
                if (adc) begin
                    #(adc_ns);
                    rst_adc_n = 1'b1;
                end
            end
            begin
                if (ring) begin
                    #(ring_ns);
                    rst_ring_n = 1'b1;
                end
            end
        join
        if (adc) begin
            armed = 8'h00;
            armed_known = 1'b1;
            check(trip_channel === 8'hFF && trip_global === 1'b1,
                  $sformatf("rst_adc_n released: trip pins %b %b, expected all high", trip_channel, trip_global));
        end
        x_check_on = 1'b1;
        ring_x_check_on = 1'b1;
    endtask

    // clk_adc reset over a number of edges
    task automatic pulse_adc_reset(int edges);
        apply_resets(1'b1, 1'b0, period_ns * edges, 0.0);
    endtask

    // end of memory initialisation
    task automatic wait_ready();
        logic [31:0] data;
        int answer;
        int tries;
        wait_edge(FIRST_SAMPLE_EDGE - 40);
        tries = 0;
        answer = ANSWER_NONE;
        while (answer != ANSWER_ACK && tries < 30) begin
            ring_access(1'b0, ADDR_STATUS, 32'h0, data, answer, 80);
            tries++;
            if (answer == ANSWER_ERROR)
                check(adc_edge < FIRST_SAMPLE_EDGE + 60,
                      $sformatf("ring_error at edge %0d, after initialisation should have ended", adc_edge));
        end
        check(answer == ANSWER_ACK, "no access acknowledged after initialisation");
        check(data[STATUS_READY] === 1'b1, $sformatf("STATUS %h: memories not initialised", data));
    endtask

    // CONFIGURATION AND CLEARING
    int cause_clear_request [8];
    int cause_clear_answer [8];
    int first_trip_clear_edge;
    logic [7:0] first_trip_eligible;    // armed channels whose latch was clear after FIRST_TRIP was cleared

    // The case files hold the taps of one MAC_UNITS setting. The design's count shows as the
    // first coefficient address that reads zero after a write.
    task automatic check_taps(int epoch_index);
        logic [31:0] last;
        logic [31:0] beyond;
        int taps;
        taps = param(epoch_index, KEY_TAPS);
        reg_write(ADDR_FIR_COEFF + 12'(taps - 1), 32'h0000_0001);
        reg_write(ADDR_FIR_COEFF + 12'(taps), 32'h0000_0001);
        reg_read(ADDR_FIR_COEFF + 12'(taps - 1), last);
        reg_read(ADDR_FIR_COEFF + 12'(taps), beyond);
        if (last != 32'h1 || beyond != 32'h0) begin
            fail($sformatf("the case files are for %0d FIR taps and the design has another count; %s",
                           taps, "write them with model/gen_cases.py --mac-units N"));
            finish_run();
        end
    endtask

    task automatic configure(int epoch_index);
        logic [31:0] data;
        bit holdoff_written;
        int deadline;
        int tries;
        check_taps(epoch_index);
        holdoff_written = 1'b0;
        for (int i = 0; i < cfg_count; i++)
            if (cfg_epoch[i] == epoch_index) begin
                reg_write(cfg_addr[i], cfg_data[i]);
                if (cfg_addr[i] == ADDR_HOLDOFF)
                    holdoff_written = 1'b1;
            end
        deadline = FIRST_SAMPLE_EDGE + FRAME * param(epoch_index, KEY_CONFIG);
        check(adc_edge < deadline, $sformatf("configuration took until edge %0d, past edge %0d", adc_edge, deadline));
        if (holdoff_written) begin
            tries = 0;
            data = 32'hFFFF_FFFF;
            while (data[STATUS_HOLDOFF] !== 1'b0 && tries < 50) begin
                reg_read(ADDR_STATUS, data);
                tries++;
            end
            check(data[STATUS_HOLDOFF] === 1'b0, "shortened hold-off still running after 50 reads of STATUS");
        end
    endtask

    task automatic clear_causes(int channel);
        cause_clear_request[channel] = adc_cycles;
        reg_write(channel_address(channel, CAUSE), 32'(CAUSE_ALL));
        cause_clear_answer[channel] = adc_cycles;
    endtask

    // first clear after settling
    task automatic first_clear(int epoch_index);
        logic [31:0] status;
        logic [7:0] expected;
        logic [7:0] known;
        int n;
        n = param(epoch_index, KEY_CLEAR);
        wait_decision(7, n);
        monitor_on = 1'b1;
        reg_write(ADDR_CLEAR, 32'h0000_0700 | 32'(armed));
        wait_cycles(4);
        note_first_trip_clear();
        reg_read(ADDR_STATUS, status);
        // latches where the model is sure
        known = 8'h00;
        expected = 8'hFF;
        for (int c = 0; c < 8; c++) begin
            if (!armed[c]) begin
                known[c] = 1'b1;
            end else if (causes_between(epoch_index, c, n - 1, n + 4) == 0) begin
                known[c] = 1'b1;
                expected[c] = 1'b0;
            end else begin
                known[c] = 1'b1;
                for (int k = n - 1; k <= n + 4; k++)
                    if (causes_of(epoch_index, c, k) == 0)
                        known[c] = 1'b0;
            end
        end
        check((status[7:0] & known) == (expected & known),
              $sformatf("latches %b after the first clear, expected %b where known (%b)", status[7:0], expected,
                        known));
        check((trip_channel & known) == (expected & known),
              $sformatf("trip_channel %b after the first clear, expected %b where known (%b)", trip_channel,
                        expected, known));
        if (known == 8'hFF)
            check(trip_global == ((expected & armed) != 8'h00 || armed == 8'h00),
                  $sformatf("trip_global %b after the first clear with latches %b armed %b",
                            trip_global, expected, armed));
        for (int c = 0; c < 8; c++)
            clear_causes(c);
    endtask

    task automatic start_epoch(int epoch_index);
        wait_ready();
        configure(epoch_index);
        first_clear(epoch_index);
    endtask

    // latest decision before an edge
    function automatic int decision_before(int channel, int cycle_edge);
        return (cycle_edge - PIN_LATENCY - e_fir(channel, 0)) / FRAME;
    endfunction

    // CAUSE between certain and possible causes
    task automatic check_causes(int epoch_index, int channel);
        logic [31:0] data;
        int request_edge;
        int certain;
        int possible;
        int cleared_edge;
        int clear_request_edge;
        int offset;
        offset = adc_cycles - adc_edge;
        request_edge = adc_edge;
        reg_read(channel_address(channel, CAUSE), data);
        cleared_edge = cause_clear_answer[channel] - offset;
        clear_request_edge = cause_clear_request[channel] - offset;
        certain = 0;
        possible = 0;
        for (int n = 0; e_fir(channel, n) <= adc_edge; n++) begin
            if (e_fir(channel, n) >= cleared_edge && e_fir(channel, n) + PIN_LATENCY <= request_edge)
                certain |= causes_of(epoch_index, channel, n);
            if (e_fir(channel, n) + PIN_LATENCY >= clear_request_edge)
                possible |= causes_of(epoch_index, channel, n);
        end
        check((int'(data[11:0]) & certain) == certain && (int'(data[11:0]) & ~possible) == 0,
              $sformatf("CAUSE of channel %0d reads %03h, model gives at least %03h and at most %03h",
                        channel, data[11:0], certain, possible));
    endtask

    task automatic note_first_trip_clear();
        first_trip_clear_edge = adc_edge;
        first_trip_eligible = armed & ~trip_channel;
    endtask

    // FIRST_TRIP against the model
    task automatic check_first_trip(int epoch_index, int from_edge);
        logic [31:0] data;
        int best_edge;
        int best_channel;
        int best_causes;
        int n;
        int request_edge;
        request_edge = adc_edge;
        reg_read(ADDR_FIRST_TRIP, data);
        best_edge = -1;
        for (int c = 0; c < 8; c++) begin
            if (!first_trip_eligible[c])
                continue;
            n = first_violation(epoch_index, c, decision_before(c, from_edge) + 1, 1 << 20);
            if (n >= 0 && e_fir(c, n) + PIN_LATENCY <= request_edge &&
                (best_edge < 0 || e_fir(c, n) < best_edge)) begin
                best_edge = e_fir(c, n);
                best_channel = c;
                best_causes = causes_of(epoch_index, c, n);
            end
        end
        if (best_edge < 0)
            check(data[31] == 1'b0, $sformatf("FIRST_TRIP %h valid, the model has no violation", data));
        else
            check(data[31] == 1'b1 && data[18:16] == 3'(best_channel) && data[11:0] == 12'(best_causes),
                  $sformatf("FIRST_TRIP %h, expected channel %0d causes %03h", data, best_channel, best_causes));
    endtask

    // SNAPSHOTS
    task automatic snapshot_check(int channel, int n);
        logic [31:0] count;
        logic [31:0] data;
        int index;
        reg_read(channel_address(channel, SAMPLES), count);
        index = -1;
        for (int i = 0; i < snap_count; i++)
            if (snap_epoch[i] == epoch && snap_chan[i] == channel && snap_n[i] == int'(count) - 1)
                index = i;
        if (index < 0) begin
            fail($sformatf("channel %0d: SAMPLES read %0d near decision %0d, outside the model's window",
                           channel, count, n));
            return;
        end
        checks++;
        for (int r = 0; r < 7; r++) begin
            reg_read(channel_address(channel, SNAP_A + r), data);
            check(data === snap_value[index][r],
                  $sformatf("channel %0d decision %0d: snapshot register %0h reads %h, model %h",
                            channel, count - 1, SNAP_A + r, data, snap_value[index][r]));
        end
    endtask

    int snapshot_next;
    int snapshot_done;

    // scheduled snapshots before a decision
    task automatic snapshots_until(int limit_n);
        int n;
        int c;
        while (snapshot_next < read_count && (read_epoch[snapshot_next] != epoch ||
               read_n[snapshot_next] < limit_n)) begin
            if (read_epoch[snapshot_next] == epoch) begin
                n = read_n[snapshot_next];
                c = read_chan[snapshot_next];
                check(adc_edge <= e_fir(c, n) + 24,
                      $sformatf("snapshot read of channel %0d decision %0d started late", c, n));
                wait_edge(e_fir(c, n) + 16);
                snapshot_check(c, n);
                snapshot_done++;
            end
            snapshot_next++;
        end
    endtask

    task automatic begin_epoch(int epoch_index);
        select_epoch(epoch_index);
        snapshot_next = 0;
    endtask

    task automatic finish_epoch_checks(int epoch_index);
        wait_decision(7, param(epoch_index, KEY_END));
        for (int c = 0; c < 8; c++)
            check_causes(epoch_index, c);
    endtask

    // RUNS
    // RESET VALUES
    int fir_taps;

    task automatic count_taps();
        fir_taps = 0;
        for (int i = 0; i < cfg_count; i++)
            if (cfg_epoch[i] == 0 && cfg_addr[i] >= ADDR_FIR_COEFF && cfg_addr[i] < ADDR_FIR_COEFF + 12'h20)
                fir_taps++;
    endtask

    task automatic check_reset_values(bit all_registers);
        logic [31:0] data;
        reg_expect(ADDR_ID, ID_VALUE, '1, "ID");
        reg_expect(ADDR_ARM, 32'h0, '1, "ARM after reset");
        reg_expect(ADDR_HOLDOFF, HOLDOFF_RESET, '1, "HOLDOFF after reset");
        reg_expect(ADDR_ACTIVE_SET, 32'h0, '1, "ACTIVE_SET after reset");
        reg_expect(ADDR_BLANKING, BLANKING_RESET, '1, "BLANKING after reset");
        reg_expect(ADDR_FIRST_TRIP, 32'h0, '1, "FIRST_TRIP after reset");
        reg_read(ADDR_MAX_INTERVAL, data);
        check(data == 32'h0 || data == FRAME, $sformatf("MAX_INTERVAL reads %0d soon after reset", data));
        reg_read(ADDR_STATUS, data);
        check(data[7:0] == 8'hFF && data[STATUS_GLOBAL] && data[STATUS_READY] && data[STATUS_HOLDOFF] &&
              !data[STATUS_WATCHDOG] && !data[STATUS_REFUSED] && data[31:13] == 0,
              $sformatf("STATUS after reset reads %h", data));
        reg_read(ADDR_HOLDOFF_LEFT, data);
        check(int'(data[13:0]) <= 12500 && int'(data[13:0]) >= 12500 - adc_edge / FRAME - 2 && data[31:14] == 0,
              $sformatf("HOLDOFF_LEFT reads %0d at edge %0d after reset", data, adc_edge));
        for (int i = 0; i < (all_registers ? fir_taps : 2); i++)
            reg_expect(ADDR_FIR_COEFF + 12'(i), 32'h0, '1, "FIR_COEFF after reset");
        for (int c = 0; c < (all_registers ? 8 : 1); c++) begin
            reg_expect(channel_address(c, DELAY), 32'h0, '1, "DELAY after reset");
            reg_expect(channel_address(c, AMP_LO), 32'h0, '1, "AMP_LO after reset");
            reg_expect(channel_address(c, AMP_HI), 32'hFFFF, '1, "AMP_HI after reset");
            reg_expect(channel_address(c, PHASE_TAN), 32'hFFFF, '1, "PHASE_TAN after reset");
            reg_expect(channel_address(c, CMD_FLOOR), 32'h0, '1, "CMD_FLOOR after reset");
            reg_expect(channel_address(c, ABS_FLOOR), 32'hFFFF_FFFF, '1, "ABS_FLOOR after reset");
            for (int offset = LIM_FWD_10US; offset <= LIM_FWD_10US + 3; offset++)
                reg_expect(channel_address(c, offset), 32'hFFFF, '1, "power limit after reset");
        end
        for (int k = 0; k < 8; k++)
            for (int j = 0; j < 4; j++)
                if (all_registers || k == 7)
                    reg_expect(ADDR_DEEMBED + 12'(32 * k + 4 * (k % 8) + j),
                               (j == 0 || j == 3) ? 32'h4000_0000 : 32'h0, '1, "DEEMBED identity after reset");
        reg_expect(channel_address(5, SNAP_A), 32'h0, '1, "SNAP_A before any read of SAMPLES");
        reg_expect(channel_address(5, SNAP_SPAN), 32'h0, '1, "SNAP_SPAN before any read of SAMPLES");
    endtask

    // MINIMUM-LENGTH RESETS IN EACH CYCLE OF A TRANSFER
    // A write is in flight when the reset falls, k clk_adc periods after the request rose.
    task automatic sweep_resets(bit adc, bit ring, int trials, logic [11:0] address);
        logic [31:0] data;
        logic [31:0] previous;
        int answer;
        int late_answers;
        int latency;
        late_answers = 0;
        for (int k = 0; k < trials; k++) begin
            if (!adc)
                reg_read(address, previous);
            fork
                ring_access(1'b1, address, 32'h1000 + 32'(k), data, answer, 80);
                begin
                    wait (ring_req === 1'b1);
                    #(3.0 + k * period_ns);
                    apply_resets(adc, ring, ADC_RESET_MIN * period_ns, RING_RESET_MIN * RING_PERIOD_NS);
                end
            join
            latency = ring_latency;
            if (answer == ANSWER_ACK)
                late_answers++;
            check(answer == ANSWER_ACK || answer == ANSWER_ERROR || (ring && answer == ANSWER_RESET),
                  $sformatf("reset %0d cycles into a write: %s", k, answer_name(answer)));
            if (adc) begin
                wait_ready();
                reg_read(address, data);
                // only a timed-out write may take effect, here after initialisation
                if (answer == ANSWER_ERROR && latency >= 64)
                    check(data == 32'h0 || data == 32'h1000 + 32'(k),
                          $sformatf("register reads %h after a reset %0d cycles into its timed-out write", data, k));
                else
                    check(data == 32'h0,
                          $sformatf("register reads %h after a reset %0d cycles into its write (%s after %0d cycles)",
                                    data, k, answer_name(answer), latency));
                reg_read(ADDR_STATUS, data);
                check(!data[STATUS_REFUSED] && data[7:0] == 8'hFF,
                      $sformatf("STATUS %h after a reset %0d cycles into a write", data, k));
            end else begin
                reg_read(address, data);
                check(data == previous || data == 32'h1000 + 32'(k),
                      $sformatf("register reads %h after a ring reset %0d cycles into its write of %h",
                                data, k, 32'h1000 + k));
                reg_write(address, 32'h3000 + 32'(k));
                wait_ring_cycles(8);
                reg_expect(address, 32'h3000 + 32'(k), '1, "register after the write that follows a ring reset");
            end
        end
        $display("reset sweep (adc %0d, ring %0d): %0d trials, %0d writes acknowledged before the reset",
                 adc, ring, trials, late_answers);
    endtask

    task automatic start_run(int epoch_index, real limit_ns);
        time_limit_ns = limit_ns;
        begin_epoch(epoch_index);
        power_on();
        apply_resets(1'b1, 1'b1, 500.0, 500.0);
        start_epoch(epoch_index);
    endtask

    // REWRITES DURING TRAFFIC
    // Word m00 of a channel's active set is written with the value it holds, 72 times with
    // requests 16 clk_ring cycles apart. That is 0.9 clk_adc cycles more than two frames, so
    // the writes walk through every cycle of the frame. Port 1 reads the same word once a
    // frame, so one of the writes meets that read unless the write waits for a cycle without
    // one. The pins and CAUSE show a corrupted matrix.
    int ring_count = 0;         // clk_ring falling edges since time 0
    always @(negedge clk_ring)
        ring_count <= ring_count + 1;

    task automatic rewrite_sweep(int epoch_index, int channel);
        logic [31:0] data;
        logic [11:0] address;
        logic [31:0] value;
        int first_ring;
        reg_read(ADDR_ACTIVE_SET, data);
        address = ADDR_DEEMBED + 12'(32 * ((data >> (3 * channel)) & 7) + 4 * channel);
        value = 32'h4000_0000;
        for (int i = 0; i < cfg_count; i++)
            if (cfg_epoch[i] == epoch_index && cfg_addr[i] == address)
                value = cfg_data[i];
        first_ring = ring_count + 2;
        for (int k = 0; k < 72; k++) begin
            while (ring_count < first_ring + 16 * k)
                @(negedge clk_ring);
            reg_write(address, value);
        end
        reg_expect(address, value, '1, "m00 after the rewrites");
    endtask

    // DE-EMBEDDING WRITES AT EVERY CYCLE OF THE FRAME
    // Port 1 of u_deembed_coeff reads word j of channel c at edge E_fir(c, n) + j, and a ring write must
    // wait for a cycle without such a read. Each write toggles the word that port 1 reads at the edge
    // that starts the access in the register file (adc 3 of a normal access), or the next word that it
    // reads, and the start edges cover all 64 cycles of the frame. The clk_ring period walks the start
    // by 0.056 clk_adc cycles a ring cycle, so the bench waits for a ring cycle whose access would start
    // in a cycle not yet covered, and the clock itself is never changed.
    localparam int PREFETCH_PHASE = (FIRST_SAMPLE_EDGE + FIR_OFFSET) % FRAME;
    localparam int CERTAIN_WRITE = 8;      // edges from the start to a read that must see the new word

    task automatic deembed_sweep(int epoch_index);
        logic [31:0] active;
        logic [31:0] count;
        logic [11:0] address;
        logic [31:0] value;
        bit covered [FRAME];
        int covered_count;
        int state [8];
        int start;
        int seen;
        int read_edge;
        int slot;
        int channel;
        int element;
        int n;
        int writes;
        int deadline;
        if (matrix_records != 8 * 4 + 8 * 16) begin
            fail($sformatf("case file holds %0d de-embedding table records, expected %0d", matrix_records,
                           8 * 4 + 8 * 16));
            return;
        end
        reg_read(ADDR_ACTIVE_SET, active);
        foreach (covered[i])
            covered[i] = 1'b0;
        foreach (state[c])
            state[c] = 0;
        covered_count = 0;
        writes = 0;
        deadline = e_fir(0, param(epoch_index, KEY_END) - 8);
        while (covered_count < FRAME && adc_edge < deadline) begin
            @(negedge clk_ring);
            // start edge of a request raised at the next falling edge, by the table of a normal access
            start = adc_edge + 3 + int'($floor(($realtime + 2.5 * RING_PERIOD_NS - last_adc_rise_ns) / period_ns));
            if (covered[start % FRAME])
                continue;
            read_edge = start;
            while ((read_edge - PREFETCH_PHASE) % FRAME % SLOT >= 4)
                read_edge++;
            slot = (read_edge - PREFETCH_PHASE) % FRAME;
            channel = slot / SLOT;
            element = slot % SLOT;
            state[channel] ^= 1 << element;
            address = ADDR_DEEMBED + 12'(32 * ((active >> (3 * channel)) & 7) + 4 * channel + element);
            value = matrix_word[channel][element][(state[channel] >> element) & 1];
            fork
                reg_write(address, value);
                begin
                    wait (ring_req === 1'b1);
                    @(posedge clk_ring);
                    @(posedge clk_ring);
                    seen = adc_edge + 3;
                end
            join
            writes++;
            check(seen == start, $sformatf("de-embedding write started at edge %0d, the bench planned %0d",
                                           seen, start));
            if (!covered[seen % FRAME])
                covered_count++;
            covered[seen % FRAME] = 1'b1;
            reg_expect(address, value, '1, $sformatf("DEEMBED word %0d of channel %0d after its write", element,
                                                    channel));

            // a decision that read the word after the write, seen in the snapshot
            n = (seen + CERTAIN_WRITE - e_fir(channel, 0) - element + FRAME - 1) / FRAME;
            wait_decision(channel, n);
            reg_read(channel_address(channel, SAMPLES), count);
            check(int'(count) > n, $sformatf("channel %0d: SAMPLES reads %0d after decision %0d", channel, count, n));
            reg_expect(channel_address(channel, SNAP_A), matrix_a[channel][state[channel]], '1,
                       $sformatf("channel %0d: a after word %0d was written at edge %0d (state %0d)", channel, element,
                                 seen, state[channel]));
            reg_expect(channel_address(channel, SNAP_A + 1), matrix_b[channel][state[channel]], '1,
                       $sformatf("channel %0d: b after word %0d was written at edge %0d (state %0d)", channel, element,
                                 seen, state[channel]));
        end
        $display("ring: %0d de-embedding writes started in %0d of the %0d cycles of the frame, by edge %0d",
                 writes, covered_count, FRAME, adc_edge);
        check(covered_count == FRAME, $sformatf("de-embedding writes started in only %0d cycles of the frame",
                                                covered_count));
    endtask

    // WORKLOAD
    task automatic run_workload();
        logic [31:0] data;
        time_limit_ns = 3.0e6;
        begin_epoch(0);
        power_on();
        apply_resets(1'b1, 1'b1, 500.0, 500.0);
        wait_ready();
        reg_expect(channel_address(2, SNAP_A), 32'h0, '1, "SNAP_A before any read of SAMPLES");
        reg_expect(channel_address(6, SNAP_FWD_10US), 32'h0, '1, "SNAP_FWD_10US before any read of SAMPLES");
        configure(0);
        first_clear(0);
        snapshots_until(param(0, KEY_EVENT));
        rewrite_sweep(0, 2);
        rewrite_sweep(0, 5);
        finish_epoch_checks(0);
        reg_read(ADDR_MAX_INTERVAL, data);
        $display("FIGURE sample_interval_cycles %0d", data[7:0]);
        check(int'(data[7:0]) == FRAME, $sformatf("MAX_INTERVAL reads %0d, one decision per channel every %0d cycles",
                                            data[7:0], FRAME));
        reg_read(ADDR_STATUS, data);
        check(data[7:0] == 8'h00 && !data[STATUS_GLOBAL] && !data[STATUS_REFUSED],
              $sformatf("STATUS %h after the workload", data));
        check(trip_channel == 8'h00 && trip_global == 1'b0,
              $sformatf("trip pins %b %b after the workload", trip_channel, trip_global));
    endtask

    // LATENCY
    task automatic run_latency();
        int first;
        int length;
        int rounds;
        int clear_at;
        int begin_n;
        int n;
        int trip_fir;
        real trip_adc;
        real worst_adc;
        int worst_fir;
        int worst_phase;
        int sample;
        int clear_edge;
        start_run(0, 3.0e6);
        first = param(0, KEY_ROUND_FIRST);
        length = param(0, KEY_ROUND_LENGTH);
        rounds = param(0, KEY_ROUNDS);
        clear_at = param(0, KEY_ROUND_CLEAR);
        worst_adc = 0.0;
        worst_fir = 0;
        worst_phase = -1;
        clear_edge = adc_edge;
        for (int r = 0; r < rounds; r++) begin
            begin_n = first + r * length;
            wait_decision(7, begin_n);
            check(trip_channel == 8'h00, $sformatf("round %0d: trip pins %b before the step", r, trip_channel));
            wait_decision(7, begin_n + clear_at - 1);
            for (int c = 0; c < 8; c++) begin
                n = first_violation(0, c, begin_n, begin_n + length - 1);
                sample = step_sample[8 * r + c];
                if (last_rise_edge[c] != e_fir(c, n) + PIN_LATENCY) begin
                    fail($sformatf("round %0d channel %0d: trip pin rose at edge %0d, expected %0d (decision %0d)",
                                   r, c, last_rise_edge[c], e_fir(c, n) + PIN_LATENCY, n));
                    continue;
                end
                checks++;
                trip_fir = last_rise_edge[c] - e_fir(c, n);
                trip_adc = (last_rise_edge[c] - (FIRST_SAMPLE_EDGE + sample)) * period_ns;
                if (trip_fir > worst_fir)
                    worst_fir = trip_fir;
                if (trip_adc > worst_adc) begin
                    worst_adc = trip_adc;
                    worst_phase = sample % FRAME;
                end
            end
            check_first_trip(0, clear_edge);
            wait_decision(7, begin_n + clear_at);
            reg_write(ADDR_CLEAR, 32'h0000_01FF);
            wait_cycles(4);
            note_first_trip_clear();
            clear_edge = adc_edge;
        end
        $display("worst ADC-to-trip latency at step phase %0d of the frame", worst_phase);
        $display("FIGURE trip_fir_cycles %0d", worst_fir);
        $display("FIGURE trip_adc_ns %0d", int'(worst_adc));
        check(worst_fir <= 20, $sformatf("trip_fir_cycles %0d over 20", worst_fir));
        check(worst_adc <= 8000.0, $sformatf("trip_adc_ns %0.1f over 8 us", worst_adc));
    endtask

    // RESET OF THE CLK_ADC DOMAIN ALONE
    task automatic run_reset_adc();
        logic [31:0] data;
        int answer;
        int reset_at;
        start_run(0, 4.0e6);
        count_taps();
        reset_at = param(0, KEY_EVENT);
        snapshots_until(reset_at);
        wait_decision(7, reset_at);

        // reset in mid-traffic
        fork
            ring_access(1'b1, channel_address(0, AMP_LO), 32'h1111, data, answer, 80);
            begin
                wait (ring_req === 1'b1);
                #1.0;
                begin_epoch(1);
                pulse_adc_reset(20);
            end
        join
        check(answer == ANSWER_ERROR, $sformatf("access in flight at rst_adc_n ended with %s", answer_name(answer)));

        // access in the first ring cycle
        ring_access(1'b0, ADDR_ID, 32'h0, data, answer, 80);
        check(answer == ANSWER_ERROR, $sformatf("access in the first cycle after rst_adc_n: %s", answer_name(answer)));
        check(trip_channel == 8'hFF && trip_global == 1'b1, "trip pins low while the memories initialise");
        wait_ready();
        check_reset_values(1'b1);

        // epoch after the reset
        configure(1);
        first_clear(1);
        snapshots_until(param(1, KEY_END));
        finish_epoch_checks(1);
        check(trip_channel == 8'h40 && trip_global == 1'b0,
              $sformatf("trip pins %b %b with channel 6 disarmed and the others clear", trip_channel, trip_global));

        begin_epoch(-1);
        sweep_resets(1'b1, 1'b0, 80, channel_address(0, AMP_LO));
    endtask

    // RESET OF THE CLK_RING DOMAIN ALONE
    task automatic run_reset_ring();
        logic [31:0] data;
        int answer;
        int event_n;
        start_run(0, 4.0e6);
        event_n = param(0, KEY_EVENT);
        snapshots_until(event_n);
        wait_decision(7, event_n);

        // refused write cut by the reset
        reg_write(ADDR_CLEAR, 32'h0000_0200);
        reg_write(channel_address(6, LIM_REF_10US), 32'h0000_4000);
        fork
            ring_access(1'b1, ADDR_HOLDOFF, 32'h0000_0010, data, answer, 80);
            begin
                wait (ring_req === 1'b1);
                wait_ring_cycles(3);
                apply_resets(1'b0, 1'b1, 0.0, 30000.0);
            end
        join
        check(answer == ANSWER_RESET, $sformatf("access cut by rst_ring_n ended with %s", answer_name(answer)));

        // first access, no replay
        reg_read(ADDR_STATUS, data);
        reg_write(ADDR_CLEAR, 32'h0000_0200);
        wait_cycles(800);
        reg_read(ADDR_STATUS, data);
        check(!data[STATUS_REFUSED], "STATUS.refused set again after rst_ring_n: an access was replayed");
        reg_expect(ADDR_HOLDOFF, 32'h2, '1, "HOLDOFF after the refused write and rst_ring_n");

        snapshots_until(param(0, KEY_END));
        finish_epoch_checks(0);
        sweep_resets(1'b0, 1'b1, 80, channel_address(6, LIM_REF_10US));
    endtask

    // BOTH RESETS
    task automatic run_reset_both();
        time_limit_ns = 3.0e6;
        count_taps();
        begin_epoch(0);
        power_on();
        apply_resets(1'b1, 1'b1, ADC_RESET_MIN * period_ns, RING_RESET_MIN * RING_PERIOD_NS);
        wait_ready();
        check_reset_values(1'b0);
        configure(0);
        first_clear(0);
        snapshots_until(param(0, KEY_END));
        finish_epoch_checks(0);

        begin_epoch(-1);
        sweep_resets(1'b1, 1'b1, 80, channel_address(0, AMP_LO));

        begin_epoch(1);
        apply_resets(1'b1, 1'b1, ADC_RESET_MIN * period_ns, RING_RESET_MIN * RING_PERIOD_NS);
        start_epoch(1);
        snapshots_until(param(1, KEY_END));
        finish_epoch_checks(1);
    endtask

    // WATCHDOG
    task automatic run_watchdog();
        logic [31:0] data;
        int answer;
        int refusals;
        real stopped_ns;
        real high_ns;
        start_run(0, 3.0e6);
        snapshots_until(param(0, KEY_EVENT));
        wait_decision(7, param(0, KEY_EVENT));

        // clk_adc stopped
        rise_excused = 1'b1;
        adc_clock_on = 1'b0;
        #(period_ns);
        stopped_ns = last_adc_rise_ns;
        high_ns = -1.0;
        while ($realtime < stopped_ns + 4000.0 && high_ns < 0.0) begin
            #10.0;
            if (trip_channel === 8'hFF && trip_global === 1'b1)
                high_ns = $realtime - stopped_ns;
        end
        $display("watchdog: every trip pin high %0.0f ns after the last clk_adc edge", high_ns);
        check(high_ns >= 0.0 && high_ns <= 2000.0,
              $sformatf("watchdog: pins %b %b not all high within 2 us of the stop", trip_channel, trip_global));

        // access refused while the watchdog reports the stop
        ring_access(1'b0, ADDR_ID, 32'h0, data, answer, 80);
        check(answer == ANSWER_ERROR && ring_latency <= 3,
              $sformatf("access with the watchdog set: %s after %0d cycles", answer_name(answer), ring_latency));
        #2000.0;
        adc_clock_on = 1'b1;

        // latches held until a clear
        wait_cycles(FRAME * 60);
        check(trip_channel == 8'hFF && trip_global == 1'b1,
              $sformatf("trip pins %b %b fell after clk_adc returned, without a clear", trip_channel, trip_global));
        ring_retry(1'b0, ADDR_STATUS, 32'h0, data, refusals);
        check(data[7:0] == 8'hFF && !data[STATUS_WATCHDOG],
              $sformatf("STATUS %h after clk_adc returned: latches set, watchdog released", data));
        rise_excused = 1'b0;
        reg_write(ADDR_CLEAR, 32'h0000_00FF);
        wait_cycles(4);
        check(trip_channel == 8'h00 && trip_global == 1'b0,
              $sformatf("trip pins %b %b after the clear", trip_channel, trip_global));
        snapshots_until(param(0, KEY_EVENT_2));

        // watchdog stopped by the ring reset
        wait_decision(7, param(0, KEY_EVENT_2));
        fork
            apply_resets(1'b0, 1'b1, 0.0, 6000.0);
            begin
                #500.0;
                adc_clock_on = 1'b0;
                #3000.0;
                check(trip_channel == 8'h00 && trip_global == 1'b0,
                      $sformatf("trip pins %b %b rose with clk_adc stopped and the watchdog in reset",
                                trip_channel, trip_global));
                adc_clock_on = 1'b1;
            end
        join
        wait_cycles(FRAME * 20);
        check(trip_channel == 8'h00 && trip_global == 1'b0,
              $sformatf("trip pins %b %b after the ring reset", trip_channel, trip_global));
        snapshots_until(param(0, KEY_EVENT_3));

        // watchdog stopped by test_mode
        // The clock stops before test_mode rises, because test_mode opens every clock gate.
        // It restarts at once after test_mode falls, before the watchdog has counted 16 cycles.
        wait_decision(7, param(0, KEY_EVENT_3));
        adc_clock_on = 1'b0;
        #(period_ns);
        test_mode = 1'b1;
        #(3000.0);
        check(trip_channel === 8'h00 && trip_global === 1'b0,
              $sformatf("trip pins %b %b with test_mode high and clk_adc stopped for 3 us",
                        trip_channel, trip_global));
        test_mode = 1'b0;
        #(period_ns);
        adc_clock_on = 1'b1;
        wait_cycles(FRAME * 20);
        check(trip_channel == 8'h00 && trip_global == 1'b0,
              $sformatf("trip pins %b %b after test mode", trip_channel, trip_global));
        reg_read(ADDR_STATUS, data);
        check(data[7:0] == 8'h00 && !data[STATUS_WATCHDOG] && !data[STATUS_REFUSED],
              $sformatf("STATUS %h after test mode", data));
        snapshots_until(param(0, KEY_END));
        finish_epoch_checks(0);
    endtask

    // RING
    task automatic raw_request(input bit write, input logic [11:0] address, input logic [31:0] wdata);
        @(negedge clk_ring);
        ring_busy = 1'b1;
        ring_addr = address;
        ring_write = write;
        ring_wdata = wdata;
        ring_req = 1'b1;
    endtask

    task automatic wait_ack(input int limit, output bit seen);
        int cycles;
        cycles = 0;
        seen = 1'b0;
        while (!seen && cycles < limit) begin
            @(negedge clk_ring);
            cycles++;
            seen = ring_ack === 1'b1;
        end
    endtask

    // REGISTER MAP WALK
    // Every RW register gets a value of its own, and nothing is read back until the whole map
    // has been written, so that a register that also loads on another address shows.
    function automatic logic [31:0] walk_value(logic [11:0] address, bit inverted);
        logic [31:0] value;
        value = 32'(address) * 32'h9E37_79B1 + 32'h2545_F491;
        return inverted ? ~value : value;
    endfunction

    function automatic logic [31:0] walk_mask(logic [11:0] address);
        if (address == ADDR_ARM)
            return 32'hFF;
        if (address == ADDR_HOLDOFF)
            return 32'h3FFF;
        if (address == ADDR_ACTIVE_SET)
            return 32'hFF_FFFF;
        if (address == ADDR_BLANKING)
            return 32'h7F_FFFF;
        if (address >= ADDR_FIR_COEFF && address < ADDR_FIR_COEFF + 12'h20)
            return address < ADDR_FIR_COEFF + 12'(fir_taps) ? 32'hFFFF : 32'h0;
        if (address >= ADDR_DEEMBED)
            return 32'hFFFF_FFFF;
        case (int'(address[4:0]))
            DELAY: return 32'hFF;
            CMD_FLOOR, ABS_FLOOR: return 32'hFFFF_FFFF;
            default: return 32'hFFFF;
        endcase
    endfunction

    task automatic register_walk(bit inverted, bit with_deembed);
        logic [11:0] addresses [$];
        reg_write(ADDR_ARM, 32'h0);
        addresses = '{ADDR_HOLDOFF, ADDR_ACTIVE_SET, ADDR_BLANKING};
        for (int i = 0; i < 32; i++)
            addresses.push_back(ADDR_FIR_COEFF + 12'(i));
        for (int c = 0; c < 8; c++)
            for (int offset = DELAY; offset <= LIM_FWD_10US + 3; offset++)
                addresses.push_back(channel_address(c, offset));
        if (with_deembed)
            for (int i = 0; i < 256; i++)
                addresses.push_back(ADDR_DEEMBED + 12'(i));
        addresses.push_back(ADDR_ARM);
        foreach (addresses[i])
            reg_write(addresses[i], walk_value(addresses[i], inverted));
        foreach (addresses[i])
            reg_expect(addresses[i], walk_value(addresses[i], inverted) & walk_mask(addresses[i]), '1,
                       $sformatf("register map walk%s", inverted ? ", complement" : ""));
        $display("ring: register map walk%s over %0d registers", inverted ? ", complement," : "", addresses.size());
    endtask

    task automatic run_ring();
        logic [31:0] data;
        int answer;
        int refusals;
        int late_refusals;
        int timeouts;
        bit seen;
        start_run(0, 3.0e6);
        wait_decision(7, param(0, KEY_EVENT));
        deembed_sweep(0);
        finish_epoch_checks(0);
        count_taps();
        begin_epoch(-1);
        pulse_adc_reset(10);
        wait_ready();
        check_reset_values(1'b1);

        // field widths
        reg_write(ADDR_HOLDOFF, 32'hFFFF_FFFF);
        reg_expect(ADDR_HOLDOFF, 32'h0000_3FFF, '1, "HOLDOFF field");
        reg_write(ADDR_ACTIVE_SET, 32'hFFFF_FFFF);
        reg_expect(ADDR_ACTIVE_SET, 32'h00FF_FFFF, '1, "ACTIVE_SET field");
        reg_write(ADDR_ACTIVE_SET, 32'h00A5_3C96);
        reg_expect(ADDR_ACTIVE_SET, 32'h00A5_3C96, '1, "ACTIVE_SET pattern");
        reg_write(ADDR_BLANKING, 32'hFFFF_FFFF);
        reg_expect(ADDR_BLANKING, 32'h007F_FFFF, '1, "BLANKING fields");

        // whole map, then its complement without the de-embedding words
        register_walk(1'b0, 1'b1);
        register_walk(1'b1, 1'b0);
        reg_write(ADDR_ARM, 32'h0);

        // read-only and unused addresses
        reg_write(ADDR_ID, 32'h0);
        reg_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
        reg_write(ADDR_FIRST_TRIP, 32'hFFFF_FFFF);
        reg_expect(ADDR_FIRST_TRIP, 32'h0, '1, "FIRST_TRIP after a write");
        reg_write(ADDR_MAX_INTERVAL, 32'h0000_0000);
        reg_read(ADDR_MAX_INTERVAL, data);
        check(data == FRAME, $sformatf("MAX_INTERVAL reads %0d after a write, decisions come every %0d cycles",
                                       data, FRAME));
        reg_write(channel_address(1, SNAP_A), 32'hFFFF_FFFF);
        reg_expect(channel_address(1, SNAP_A), 32'h0, '1, "SNAP_A after a write");
        for (int i = 0; i < 10; i++) begin
            logic [11:0] unused_address;
            case (i)
                0: unused_address = 12'h00A;
                1: unused_address = 12'h01F;
                2: unused_address = 12'h03F;
                3: unused_address = 12'h0FF;
                4: unused_address = channel_address(2, 'h0A);
                5: unused_address = channel_address(7, 'h1F);
                6: unused_address = 12'h300;
                7: unused_address = 12'h500;
                8: unused_address = 12'h800;
                default: unused_address = 12'hFFF;
            endcase
            reg_write(unused_address, 32'hFFFF_FFFF);
            reg_expect(unused_address, 32'h0, '1, "unused address");
        end
        $display("ring: normal accesses took %0d to %0d clk_ring cycles", ring_latency_min, ring_latency_max);
        check(ring_latency_min >= 5 && ring_latency_max <= 9,
              $sformatf("access latency %0d to %0d cycles, outside 5 to 9", ring_latency_min, ring_latency_max));

        // HOLDOFF refused while armed
        reg_write(ADDR_HOLDOFF, 32'h0000_0100);
        reg_write(ADDR_ARM, 32'h0000_0001);
        reg_write(ADDR_HOLDOFF, 32'h0000_0200);
        reg_read(ADDR_STATUS, data);
        check(data[STATUS_REFUSED] === 1'b1, "HOLDOFF write while armed did not set STATUS.refused");
        reg_expect(ADDR_HOLDOFF, 32'h0000_0100, '1, "HOLDOFF after a refused write");

        // odd transfers, then rst_adc_n
        reg_write(ADDR_CLEAR, 32'h0000_0200);
        reg_write(channel_address(0, AMP_LO), 32'h1234);
        reg_write(ADDR_HOLDOFF, 32'h0000_0123);
        pulse_adc_reset(10);
        wait_ready();
        reg_expect(ADDR_HOLDOFF, HOLDOFF_RESET, '1, "HOLDOFF after rst_adc_n: the held write was replayed");
        reg_read(ADDR_STATUS, data);
        check(!data[STATUS_REFUSED], $sformatf("STATUS %h after rst_adc_n", data));

        // odd transfers, then rst_ring_n
        reg_write(ADDR_ARM, 32'h0000_0001);
        reg_write(ADDR_CLEAR, 32'h0000_0200);
        reg_write(ADDR_HOLDOFF, 32'h0000_0123);
        apply_resets(1'b0, 1'b1, 0.0, RING_RESET_MIN * RING_PERIOD_NS);
        reg_write(ADDR_CLEAR, 32'h0000_0200);
        wait_cycles(800);
        reg_read(ADDR_STATUS, data);
        check(!data[STATUS_REFUSED], "STATUS.refused set after rst_ring_n: the held write was replayed");
        reg_expect(ADDR_HOLDOFF, HOLDOFF_RESET, '1, "HOLDOFF after rst_ring_n");

        // rst_ring_n with ring_ack high
        raw_request(1'b0, ADDR_ID, 32'h0);
        wait_ack(20, seen);
        check(seen, "no ring_ack for a read of ID");
        apply_resets(1'b0, 1'b1, 0.0, RING_RESET_MIN * RING_PERIOD_NS);
        ring_req = 1'b0;
        ring_busy = 1'b0;
        reg_expect(ADDR_ID, ID_VALUE, '1, "ID in the first access after a reset with ring_ack high");

        // rst_ring_n as the request falls
        raw_request(1'b0, ADDR_ID, 32'h0);
        wait_ack(20, seen);
        ring_req = 1'b0;
        #1.0;
        apply_resets(1'b0, 1'b1, 0.0, RING_RESET_MIN * RING_PERIOD_NS);
        ring_busy = 1'b0;
        reg_expect(ADDR_ID, ID_VALUE, '1, "ID after a reset while ring_ack fell");

        // rst_adc_n with ring_ack high
        raw_request(1'b1, ADDR_ARM, 32'h0000_0003);
        wait_ack(20, seen);
        check(seen, "no ring_ack for a write of ARM");
        pulse_adc_reset(10);
        @(negedge clk_ring);
        ring_req = 1'b0;
        wait_ring_cycles(3);
        check(ring_ack === 1'b0 && ring_error === 1'b0, "ring answers high after the request fell");
        ring_busy = 1'b0;
        wait_ready();
        reg_expect(ADDR_ARM, 32'h0, '1, "ARM after rst_adc_n cut its write's handshake");

        // timeouts and recovery
        late_refusals = 0;
        timeouts = 0;
        for (int k = 0; k < 16; k++) begin
            reg_read(channel_address(1, AMP_LO), data);
            fork
                ring_access(1'b1, channel_address(1, AMP_LO), 32'h2000 + 32'(k), data, answer, 80);
                begin
                    wait (ring_req === 1'b1);
                    #(1.0 + k * period_ns);
                    adc_clock_on = 1'b0;
                end
            join
            if (answer == ANSWER_ERROR) begin
                timeouts++;
                check(ring_latency >= 64 && ring_latency <= 67,
                      $sformatf("timeout after %0d ring cycles, expected 64", ring_latency));
            end else begin
                check(answer == ANSWER_ACK, $sformatf("access with clk_adc stopped: %s", answer_name(answer)));
            end
            #1000.0;
            adc_clock_on = 1'b1;
            ring_retry(1'b0, channel_address(1, AMP_LO), 32'h0, data, refusals);
            late_refusals += refusals;
            check(data == 32'h2000 + 32'(k) || answer == ANSWER_ERROR,
                  $sformatf("AMP_LO reads %h after its acknowledged write of %h", data, 32'h2000 + k));
            reg_write(channel_address(1, AMP_LO), 32'h0);
            reg_expect(channel_address(1, AMP_LO), 32'h0, '1, "AMP_LO after recovery from a timeout");
        end
        $display("ring: %0d of 16 accesses timed out with clk_adc stopped, %0d accesses refused after it returned",
                 timeouts, late_refusals);
        check(timeouts > 0, "no access timed out with clk_adc stopped");

        // timeout under a held reset
        fork
            ring_access(1'b0, ADDR_ID, 32'h0, data, answer, 80);
            begin
                wait (ring_req === 1'b1);
                #(3.0 * period_ns);
                apply_resets(1'b1, 1'b0, 8000.0, 0.0);
            end
        join
        check(answer == ANSWER_ERROR, $sformatf("access with rst_adc_n held: %s", answer_name(answer)));
        wait_ready();
        reg_expect(ADDR_ID, ID_VALUE, '1, "ID after the reset timeout");
    endtask

    // FIR HISTORY AFTER A RESET
    // Channel 0 carried power up to the reset and is silent after it. The last tap is loaded
    // as the first access, in time for decisions 1 to 4, whose oldest taps reach back before
    // sample -2 into history words that only the memory initialisation clears. With no
    // command and the reset windows, a zero a gives exactly the phase cause, and any other a
    // an amplitude cause too.
    task automatic check_history_cleared(int epoch_index);
        logic [31:0] data;
        int refusals;
        int written_edge;
        wait_edge(FIRST_SAMPLE_EDGE - 40);
        ring_retry(1'b1, ADDR_FIR_COEFF + 12'(param(epoch_index, KEY_TAPS) - 1), 32'h0000_7FFF, data, refusals);
        written_edge = adc_edge;
        check(written_edge < e_fir(0, 4) - PIN_LATENCY,
              $sformatf("last FIR tap written at edge %0d, too late for decision 4", written_edge));
        wait_decision(0, 6);
        reg_read(channel_address(0, CAUSE), data);
        check(data == 32'h2, $sformatf("CAUSE of channel 0 reads %03h after the reset, expected 002", data));
    endtask

    // HOLD-OFF AND CLEARS
    task automatic run_holdoff();
        logic [31:0] data;
        logic [31:0] left_before;
        int reset_at;
        int persistent;
        int end_n;
        int attempts;
        int ended_edge;
        int next_n;
        start_run(0, 12.0e6);
        reset_at = param(0, KEY_EVENT);
        wait_decision(7, reset_at);

        // power straddling the reset, default hold-off
        begin_epoch(1);
        pulse_adc_reset(20);
        check_history_cleared(1);
        wait_ready();
        configure(1);
        monitor_on = 1'b1;
        first_fall_edge = -1;
        reg_write(ADDR_HOLDOFF, 32'h0000_0010);
        reg_read(ADDR_STATUS, data);
        check(data[STATUS_REFUSED] === 1'b1, "HOLDOFF write while armed was not refused");
        reg_expect(ADDR_HOLDOFF, HOLDOFF_RESET, '1, "HOLDOFF after a refused write");
        attempts = 0;
        left_before = 32'h0000_3FFF;
        ended_edge = -1;
        next_n = param(1, KEY_CLEAR);
        while (ended_edge < 0 && adc_edge < 13000 * FRAME) begin
            snapshots_until(next_n);
            wait_decision(7, next_n);
            reg_write(ADDR_CLEAR, 32'h0000_0200);
            reg_read(ADDR_HOLDOFF_LEFT, data);
            check(data <= left_before, $sformatf("HOLDOFF_LEFT rose from %0d to %0d", left_before, data));
            if (data != 0)
                check(int'(data[13:0]) + adc_edge / FRAME >= 12500 - 2 &&
                      int'(data[13:0]) + (adc_edge - 700) / FRAME <= 12500 + 2,
                      $sformatf("HOLDOFF_LEFT reads %0d at edge %0d", data, adc_edge));
            else
                check(adc_edge / FRAME >= 12500 - 2, $sformatf("HOLDOFF_LEFT reads 0 at edge %0d", adc_edge));
            left_before = data;
            reg_write(ADDR_CLEAR, 32'h0000_00FF);
            reg_read(ADDR_STATUS, data);
            if (data[STATUS_HOLDOFF]) begin
                attempts++;
                check(data[STATUS_REFUSED] && data[7:0] == 8'hFF && trip_channel == 8'hFF,
                      $sformatf("clear during the hold-off at edge %0d: STATUS %h, pins %b", adc_edge, data,
                                trip_channel));
            end else begin
                ended_edge = adc_edge;
            end
            next_n += next_n < 12400 ? 150 : 6;
        end
        $display("holdoff: %0d clears refused, hold-off over by edge %0d", attempts, ended_edge);
        check(ended_edge >= 12500 * FRAME,
              $sformatf("hold-off over at edge %0d, before 12,500 frames", ended_edge));
        reg_write(ADDR_CLEAR, 32'h0000_00FF);
        wait_cycles(4);
        check(trip_channel == 8'h00 && trip_global == 1'b0,
              $sformatf("trip pins %b %b after the clear that follows the hold-off", trip_channel, trip_global));
        check(first_fall_edge >= 12500 * FRAME,
              $sformatf("a trip pin fell at edge %0d, inside the 12,500-frame hold-off", first_fall_edge));
        for (int c = 0; c < 8; c++) begin
            clear_causes(c);
            falls[c] = 0;
        end

        // clears against violations
        persistent = param(1, KEY_EVENT);
        end_n = param(1, KEY_END);
        wait_decision(7, persistent + 2);
        attempts = 0;
        while (adc_edge < e_fir(0, end_n - 4)) begin
            reg_write(ADDR_CLEAR, 32'h0000_00FE);
            attempts++;
        end
        $display("holdoff: %0d clears during the violations, pin falls per channel %0d %0d %0d %0d %0d %0d %0d",
                 attempts, falls[1], falls[2], falls[3], falls[4], falls[5], falls[6], falls[7]);
        check(falls[1] == 0, "channel 1 pin fell during its persistent violation");
        for (int c = 2; c < 8; c++)
            check(falls[c] > 0, $sformatf("channel %0d: no clear accepted between its violations", c));
        finish_epoch_checks(1);
    endtask

    // POWER
    task automatic run_power();
        start_run(0, 12.0e6);
        snapshots_until(param(0, KEY_END));
        finish_epoch_checks(0);
        check_first_trip(0, first_trip_clear_edge);
    endtask

    // DELAY
    task automatic run_delay();
        logic [31:0] data;
        int write_n;
        int request_edge;
        int answer_edge;
        int first_n;
        int last_n;
        int rise_edge;
        int attempts;
        start_run(0, 3.0e6);
        write_n = param(0, KEY_EVENT_3);
        attempts = 0;
        while (adc_edge < e_fir(7, write_n - 4)) begin
            reg_write(ADDR_CLEAR, 32'h0000_007F);
            attempts++;
        end
        $display("delay: %0d clears, pin falls per channel %0d %0d %0d %0d %0d %0d %0d", attempts,
                 falls[0], falls[1], falls[2], falls[3], falls[4], falls[5], falls[6]);
        for (int c = 0; c < 7; c++)
            check(falls[c] > 0, $sformatf("channel %0d: no clear accepted between its violations", c));

        // DELAY writes starting blanking
        monitor_mask[7] = 1'b0;
        wait_decision(7, write_n);
        for (int value = 0; value < 2; value++) begin
            check(trip_channel[7] == 1'b1, "channel 7 not tripped by its persistent fault");
            request_edge = adc_edge;
            reg_write(channel_address(7, DELAY), 32'(value));
            answer_edge = adc_edge;
            // The new delay counts from the first decision fetched after the write, in frame cycle 59 of
            // the decision's own frame for an odd channel, which is up to two decisions after the next.
            first_n = (request_edge - e_fir(7, 0)) / FRAME;
            last_n = (answer_edge - FIRST_SAMPLE_EDGE - 59 + FRAME - 1) / FRAME;
            wait_decision(7, last_n);
            reg_write(ADDR_CLEAR, 32'h0000_0080);
            wait_cycles(4);
            check(trip_channel[7] == 1'b0,
                  $sformatf("channel 7 clear refused after a DELAY write of %0d, which should start blanking", value));
            rise_edge = -1;
            while (rise_edge < 0 && adc_edge < e_fir(7, last_n + 14) + PIN_LATENCY) begin
                @(negedge clk_adc);
                if (trip_channel[7])
                    rise_edge = adc_edge;
            end
            check(rise_edge >= e_fir(7, first_n + 12) + PIN_LATENCY &&
                  rise_edge <= e_fir(7, last_n + 12) + PIN_LATENCY &&
                  (rise_edge - e_fir(7, 0) - PIN_LATENCY) % FRAME == 0,
                  $sformatf("channel 7 tripped again at edge %0d, expected 12 decisions after one of %0d to %0d",
                            rise_edge, first_n, last_n));
            wait_cycles(2 * FRAME);
        end
        finish_epoch_checks(0);
    endtask

    // BLANKING
    // Epoch 1 has the recommended lead and length, with pulses whose command and RF edges fall at every
    // phase of the frame, and a 180 degree fault in one more pulse of each channel, which must set the
    // pin within 8 us of its first ADC sample. Epoch 2 repeats the first pulse with a lead of 0, where
    // the decisions around the aligned step trip.
    task automatic run_blanking();
        int c;
        int pin_ns;
        int worst_ns;
        int faults;
        start_run(0, 3.0e6);
        finish_epoch_checks(0);

        begin_epoch(1);
        pulse_adc_reset(ADC_RESET_MIN);
        for (int channel = 0; channel < 8; channel++)
            last_rise_edge[channel] = -1;
        start_epoch(1);
        finish_epoch_checks(1);
        worst_ns = 0;
        faults = 0;
        for (int i = 0; i < step_count; i++) begin
            if (step_epoch[i] != 1)
                continue;
            faults++;
            c = step_chan[i];
            pin_ns = int'((last_rise_edge[c] - FIRST_SAMPLE_EDGE - step_sample[i]) * period_ns);
            check(last_rise_edge[c] > FIRST_SAMPLE_EDGE + step_sample[i] && pin_ns <= 8000,
                  $sformatf("channel %0d: phase fault from input sample %0d set the pin at edge %0d (%0d ns)",
                            c, step_sample[i], last_rise_edge[c], pin_ns));
            if (pin_ns > worst_ns)
                worst_ns = pin_ns;
        end
        $display("blanking: phase faults in a pulse set their pins within %0d ns", worst_ns);
        check(faults == 8, $sformatf("case file holds %0d phase faults in epoch 1, expected one a channel", faults));

        begin_epoch(2);
        pulse_adc_reset(ADC_RESET_MIN);
        start_epoch(2);
        finish_epoch_checks(2);
        check(trip_channel == 8'(param(2, KEY_EVENT)),
              $sformatf("trip pins %b with a lead of 0, the model trips %b", trip_channel, 8'(param(2, KEY_EVENT))));
    endtask

    // SATURATION AND CLIPPING
    task automatic run_saturation();
        int fault;
        start_run(0, 3.0e6);
        for (int i = 0; i < 5; i++) begin
            fault = param(0, KEY_EVENT + i);
            snapshots_until(fault + 31);
            wait_decision(7, fault + 30);
            check_causes(0, i);
            check_first_trip(0, first_trip_clear_edge);
            reg_write(ADDR_CLEAR, 32'h0000_01FF);
            wait_cycles(4);
            note_first_trip_clear();
        end
        finish_epoch_checks(0);
    endtask

    // START
    // Each run is its own process, which keeps the simulator's generated code in pieces
    // that compile in reasonable time.
    bit run_go = 1'b0;
    bit run_finished = 1'b0;
    string run_names [12] = '{"workload", "latency", "reset_adc", "reset_ring", "reset_both", "watchdog",
                              "ring", "holdoff", "power", "delay", "blanking", "saturation"};

    initial begin wait (run_go); if (test_name == "workload") begin run_workload(); run_finished = 1'b1; end end
    initial begin wait (run_go); if (test_name == "latency") begin run_latency(); run_finished = 1'b1; end end
    initial begin wait (run_go); if (test_name == "reset_adc") begin run_reset_adc(); run_finished = 1'b1; end end
    initial begin wait (run_go); if (test_name == "reset_ring") begin run_reset_ring(); run_finished = 1'b1; end end
    initial begin wait (run_go); if (test_name == "reset_both") begin run_reset_both(); run_finished = 1'b1; end end
    initial begin wait (run_go); if (test_name == "watchdog") begin run_watchdog(); run_finished = 1'b1; end end
    initial begin wait (run_go); if (test_name == "ring") begin run_ring(); run_finished = 1'b1; end end
    initial begin wait (run_go); if (test_name == "holdoff") begin run_holdoff(); run_finished = 1'b1; end end
    initial begin wait (run_go); if (test_name == "power") begin run_power(); run_finished = 1'b1; end end
    initial begin wait (run_go); if (test_name == "delay") begin run_delay(); run_finished = 1'b1; end end
    initial begin wait (run_go); if (test_name == "blanking") begin run_blanking(); run_finished = 1'b1; end end
    initial begin wait (run_go); if (test_name == "saturation") begin run_saturation(); run_finished = 1'b1; end end

    initial begin
        bit known;
        snapshot_done = 0;
        rst_adc_n = 1'b1;
        rst_ring_n = 1'b1;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 8'h00;
        adc_data = '0;
        cmd_valid = 1'b0;
        cmd_channel = 3'd0;
        cmd_data = 32'h0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("cases=%s", case_dir))
            case_dir = "tests/cases";
        load_case();
        known = 1'b0;
        foreach (run_names[i])
            if (test_name == run_names[i])
                known = 1'b1;
        if (!known)
            fail({"unknown test ", test_name});
        if (failures == 0) begin
            $display("run %s, clk_adc period %0.3f ns, clk_ring period %0.3f ns", test_name, period_ns,
                     RING_PERIOD_NS);
            run_go = 1'b1;
            wait (run_finished);
            $display("snapshots compared: %0d; ring latency %0d to %0d clk_ring cycles over %0d accesses",
                     snapshot_done, ring_latency_min, ring_latency_max, ring_ack_count);
        end
        finish_run();
    end

endmodule
