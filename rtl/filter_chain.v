// Front end of the power monitor: ADC capture, CIC decimation and the compensation FIR.

module filter_chain #(
    parameter MAC_UNITS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire [191:0] adc_data,
    input  wire         run,
    input  wire [5:0]   frame_cycle,
    /* verilator lint_off UNUSEDSIGNAL */
    // The schedule repeats every 32 frames, so only the low five bits of the frame count are used
    input  wire [15:0]  frame_index,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         init_busy,
    /* verilator lint_off UNUSEDSIGNAL */
    // The history macros have 256 words, and the upper half of the sequence rewrites them
    input  wire [8:0]   init_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         reg_wr,
    input  wire         reg_rd,
    input  wire [11:0]  reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    // Coefficients are 16 bits wide
    input  wire [31:0]  reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0]  reg_rdata,
    output wire [3:0]   hist_csb0,
    output wire [3:0]   hist_web0,
    output wire [15:0]  hist_wmask0,
    output wire [31:0]  hist_addr0,
    output wire [127:0] hist_din0,
    input  wire [127:0] hist_dout0,
    output wire [3:0]   hist_csb1,
    output wire [31:0]  hist_addr1,
    input  wire [127:0] hist_dout1,
    output wire         fir_valid,
    output wire [2:0]   fir_channel,
    output wire [15:0]  fir_fwd_i,
    output wire [15:0]  fir_fwd_q,
    output wire [15:0]  fir_ref_i,
    output wire [15:0]  fir_ref_q,
    output wire         fir_sat,
    output wire         fir_clip
);

    // Any size but 3 to 6 stops elaboration at this instance of a module that does not exist.
    generate
        if (MAC_UNITS < 3 || MAC_UNITS > 6) begin : unsupported_size
            filter_chain_supports_3_to_6_mac_units u_size_check ();
        end
    endgenerate

    // ADC CAPTURE
    wire [191:0] mixer_operand;
    wire [15:0]  mixer_carry;
    wire [7:0]   clip_flag;

    adc_capture u_adc_capture (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .run           (run),
        .init_busy     (init_busy),
        .frame_cycle   (frame_cycle),
        .adc_data      (adc_data),
        .mixer_operand (mixer_operand),
        .mixer_carry   (mixer_carry),
        .clip_flag     (clip_flag)
    );

    // INTEGRATOR CHAINS
    // Chains 0 to 7 shift their captures east and chains 15 to 8 west, so that chains 7 and
    // 8 beside the comb hand over one stream at a time.
    wire        load_low;
    wire        capture_low;
    wire        load_high;
    wire        capture_high;
    wire [23:0] shift_low [0:15];
    wire [23:0] shift_high [0:15];

    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : chain
            wire [23:0] from_low;
            wire [23:0] from_high;

            if (s == 0 || s == 15) begin : end_of_row
                assign from_low = 24'd0;
                assign from_high = 24'd0;
            end else if (s < 8) begin : west_half
                assign from_low = shift_low[s-1];
                assign from_high = shift_high[s-1];
            end else begin : east_half
                assign from_low = shift_low[s+1];
                assign from_high = shift_high[s+1];
            end

            cic_integrator u_integrator (
                .clk            (clk),
                .rst_n          (rst_n),
                .test_mode      (test_mode),
                .operand        (mixer_operand[12*s +: 12]),
                .carry_in       (mixer_carry[s]),
                .load_low       (load_low),
                .capture_low    (capture_low),
                .load_high      (load_high),
                .capture_high   (capture_high),
                .shift_in_low   (from_low),
                .shift_in_high  (from_high),
                .shift_out_low  (shift_low[s]),
                .shift_out_high (shift_high[s])
            );
        end
    endgenerate

    // COMB
    wire [15:0] comb_sample;

    cic_comb u_cic_comb (
        .clk          (clk),
        .rst_n        (rst_n),
        .frame_cycle  (frame_cycle[4:0]),
        .west_low     (shift_low[7]),
        .west_high    (shift_high[7]),
        .east_low     (shift_low[8]),
        .east_high    (shift_high[8]),
        .load_low     (load_low),
        .capture_low  (capture_low),
        .load_high    (load_high),
        .capture_high (capture_high),
        .sample       (comb_sample)
    );

    // HISTORY AND SCHEDULE
    wire [127:0] tap_words;
    wire [127:0] tap_words_rw;
    wire         tap_stream;
    wire [1:0]   tap_base;
    wire [1:0]   tap_phase;
    wire         tap_clear;
    wire         coeff_apply;
    wire         hold_load;
    wire         output_load;
    wire [2:0]   output_channel;

    fir_history #(
        .MAC_UNITS (MAC_UNITS)
    ) u_fir_history (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .run            (run),
        .frame_cycle    (frame_cycle),
        .frame_index    (frame_index[4:0]),
        .init_busy      (init_busy),
        .init_addr      (init_addr[7:0]),
        .sample         (comb_sample),
        .hist_csb0      (hist_csb0),
        .hist_web0      (hist_web0),
        .hist_wmask0    (hist_wmask0),
        .hist_addr0     (hist_addr0),
        .hist_din0      (hist_din0),
        .hist_dout0     (hist_dout0),
        .hist_csb1      (hist_csb1),
        .hist_addr1     (hist_addr1),
        .hist_dout1     (hist_dout1),
        .tap_words      (tap_words),
        .tap_words_rw   (tap_words_rw),
        .tap_stream     (tap_stream),
        .tap_base       (tap_base),
        .tap_phase      (tap_phase),
        .tap_clear      (tap_clear),
        .coeff_apply    (coeff_apply),
        .hold_load      (hold_load),
        .output_load    (output_load),
        .output_channel (output_channel)
    );

    // COEFFICIENT REGISTERS
    wire [64*MAC_UNITS-1:0] coeff_values;
    wire                    coeff_load;
    wire [4:0]              coeff_index;
    wire [15:0]             coeff_data;

    fir_coeff #(
        .MAC_UNITS (MAC_UNITS)
    ) u_fir_coeff (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .reg_wr       (reg_wr),
        .reg_rd       (reg_rd),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata[15:0]),
        .reg_rdata    (reg_rdata),
        .coeff_apply  (coeff_apply),
        .coeff_values (coeff_values),
        .coeff_load   (coeff_load),
        .coeff_index  (coeff_index),
        .coeff_data   (coeff_data)
    );

    // MAC UNITS
    wire [34*MAC_UNITS-1:0] partial_i;
    wire [34*MAC_UNITS-1:0] partial_q;

    genvar u;
    generate
        for (u = 0; u < MAC_UNITS; u = u + 1) begin : mac
            fir_mac #(
                .UNIT (u)
            ) u_fir_mac (
                .clk          (clk),
                .rst_n        (rst_n),
                .test_mode    (test_mode),
                .run          (run),
                .tap_words    (tap_words),
                .tap_words_rw (tap_words_rw),
                .tap_stream   (tap_stream),
                .tap_base     (tap_base),
                .tap_phase    (tap_phase),
                .tap_clear    (tap_clear),
                .coeff_load   (coeff_load),
                .coeff_index  (coeff_index),
                .coeff_data   (coeff_data),
                .coeff_values (coeff_values[64*u +: 64]),
                .sum_i        (partial_i[34*u +: 34]),
                .sum_q        (partial_q[34*u +: 34])
            );
        end
    endgenerate

    // SUM AND OUTPUTS
    fir_sum #(
        .MAC_UNITS (MAC_UNITS)
    ) u_fir_sum (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .partial_i      (partial_i),
        .partial_q      (partial_q),
        .hold_load      (hold_load),
        .output_load    (output_load),
        .output_channel (output_channel),
        .clip_flag      (clip_flag),
        .fir_valid      (fir_valid),
        .fir_channel    (fir_channel),
        .fir_fwd_i      (fir_fwd_i),
        .fir_fwd_q      (fir_fwd_q),
        .fir_ref_i      (fir_ref_i),
        .fir_ref_q      (fir_ref_q),
        .fir_sat        (fir_sat),
        .fir_clip       (fir_clip)
    );

endmodule
