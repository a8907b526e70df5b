// RF power monitor and shutdown interlock for eight transmit channels.

module rfpm #(
    parameter MAC_UNITS = 3
) (
    input  wire         clk_adc,
    input  wire         rst_adc_n,
    input  wire [191:0] adc_data,
    input  wire [31:0]  cmd_data,
    input  wire [2:0]   cmd_channel,
    input  wire         cmd_valid,
    output wire [7:0]   trip_channel,
    output wire         trip_global,
    input  wire         clk_ring,
    input  wire         rst_ring_n,
    input  wire         ring_req,
    input  wire         ring_write,
    input  wire [11:0]  ring_addr,
    input  wire [31:0]  ring_wdata,
    output wire         ring_ack,
    output wire         ring_error,
    output wire [31:0]  ring_rdata,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // SCAN
    // The chains are stitched after placement, which drives scan_out and reads scan_en and scan_in.
    assign scan_out = 8'd0;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0] scan_unused = {scan_en, scan_in};
    /* verilator lint_on UNUSEDSIGNAL */

    // RESETS
    wire rst_adc_sync_n;
    wire rst_ring_sync_n;

    reset_sync u_rst_adc_sync (
        .clk       (clk_adc),
        .rst_n_in  (rst_adc_n),
        .test_mode (test_mode),
        .rst_n_out (rst_adc_sync_n)
    );

    reset_sync u_rst_ring_sync (
        .clk       (clk_ring),
        .rst_n_in  (rst_ring_n),
        .test_mode (test_mode),
        .rst_n_out (rst_ring_sync_n)
    );

    // SCHEDULE AND MEMORY INITIALISATION
    wire        run;
    wire [5:0]  frame_cycle;
    wire [15:0] frame_index;
    wire        heartbeat;
    wire        init_busy;
    wire [8:0]  init_addr;
    wire        init_done;

    frame_timer u_frame_timer (
        .clk         (clk_adc),
        .rst_n       (rst_adc_sync_n),
        .init_done   (init_done),
        .run         (run),
        .frame_cycle (frame_cycle),
        .frame_index (frame_index),
        .heartbeat   (heartbeat)
    );

    memory_init u_memory_init (
        .clk   (clk_adc),
        .rst_n (rst_adc_sync_n),
        .busy  (init_busy),
        .addr  (init_addr),
        .done  (init_done)
    );

    // REGISTER BUS
    wire        reg_wr;
    wire        reg_rd;
    wire [11:0] reg_addr;
    wire [31:0] reg_wdata;
    wire [31:0] filter_rdata;
    wire [31:0] trip_rdata;
    wire [31:0] delay_rdata;

    // A refused write or clear is recorded in the trip path's STATUS, and the ring still answers ring_ack.
    /* verilator lint_off UNUSEDSIGNAL */
    wire        reg_refused;
    /* verilator lint_on UNUSEDSIGNAL */

    // FILTER CHAIN
    wire [3:0]   hist_csb0;
    wire [3:0]   hist_web0;
    wire [15:0]  hist_wmask0;
    wire [31:0]  hist_addr0;
    wire [127:0] hist_din0;
    wire [127:0] hist_dout0;
    wire [3:0]   hist_csb1;
    wire [31:0]  hist_addr1;
    wire [127:0] hist_dout1;
    wire         fir_valid;
    wire [2:0]   fir_channel;
    wire [15:0]  fir_fwd_i;
    wire [15:0]  fir_fwd_q;
    wire [15:0]  fir_ref_i;
    wire [15:0]  fir_ref_q;
    wire         fir_sat;
    wire         fir_clip;

    filter_chain #(
        .MAC_UNITS (MAC_UNITS)
    ) u_filter_chain (
        .clk         (clk_adc),
        .rst_n       (rst_adc_sync_n),
        .test_mode   (test_mode),
        .adc_data    (adc_data),
        .run         (run),
        .frame_cycle (frame_cycle),
        .frame_index (frame_index),
        .init_busy   (init_busy),
        .init_addr   (init_addr),
        .reg_wr      (reg_wr),
        .reg_rd      (reg_rd),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_rdata   (filter_rdata),
        .hist_csb0   (hist_csb0),
        .hist_web0   (hist_web0),
        .hist_wmask0 (hist_wmask0),
        .hist_addr0  (hist_addr0),
        .hist_din0   (hist_din0),
        .hist_dout0  (hist_dout0),
        .hist_csb1   (hist_csb1),
        .hist_addr1  (hist_addr1),
        .hist_dout1  (hist_dout1),
        .fir_valid   (fir_valid),
        .fir_channel (fir_channel),
        .fir_fwd_i   (fir_fwd_i),
        .fir_fwd_q   (fir_fwd_q),
        .fir_ref_i   (fir_ref_i),
        .fir_ref_q   (fir_ref_q),
        .fir_sat     (fir_sat),
        .fir_clip    (fir_clip)
    );

    sram_256x32 u_fir_history_0 (
        .clk    (clk_adc),
        .csb0   (hist_csb0[0]),
        .web0   (hist_web0[0]),
        .wmask0 (hist_wmask0[3:0]),
        .addr0  (hist_addr0[7:0]),
        .din0   (hist_din0[31:0]),
        .dout0  (hist_dout0[31:0]),
        .csb1   (hist_csb1[0]),
        .addr1  (hist_addr1[7:0]),
        .dout1  (hist_dout1[31:0])
    );

    sram_256x32 u_fir_history_1 (
        .clk    (clk_adc),
        .csb0   (hist_csb0[1]),
        .web0   (hist_web0[1]),
        .wmask0 (hist_wmask0[7:4]),
        .addr0  (hist_addr0[15:8]),
        .din0   (hist_din0[63:32]),
        .dout0  (hist_dout0[63:32]),
        .csb1   (hist_csb1[1]),
        .addr1  (hist_addr1[15:8]),
        .dout1  (hist_dout1[63:32])
    );

    sram_256x32 u_fir_history_2 (
        .clk    (clk_adc),
        .csb0   (hist_csb0[2]),
        .web0   (hist_web0[2]),
        .wmask0 (hist_wmask0[11:8]),
        .addr0  (hist_addr0[23:16]),
        .din0   (hist_din0[95:64]),
        .dout0  (hist_dout0[95:64]),
        .csb1   (hist_csb1[2]),
        .addr1  (hist_addr1[23:16]),
        .dout1  (hist_dout1[95:64])
    );

    sram_256x32 u_fir_history_3 (
        .clk    (clk_adc),
        .csb0   (hist_csb0[3]),
        .web0   (hist_web0[3]),
        .wmask0 (hist_wmask0[15:12]),
        .addr0  (hist_addr0[31:24]),
        .din0   (hist_din0[127:96]),
        .dout0  (hist_dout0[127:96]),
        .csb1   (hist_csb1[3]),
        .addr1  (hist_addr1[31:24]),
        .dout1  (hist_dout1[127:96])
    );

    // COMMAND DELAY
    wire         cmd_w_valid;
    wire [2:0]   cmd_w_channel;
    wire [15:0]  cmd_w_i;
    wire [15:0]  cmd_w_q;
    wire [15:0]  cmd_u_i;
    wire [15:0]  cmd_u_q;
    wire [2:0]   cmd_w_lead;
    wire         cmd_w_new_setting;
    wire [3:0]   line_csb0;
    wire [3:0]   line_web0;
    wire [15:0]  line_wmask0;
    wire [35:0]  line_addr0;
    wire [127:0] line_din0;
    wire [127:0] line_dout0;

    // The delay lines use port 0 only, so the read port is deselected and its data is left unread.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] line_dout1;
    /* verilator lint_on UNUSEDSIGNAL */

    command_delay u_command_delay (
        .clk                 (clk_adc),
        .rst_n               (rst_adc_sync_n),
        .test_mode           (test_mode),
        .cmd_data            (cmd_data),
        .cmd_channel         (cmd_channel),
        .cmd_valid           (cmd_valid),
        .run                 (run),
        .frame_cycle         (frame_cycle),
        .frame_index         (frame_index[7:0]),
        .init_busy           (init_busy),
        .init_addr           (init_addr),
        .reg_wr              (reg_wr),
        .reg_rd              (reg_rd),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_rdata           (delay_rdata),
        .line_csb0           (line_csb0),
        .line_web0           (line_web0),
        .line_wmask0         (line_wmask0),
        .line_addr0          (line_addr0),
        .line_din0           (line_din0),
        .line_dout0          (line_dout0),
        .cmd_w_valid         (cmd_w_valid),
        .cmd_w_channel       (cmd_w_channel),
        .cmd_w_i             (cmd_w_i),
        .cmd_w_q             (cmd_w_q),
        .cmd_u_i             (cmd_u_i),
        .cmd_u_q             (cmd_u_q),
        .cmd_w_lead          (cmd_w_lead),
        .cmd_w_new_setting   (cmd_w_new_setting)
    );

    sram_512x32 u_command_delay_0 (
        .clk    (clk_adc),
        .csb0   (line_csb0[0]),
        .web0   (line_web0[0]),
        .wmask0 (line_wmask0[3:0]),
        .addr0  (line_addr0[8:0]),
        .din0   (line_din0[31:0]),
        .dout0  (line_dout0[31:0]),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  (line_dout1[31:0])
    );

    sram_512x32 u_command_delay_1 (
        .clk    (clk_adc),
        .csb0   (line_csb0[1]),
        .web0   (line_web0[1]),
        .wmask0 (line_wmask0[7:4]),
        .addr0  (line_addr0[17:9]),
        .din0   (line_din0[63:32]),
        .dout0  (line_dout0[63:32]),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  (line_dout1[63:32])
    );

    sram_512x32 u_command_delay_2 (
        .clk    (clk_adc),
        .csb0   (line_csb0[2]),
        .web0   (line_web0[2]),
        .wmask0 (line_wmask0[11:8]),
        .addr0  (line_addr0[26:18]),
        .din0   (line_din0[95:64]),
        .dout0  (line_dout0[95:64]),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  (line_dout1[95:64])
    );

    sram_512x32 u_command_delay_3 (
        .clk    (clk_adc),
        .csb0   (line_csb0[3]),
        .web0   (line_web0[3]),
        .wmask0 (line_wmask0[15:12]),
        .addr0  (line_addr0[35:27]),
        .din0   (line_din0[127:96]),
        .dout0  (line_dout0[127:96]),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  (line_dout1[127:96])
    );

    // TRIP PATH
    wire        coef_csb0;
    wire        coef_web0;
    wire [3:0]  coef_wmask0;
    wire [7:0]  coef_addr0;
    wire [31:0] coef_din0;
    wire [31:0] coef_dout0;
    wire        coef_csb1;
    wire [7:0]  coef_addr1;
    wire [31:0] coef_dout1;
    wire        wd_fault;

    trip_path u_trip_path (
        .clk                 (clk_adc),
        .rst_n               (rst_adc_sync_n),
        .test_mode           (test_mode),
        .run                 (run),
        .frame_cycle         (frame_cycle),
        .frame_index         (frame_index),
        .init_busy           (init_busy),
        .init_addr           (init_addr),
        .init_done           (init_done),
        .fir_valid           (fir_valid),
        .fir_channel         (fir_channel),
        .fir_fwd_i           (fir_fwd_i),
        .fir_fwd_q           (fir_fwd_q),
        .fir_ref_i           (fir_ref_i),
        .fir_ref_q           (fir_ref_q),
        .fir_sat             (fir_sat),
        .fir_clip            (fir_clip),
        .cmd_w_valid         (cmd_w_valid),
        .cmd_w_channel       (cmd_w_channel),
        .cmd_w_i             (cmd_w_i),
        .cmd_w_q             (cmd_w_q),
        .cmd_u_i             (cmd_u_i),
        .cmd_u_q             (cmd_u_q),
        .cmd_w_lead          (cmd_w_lead),
        .cmd_w_new_setting   (cmd_w_new_setting),
        .reg_wr              (reg_wr),
        .reg_rd              (reg_rd),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_rdata           (trip_rdata),
        .reg_refused         (reg_refused),
        .coef_csb0           (coef_csb0),
        .coef_web0           (coef_web0),
        .coef_wmask0         (coef_wmask0),
        .coef_addr0          (coef_addr0),
        .coef_din0           (coef_din0),
        .coef_dout0          (coef_dout0),
        .coef_csb1           (coef_csb1),
        .coef_addr1          (coef_addr1),
        .coef_dout1          (coef_dout1),
        .wd_fault            (wd_fault),
        .trip_channel        (trip_channel),
        .trip_global         (trip_global)
    );

    sram_256x32 u_deembed_coeff (
        .clk    (clk_adc),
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

    // REGISTER RING
    wire        cross_request;
    wire        cross_write;
    wire [11:0] cross_addr;
    wire [31:0] cross_wdata;
    wire        cross_idle;
    wire        cross_acknowledge;
    wire [31:0] cross_rdata;

    ring_stop u_ring_stop (
        .clk               (clk_ring),
        .rst_n             (rst_ring_sync_n),
        .test_mode         (test_mode),
        .ring_req          (ring_req),
        .ring_write        (ring_write),
        .ring_addr         (ring_addr),
        .ring_wdata        (ring_wdata),
        .ring_ack          (ring_ack),
        .ring_error        (ring_error),
        .ring_rdata        (ring_rdata),
        .adc_ready         (run),
        .wd_fault          (wd_fault),
        .cross_request     (cross_request),
        .cross_write       (cross_write),
        .cross_addr        (cross_addr),
        .cross_wdata       (cross_wdata),
        .cross_idle        (cross_idle),
        .cross_acknowledge (cross_acknowledge),
        .cross_rdata       (cross_rdata)
    );

    register_file u_register_file (
        .clk               (clk_adc),
        .rst_n             (rst_adc_sync_n),
        .test_mode         (test_mode),
        .run               (run),
        .cross_request     (cross_request),
        .cross_write       (cross_write),
        .cross_addr        (cross_addr),
        .cross_wdata       (cross_wdata),
        .cross_idle        (cross_idle),
        .cross_acknowledge (cross_acknowledge),
        .cross_rdata       (cross_rdata),
        .reg_wr            (reg_wr),
        .reg_rd            (reg_rd),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .filter_rdata      (filter_rdata),
        .trip_rdata        (trip_rdata),
        .delay_rdata       (delay_rdata)
    );

    // WATCHDOG
    watchdog u_watchdog (
        .clk       (clk_ring),
        .rst_n     (rst_ring_sync_n),
        .test_mode (test_mode),
        .heartbeat (heartbeat),
        .wd_fault  (wd_fault)
    );

endmodule
