// Amplitude, phase and floor checks of the incident wave against the delayed command.

module waveform_compare (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // DECISION PIPELINE
    input  wire [2:0]  fir_channel,
    input  wire        fir_sat,
    input  wire        fir_clip,
    input  wire [15:0] cmd_w_i,
    input  wire [15:0] cmd_w_q,
    input  wire [15:0] cmd_u_i,
    input  wire [15:0] cmd_u_q,
    input  wire [2:0]  cmd_w_lead,
    input  wire        cmd_w_new_setting,
    // Each unit loads registers in only some stages of the shared buses
    // verilator lint_off UNUSEDSIGNAL
    input  wire [12:1] stage_valid,
    input  wire [12:1] stage_clock,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [2:0]  decision_channel,
    input  wire [7:0]  decision_clock,

    // SHARED MULTIPLIERS
    output reg  [31:0] command,          // w, from stage 1
    output reg  [15:0] window_amp_lo,    // AMP_LO of the decision, from stage 1
    output reg  [15:0] window_amp_hi,
    output reg  [15:0] window_phase_tan,
    output reg  [15:0] command_i_size,   // abs(wI), from stage 1
    output reg  [15:0] command_q_size,   // abs(wQ), from stage 1
    output reg  [31:0] command_square,   // wI^2 from stage 3, abs(w)^2 from stage 4
    output reg  [32:0] correlation_real, // Re of conj(w) a, from stage 7
    input  wire [32:0] product_real,
    input  wire [32:0] product_imag,
    input  wire [49:0] scaled_product,

    // REGISTER BUS
    input  wire        reg_wr,
    input  wire        reg_rd,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] read_data,

    // RESULTS
    output wire [15:0] forward_power,    // from E_fir + 8
    output wire [15:0] reflected_power,  // from E_fir + 9
    output wire        cause_amplitude,  // causes for stages 11 and 12
    output wire        cause_phase,
    output wire        cause_floor,
    output wire        cause_cmd_range,
    output wire        cause_overrun,
    output wire        cause_fir_sat,
    output wire        cause_adc_clip
);

    // 16384 x 32767^2: above it, hi abs(w) exceeds the full scale of a
    localparam [47:0] RANGE_LIMIT = 48'd17591112318976;

    // ADDRESS DECODE
    wire       select_channel   = reg_addr[11:8] == 4'h1;
    wire [2:0] register_channel = reg_addr[7:5];
    wire [4:0] offset           = reg_addr[4:0];
    wire       select_blanking  = reg_addr == 12'h007;

    // BLANKING REGISTER
    reg  [15:0] blank_step;
    reg  [3:0]  blank_length;
    wire        blanking_clock;

    clock_gate u_blanking_gate (
        .clk       (clk),
        .enable    (reg_wr && select_blanking),
        .test_mode (test_mode),
        .gclk      (blanking_clock)
    );

    always @(posedge blanking_clock or negedge rst_n) begin
        if (!rst_n) begin
            blank_step   <= 16'hffff;
            blank_length <= 4'd0;
        end else begin
            blank_step   <= reg_wdata[15:0];
            blank_length <= reg_wdata[19:16];
        end
    end

    // CHANNEL REGISTERS AND BLANKING STATE
    wire [8*16-1:0] amp_lo_bus;
    wire [8*16-1:0] amp_hi_bus;
    wire [8*16-1:0] phase_tan_bus;
    wire [8*32-1:0] cmd_floor_bus;
    wire [8*32-1:0] abs_floor_bus;
    wire [8*32-1:0] previous_bus;
    wire [8*5-1:0]  remain_bus;
    wire [8*5-1:0]  run_bus;

    wire [4:0]  remain_next;
    wire [4:0]  run_next;
    reg  [31:0] lead_command;    // u, the command e decisions ahead of w, from stage 1

    genvar channel;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : g_channel
            wire hit = reg_wr && select_channel && register_channel == channel;
            wire amp_lo_clock;
            wire amp_hi_clock;
            wire phase_tan_clock;
            wire cmd_floor_clock;
            wire abs_floor_clock;
            reg [15:0] amp_lo;
            reg [15:0] amp_hi;
            reg [15:0] phase_tan;
            reg [31:0] cmd_floor;
            reg [31:0] abs_floor;
            reg [31:0] previous;
            reg [4:0]  remain;
            reg [4:0]  run;

            clock_gate u_amp_lo_gate (
                .clk (clk), .enable (hit && offset == 5'h01), .test_mode (test_mode), .gclk (amp_lo_clock)
            );
            clock_gate u_amp_hi_gate (
                .clk (clk), .enable (hit && offset == 5'h02), .test_mode (test_mode), .gclk (amp_hi_clock)
            );
            clock_gate u_phase_tan_gate (
                .clk (clk), .enable (hit && offset == 5'h03), .test_mode (test_mode), .gclk (phase_tan_clock)
            );
            clock_gate u_cmd_floor_gate (
                .clk (clk), .enable (hit && offset == 5'h04), .test_mode (test_mode), .gclk (cmd_floor_clock)
            );
            clock_gate u_abs_floor_gate (
                .clk (clk), .enable (hit && offset == 5'h05), .test_mode (test_mode), .gclk (abs_floor_clock)
            );

            always @(posedge amp_lo_clock or negedge rst_n) begin
                if (!rst_n)
                    amp_lo <= 16'h0000;
                else
                    amp_lo <= reg_wdata[15:0];
            end

            always @(posedge amp_hi_clock or negedge rst_n) begin
                if (!rst_n)
                    amp_hi <= 16'hffff;
                else
                    amp_hi <= reg_wdata[15:0];
            end

            always @(posedge phase_tan_clock or negedge rst_n) begin
                if (!rst_n)
                    phase_tan <= 16'hffff;
                else
                    phase_tan <= reg_wdata[15:0];
            end

            always @(posedge cmd_floor_clock or negedge rst_n) begin
                if (!rst_n)
                    cmd_floor <= 32'h0000_0000;
                else
                    cmd_floor <= reg_wdata;
            end

            always @(posedge abs_floor_clock or negedge rst_n) begin
                if (!rst_n)
                    abs_floor <= 32'hffff_ffff;
                else
                    abs_floor <= reg_wdata;
            end

            // Updated at E_fir + 3, read again by the channel's next decision
            always @(posedge decision_clock[channel] or negedge rst_n) begin
                if (!rst_n) begin
                    previous <= 32'd0;
                    remain   <= 5'd0;
                    run      <= 5'd0;
                end else begin
                    previous <= lead_command;
                    remain   <= remain_next;
                    run      <= run_next;
                end
            end

            assign amp_lo_bus[16 * channel +: 16]    = amp_lo;
            assign amp_hi_bus[16 * channel +: 16]    = amp_hi;
            assign phase_tan_bus[16 * channel +: 16] = phase_tan;
            assign cmd_floor_bus[32 * channel +: 32] = cmd_floor;
            assign abs_floor_bus[32 * channel +: 32] = abs_floor;
            assign previous_bus[32 * channel +: 32]  = previous;
            assign remain_bus[5 * channel +: 5]      = remain;
            assign run_bus[5 * channel +: 5]         = run;
        end
    endgenerate

    // READ BACK
    reg [31:0] channel_data;

    always @(*) begin
        case (offset)
            5'h01:   channel_data = {16'd0, amp_lo_bus[16 * register_channel +: 16]};
            5'h02:   channel_data = {16'd0, amp_hi_bus[16 * register_channel +: 16]};
            5'h03:   channel_data = {16'd0, phase_tan_bus[16 * register_channel +: 16]};
            5'h04:   channel_data = cmd_floor_bus[32 * register_channel +: 32];
            5'h05:   channel_data = abs_floor_bus[32 * register_channel +: 32];
            default: channel_data = 32'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= 32'd0;
        else if (reg_rd && select_channel)
            read_data <= channel_data;
        else if (reg_rd && select_blanking)
            read_data <= {12'd0, blank_length, blank_step};
        else
            read_data <= 32'd0;
    end

    // STAGE 1: COMMAND AND SETTINGS OF THE CHANNEL
    reg  [2:0]  effective_lead;
    reg  [15:0] step_size;
    reg  [3:0]  length;
    reg         changed_held;
    reg  [31:0] window_cmd_floor;
    reg  [31:0] window_abs_floor;
    reg         fir_sat_held;
    reg         fir_clip_held;
    wire [15:0] size_i = cmd_w_i[15] ? 16'd0 - cmd_w_i : cmd_w_i;
    wire [15:0] size_q = cmd_w_q[15] ? 16'd0 - cmd_w_q : cmd_w_q;

    always @(posedge stage_clock[1] or negedge rst_n) begin
        if (!rst_n) begin
            command          <= 32'd0;
            command_i_size   <= 16'd0;
            command_q_size   <= 16'd0;
            lead_command     <= 32'd0;
            effective_lead   <= 3'd0;
            step_size        <= 16'd0;
            length           <= 4'd0;
            changed_held     <= 1'b0;
            window_amp_lo    <= 16'd0;
            window_amp_hi    <= 16'd0;
            window_phase_tan <= 16'd0;
            window_cmd_floor <= 32'd0;
            window_abs_floor <= 32'd0;
            fir_sat_held     <= 1'b0;
            fir_clip_held    <= 1'b0;
        end else begin
            command          <= {cmd_w_i, cmd_w_q};
            command_i_size   <= size_i;
            command_q_size   <= size_q;
            lead_command     <= {cmd_u_i, cmd_u_q};
            effective_lead   <= cmd_w_lead;
            step_size        <= blank_step;
            length           <= blank_length;
            changed_held     <= cmd_w_new_setting;
            window_amp_lo    <= amp_lo_bus[16 * fir_channel +: 16];
            window_amp_hi    <= amp_hi_bus[16 * fir_channel +: 16];
            window_phase_tan <= phase_tan_bus[16 * fir_channel +: 16];
            window_cmd_floor <= cmd_floor_bus[32 * fir_channel +: 32];
            window_abs_floor <= abs_floor_bus[32 * fir_channel +: 32];
            fir_sat_held     <= fir_sat;
            fir_clip_held    <= fir_clip;
        end
    end

    // STAGE 2: COMMAND STEP
    // abs(u - u_before) > BLANKING.step is tested on the signs of two sums for each of I and Q.
    wire [31:0]        previous_now = previous_bus[32 * decision_channel +: 32];
    wire signed [18:0] now_i        = {{3{lead_command[31]}}, lead_command[31:16]};
    wire signed [18:0] now_q        = {{3{lead_command[15]}}, lead_command[15:0]};
    wire signed [18:0] before_i     = {{3{previous_now[31]}}, previous_now[31:16]};
    wire signed [18:0] before_q     = {{3{previous_now[15]}}, previous_now[15:0]};
    wire signed [18:0] step_limit   = {3'd0, step_size};
    wire signed [18:0] rise_i       = now_i - before_i - step_limit - 19'sd1;
    wire signed [18:0] fall_i       = before_i - now_i - step_limit - 19'sd1;
    wire signed [18:0] rise_q       = now_q - before_q - step_limit - 19'sd1;
    wire signed [18:0] fall_q       = before_q - now_q - step_limit - 19'sd1;

    reg step;

    always @(posedge stage_clock[2] or negedge rst_n) begin
        if (!rst_n)
            step <= 1'b0;
        else
            step <= rise_i >= 0 || fall_i >= 0 || rise_q >= 0 || fall_q >= 0 || changed_held;
    end

    // STAGE 3: BLANKING COUNTERS
    // A step seen on the lead word blanks its e decisions ahead of the aligned step as well as L after it.
    wire [4:0] remain_now = remain_bus[5 * decision_channel +: 5];
    wire [4:0] run_now    = run_bus[5 * decision_channel +: 5];
    wire [4:0] span       = {2'd0, effective_lead} + {1'd0, length};

    assign remain_next = step ? span : (remain_now != 5'd0 ? remain_now - 5'd1 : 5'd0);
    assign run_next    = remain_next == 5'd0 ? 5'd0 : (run_now == 5'd17 ? 5'd17 : run_now + 5'd1);

    // PRODUCTS OF THE SHARED MULTIPLIERS
    reg [32:0] correlation_imag;     // Im of conj(w) a, from stage 7
    reg [31:0] incident_square;      // abs(a)^2, from stage 8
    reg [15:0] reflected_square;     // abs(b)^2 >> 16, from stage 9
    reg [47:0] low_bound;            // AMP_LO abs(w)^2, from stage 6
    reg [47:0] high_bound;           // AMP_HI abs(w)^2, from stage 7
    reg [49:0] tangent_real;         // PHASE_TAN Re, from stage 9
    wire       square_clock;

    // The wide multiplier adds abs(wQ)^2 to the wI^2 held here at stage 3
    clock_gate u_square_gate (
        .clk       (clk),
        .enable    (stage_valid[2] || stage_valid[3]),
        .test_mode (test_mode),
        .gclk      (square_clock)
    );

    always @(posedge square_clock)
        command_square <= scaled_product[31:0];

    always @(posedge stage_clock[6])
        low_bound <= scaled_product[47:0];

    always @(posedge stage_clock[7])
        high_bound <= scaled_product[47:0];

    always @(posedge stage_clock[7]) begin
        correlation_real <= product_real[32:0];
        correlation_imag <= product_imag[32:0];
    end

    always @(posedge stage_clock[8] or negedge rst_n) begin
        if (!rst_n)
            incident_square <= 32'd0;
        else
            incident_square <= product_real[31:0];
    end

    always @(posedge stage_clock[9] or negedge rst_n) begin
        if (!rst_n) begin
            reflected_square <= 16'd0;
            tangent_real     <= 50'd0;
        end else begin
            reflected_square <= product_real[31:16];
            tangent_real     <= scaled_product;
        end
    end

    assign forward_power   = incident_square[31:16];
    assign reflected_power = reflected_square;

    // STAGE 5: COMMAND FLOOR, BLANKING AND FILTER FLAGS
    reg below_floor;
    reg blanked;
    reg overrun;
    reg fir_sat_late;
    reg fir_clip_late;

    always @(posedge stage_clock[5] or negedge rst_n) begin
        if (!rst_n) begin
            below_floor   <= 1'b0;
            blanked       <= 1'b0;
            overrun       <= 1'b0;
            fir_sat_late  <= 1'b0;
            fir_clip_late <= 1'b0;
        end else begin
            below_floor   <= command_square < window_cmd_floor;
            blanked       <= remain_bus[5 * decision_channel +: 5] != 5'd0;
            overrun       <= run_bus[5 * decision_channel +: 5] == 5'd17;
            fir_sat_late  <= fir_sat_held;
            fir_clip_late <= fir_clip_held;
        end
    end

    // STAGE 8: COMMAND RANGE, HALVES
    reg range_above_high;
    reg range_equal_high;
    reg range_above_low;

    always @(posedge stage_clock[8] or negedge rst_n) begin
        if (!rst_n) begin
            range_above_high <= 1'b0;
            range_equal_high <= 1'b0;
            range_above_low  <= 1'b0;
        end else begin
            range_above_high <= high_bound[47:24] > RANGE_LIMIT[47:24];
            range_equal_high <= high_bound[47:24] == RANGE_LIMIT[47:24];
            range_above_low  <= high_bound[23:0] > RANGE_LIMIT[23:0];
        end
    end

    // STAGE 9: AMPLITUDE WINDOW AND ABSOLUTE FLOOR, HALVES
    wire [47:0] amplitude = {2'd0, incident_square, 14'd0};

    reg below_high;
    reg below_equal;
    reg below_low;
    reg above_high;
    reg above_equal;
    reg above_low;
    reg above_floor;

    always @(posedge stage_clock[9] or negedge rst_n) begin
        if (!rst_n) begin
            below_high  <= 1'b0;
            below_equal <= 1'b0;
            below_low   <= 1'b0;
            above_high  <= 1'b0;
            above_equal <= 1'b0;
            above_low   <= 1'b0;
            above_floor <= 1'b0;
        end else begin
            below_high  <= amplitude[47:24] < low_bound[47:24];
            below_equal <= amplitude[47:24] == low_bound[47:24];
            below_low   <= amplitude[23:0] < low_bound[23:0];
            above_high  <= amplitude[47:24] > high_bound[47:24];
            above_equal <= amplitude[47:24] == high_bound[47:24];
            above_low   <= amplitude[23:0] > high_bound[23:0];
            above_floor <= incident_square > window_abs_floor;
        end
    end

    // STAGE 10: PHASE WINDOW, LOW HALVES
    // 16384 abs(Im) > PHASE_TAN Re holds when T - 16384 Im or T + 16384 Im is negative,
    // with T = PHASE_TAN Re. Each 50-bit sign takes the borrow or carry of its low half from here.
    wire [49:0] imag_scaled = {{3{correlation_imag[32]}}, correlation_imag, 14'd0};

    reg lead_borrow;
    reg lag_carry;

    always @(posedge stage_clock[10] or negedge rst_n) begin
        if (!rst_n) begin
            lead_borrow <= 1'b0;
            lag_carry   <= 1'b0;
        end else begin
            lead_borrow <= tangent_real[24:0] < imag_scaled[24:0];
            lag_carry   <= tangent_real[24:0] > ~imag_scaled[24:0];
        end
    end

    // STAGE 11: PHASE WINDOW, HIGH HALVES
    wire signed [25:0] tangent_high = {tangent_real[49], tangent_real[49:25]};
    wire signed [25:0] imag_high    = {imag_scaled[49], imag_scaled[49:25]};
    wire signed [25:0] lead_sum     = tangent_high - imag_high - {25'd0, lead_borrow};
    wire signed [25:0] lag_sum      = tangent_high + imag_high + {25'd0, lag_carry};

    reg phase_outside;

    always @(posedge stage_clock[11] or negedge rst_n) begin
        if (!rst_n)
            phase_outside <= 1'b0;
        else
            phase_outside <= correlation_real[32] || correlation_real == 33'd0 || lead_sum < 0 || lag_sum < 0;
    end

    // CAUSES
    wire amplitude_outside = below_high || (below_equal && below_low) || above_high || (above_equal && above_low);

    assign cause_amplitude = !below_floor && amplitude_outside && !blanked;
    assign cause_phase     = !below_floor && phase_outside && !blanked;
    assign cause_floor     = below_floor && above_floor && !blanked;
    assign cause_cmd_range = range_above_high || (range_equal_high && range_above_low);
    assign cause_overrun   = overrun;
    assign cause_fir_sat   = fir_sat_late;
    assign cause_adc_clip  = fir_clip_late;

endmodule
