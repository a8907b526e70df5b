// Trip path of the power monitor: de-embedding, compare, power windows and the interlock.

module trip_path (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // SCHEDULE
    input  wire        run,
    input  wire [5:0]  frame_cycle,
    input  wire [15:0] frame_index,
    input  wire        init_busy,
    input  wire [8:0]  init_addr,
    input  wire        init_done,

    // FILTER OUTPUTS
    input  wire        fir_valid,
    input  wire [2:0]  fir_channel,
    input  wire [15:0] fir_fwd_i,
    input  wire [15:0] fir_fwd_q,
    input  wire [15:0] fir_ref_i,
    input  wire [15:0] fir_ref_q,
    input  wire        fir_sat,
    input  wire        fir_clip,

    // DELAYED COMMAND
    input  wire        cmd_w_valid,
    input  wire [2:0]  cmd_w_channel,
    input  wire [15:0] cmd_w_i,
    input  wire [15:0] cmd_w_q,
    input  wire [15:0] cmd_u_i,
    input  wire [15:0] cmd_u_q,
    input  wire [2:0]  cmd_w_lead,
    input  wire        cmd_w_new_setting,

    // REGISTER BUS
    input  wire        reg_wr,
    input  wire        reg_rd,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire [31:0] reg_rdata,
    output wire        reg_refused,

    // COEFFICIENT MACRO
    output wire        coef_csb0,
    output wire        coef_web0,
    output wire [3:0]  coef_wmask0,
    output wire [7:0]  coef_addr0,
    output wire [31:0] coef_din0,
    input  wire [31:0] coef_dout0,
    output wire        coef_csb1,
    output wire [7:0]  coef_addr1,
    input  wire [31:0] coef_dout1,

    // TRIP OUTPUTS
    input  wire        wd_fault,
    output wire [7:0]  trip_channel,
    output wire        trip_global
);

    // The delayed command comes with fir_valid for the same channel, so its own
    // valid and channel add nothing here, and init_addr[8] only repeats the 256 words.
    // verilator lint_off UNUSEDSIGNAL
    wire unused = cmd_w_valid ^ (^cmd_w_channel) ^ init_addr[8];
    // verilator lint_on UNUSEDSIGNAL

    // SEQUENCE
    wire [12:1] stage_valid;
    wire [12:1] stage_clock;
    wire [2:0]  decision_channel;
    wire [2:0]  commit_channel;
    wire [7:0]  decision_clock;
    wire [7:0]  commit_clock;

    // The window and status storage has no reset and is cleared while the
    // memories initialise. Both registers must agree, so that one upset in
    // operation clears no limit and no window.
    wire storage_clear = init_busy & ~run;

    trip_sequencer u_sequencer (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .storage_clear    (storage_clear),
        .fir_valid        (fir_valid),
        .fir_channel      (fir_channel),
        .stage_valid      (stage_valid),
        .stage_clock      (stage_clock),
        .decision_channel (decision_channel),
        .commit_channel   (commit_channel),
        .decision_clock   (decision_clock),
        .commit_clock     (commit_clock)
    );

    // DE-EMBEDDING
    wire [31:0] coefficient;
    wire [31:0] forward;
    wire [31:0] reverse;
    wire [33:0] addend_real;
    wire [33:0] addend_imag;
    wire [33:0] product_real;
    wire [33:0] product_imag;
    wire [31:0] incident;
    wire [31:0] reflected;
    wire        deembed_saturated;
    wire [31:0] deembed_data;
    wire        window_refused;

    deembed u_deembed (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .run          (run),
        .frame_cycle  (frame_cycle),
        .init_busy    (init_busy),
        .init_address (init_addr[7:0]),
        .init_done    (init_done),
        .stage_valid  (stage_valid),
        .stage_clock  (stage_clock),
        .fir_fwd_i    (fir_fwd_i),
        .fir_fwd_q    (fir_fwd_q),
        .fir_ref_i    (fir_ref_i),
        .fir_ref_q    (fir_ref_q),
        .reg_wr       (reg_wr),
        .reg_rd       (reg_rd),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .read_data    (deembed_data),
        .refused      (window_refused),
        .coef_csb0    (coef_csb0),
        .coef_web0    (coef_web0),
        .coef_wmask0  (coef_wmask0),
        .coef_addr0   (coef_addr0),
        .coef_din0    (coef_din0),
        .coef_dout0   (coef_dout0),
        .coef_csb1    (coef_csb1),
        .coef_addr1   (coef_addr1),
        .coef_dout1   (coef_dout1),
        .coefficient  (coefficient),
        .forward      (forward),
        .reverse      (reverse),
        .addend_real  (addend_real),
        .addend_imag  (addend_imag),
        .product_real (product_real),
        .product_imag (product_imag),
        .incident     (incident),
        .reflected    (reflected),
        .saturated    (deembed_saturated)
    );

    // COMPARE
    wire [31:0] command;
    wire [15:0] window_amp_lo;
    wire [15:0] window_amp_hi;
    wire [15:0] window_phase_tan;
    wire [15:0] command_i_size;
    wire [15:0] command_q_size;
    wire [31:0] command_square;
    wire [32:0] correlation_real;
    wire [49:0] scaled_product;
    wire [15:0] forward_power;
    wire [15:0] reflected_power;
    wire [31:0] compare_data;
    wire        cause_amplitude;
    wire        cause_phase;
    wire        cause_floor;
    wire        cause_cmd_range;
    wire        cause_overrun;
    wire        cause_fir_sat;
    wire        cause_adc_clip;

    waveform_compare u_compare (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_mode           (test_mode),
        .fir_channel         (fir_channel),
        .fir_sat             (fir_sat),
        .fir_clip            (fir_clip),
        .cmd_w_i             (cmd_w_i),
        .cmd_w_q             (cmd_w_q),
        .cmd_u_i             (cmd_u_i),
        .cmd_u_q             (cmd_u_q),
        .cmd_w_lead          (cmd_w_lead),
        .cmd_w_new_setting   (cmd_w_new_setting),
        .stage_valid         (stage_valid),
        .stage_clock         (stage_clock),
        .decision_channel    (decision_channel),
        .decision_clock      (decision_clock),
        .command             (command),
        .window_amp_lo       (window_amp_lo),
        .window_amp_hi       (window_amp_hi),
        .window_phase_tan    (window_phase_tan),
        .command_i_size      (command_i_size),
        .command_q_size      (command_q_size),
        .command_square      (command_square),
        .correlation_real    (correlation_real),
        .product_real        (product_real[32:0]),
        .product_imag        (product_imag[32:0]),
        .scaled_product      (scaled_product),
        .reg_wr              (reg_wr),
        .reg_rd              (reg_rd),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .read_data           (compare_data),
        .forward_power       (forward_power),
        .reflected_power     (reflected_power),
        .cause_amplitude     (cause_amplitude),
        .cause_phase         (cause_phase),
        .cause_floor         (cause_floor),
        .cause_cmd_range     (cause_cmd_range),
        .cause_overrun       (cause_overrun),
        .cause_fir_sat       (cause_fir_sat),
        .cause_adc_clip      (cause_adc_clip)
    );

    // POWER
    wire [15:0]     forward_long_limit;
    wire [15:0]     reflected_long_limit;
    wire [13:0]     window_span;
    wire [19:0]     forward_short;
    wire [28:0]     forward_long;
    wire [19:0]     reflected_short;
    wire [28:0]     reflected_long;
    wire [8*11-1:0] span_bus;
    wire [31:0]     power_data;
    wire            cause_forward_short;
    wire            cause_forward_long;
    wire            cause_reflected_short;
    wire            cause_reflected_long;

    power_monitor u_power (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .test_mode             (test_mode),
        .storage_clear         (storage_clear),
        .fir_channel           (fir_channel),
        .stage_valid           (stage_valid),
        .stage_clock           (stage_clock),
        .decision_channel      (decision_channel),
        .commit_channel        (commit_channel),
        .commit_clock          (commit_clock),
        .forward_power         (forward_power),
        .reflected_power       (reflected_power),
        .decision_forward_long_limit   (forward_long_limit),
        .decision_reflected_long_limit (reflected_long_limit),
        .window_span           (window_span),
        .scaled_product        (scaled_product[29:0]),
        .reg_wr                (reg_wr),
        .reg_rd                (reg_rd),
        .reg_addr              (reg_addr),
        .reg_wdata             (reg_wdata[15:0]),
        .read_data             (power_data),
        .forward_short         (forward_short),
        .forward_long          (forward_long),
        .reflected_short       (reflected_short),
        .reflected_long        (reflected_long),
        .span_bus              (span_bus),
        .cause_forward_short   (cause_forward_short),
        .cause_forward_long    (cause_forward_long),
        .cause_reflected_short (cause_reflected_short),
        .cause_reflected_long  (cause_reflected_long)
    );

    // SHARED MULTIPLIERS
    complex_multiplier u_complex_multiplier (
        .clk          (clk),
        .stage_valid  (stage_valid[7:2]),
        .coefficient  (coefficient),
        .forward      (forward),
        .reverse      (reverse),
        .command      (command),
        .incident     (incident),
        .reflected    (reflected),
        .addend_real  (addend_real),
        .addend_imag  (addend_imag),
        .product_real (product_real),
        .product_imag (product_imag)
    );

    limit_multiplier u_limit_multiplier (
        .clk             (clk),
        .stage_valid     (stage_valid[6:1]),
        .command_i_size  (command_i_size),
        .command_q_size  (command_q_size),
        .command_square  (command_square),
        .forward_limit   (forward_long_limit),
        .reflected_limit (reflected_long_limit),
        .window_span     (window_span),
        .amp_lo          (window_amp_lo),
        .amp_hi          (window_amp_hi),
        .phase_tan       (window_phase_tan),
        .correlation     (correlation_real),
        .product         (scaled_product)
    );

    // STATUS
    wire [31:0] status_data;

    channel_status u_status (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .storage_clear   (storage_clear),
        .fir_valid       (fir_valid),
        .fir_channel     (fir_channel),
        .commit_channel  (commit_channel),
        .commit_clock    (commit_clock),
        .incident        (incident),
        .reflected       (reflected),
        .forward_short   (forward_short),
        .forward_long    (forward_long),
        .reflected_short (reflected_short),
        .reflected_long  (reflected_long),
        .span_bus        (span_bus),
        .reg_wr          (reg_wr),
        .reg_rd          (reg_rd),
        .reg_addr        (reg_addr),
        .interval_erase  (reg_wdata[10]),
        .read_data       (status_data)
    );

    // INTERLOCK
    wire [11:0] causes = {cause_reflected_long, cause_reflected_short, cause_forward_long, cause_forward_short,
                          cause_adc_clip, deembed_saturated, cause_fir_sat, cause_overrun,
                          cause_cmd_range, cause_floor, cause_phase, cause_amplitude};
    wire [31:0] latch_data;

    trip_latch u_latch (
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
        .reg_wdata      (reg_wdata[13:0]),
        .window_refused (window_refused),
        .read_data      (latch_data),
        .reg_refused    (reg_refused),
        .wd_fault       (wd_fault),
        .trip_channel   (trip_channel),
        .trip_global    (trip_global)
    );

    // READ DATA
    // Each unit holds its read data at zero outside its own reads.
    assign reg_rdata = deembed_data | compare_data | power_data | status_data | latch_data;

endmodule
