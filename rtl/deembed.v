// De-embedding of a channel's forward and reflected waves through its 2x2 complex matrix.

module deembed (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // SCHEDULE
    input  wire        run,
    input  wire [5:0]  frame_cycle,
    input  wire        init_busy,
    input  wire [7:0]  init_address,
    input  wire        init_done,
    // Each unit loads registers in only some stages of the shared buses
    // verilator lint_off UNUSEDSIGNAL
    input  wire [12:1] stage_valid,
    input  wire [12:1] stage_clock,
    // verilator lint_on UNUSEDSIGNAL

    // FILTER OUTPUTS
    input  wire [15:0] fir_fwd_i,
    input  wire [15:0] fir_fwd_q,
    input  wire [15:0] fir_ref_i,
    input  wire [15:0] fir_ref_q,

    // REGISTER BUS
    input  wire        reg_wr,
    input  wire        reg_rd,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] read_data,
    output wire        refused,

    // COEFFICIENT MACRO
    output reg         coef_csb0,
    output reg         coef_web0,
    output wire [3:0]  coef_wmask0,
    output reg  [7:0]  coef_addr0,
    output reg  [31:0] coef_din0,
    input  wire [31:0] coef_dout0,
    output reg         coef_csb1,
    output reg  [7:0]  coef_addr1,
    input  wire [31:0] coef_dout1,

    // SHARED MULTIPLIER
    output reg  [31:0] coefficient,     // matrix word j in stage j + 1
    output reg  [31:0] forward,         // f, from stage 1
    output reg  [31:0] reverse,         // r, from stage 1
    output wire [33:0] addend_real,
    output wire [33:0] addend_imag,
    input  wire [33:0] product_real,
    input  wire [33:0] product_imag,

    // WAVES AT THE COIL
    output reg  [31:0] incident,        // {I, Q} of a, from E_fir + 5
    output reg  [31:0] reflected,       // {I, Q} of b, from E_fir + 7
    output wire        saturated        // a or b clamped, from E_fir + 7
);

    localparam [31:0] UNITY = 32'h4000_0000;

    // ADDRESS DECODE
    wire select_window = reg_addr[11:8] == 4'h4;
    wire select_set    = reg_addr == 12'h006;
    wire window_write  = reg_wr && select_window && init_done;
    wire window_read   = reg_rd && select_window && !init_busy;

    assign refused = reg_wr && select_window && !init_done;

    // ACTIVE SET
    reg  [23:0] active_set;
    wire        set_clock;

    clock_gate u_set_gate (
        .clk       (clk),
        .enable    (reg_wr && select_set),
        .test_mode (test_mode),
        .gclk      (set_clock)
    );

    always @(posedge set_clock or negedge rst_n) begin
        if (!rst_n)
            active_set <= 24'd0;
        else
            active_set <= reg_wdata[23:0];
    end

    // PREFETCH ON PORT 1
    // Word j of channel c is read at edge E_fir + j, so that it sits in the
    // coefficient register while stage j + 1 multiplies with it.
    wire [5:0] fetch_cycle   = frame_cycle + 6'd2;
    wire       fetch         = run && !fetch_cycle[2];
    wire [2:0] fetch_channel = {~fetch_cycle[5], fetch_cycle[4:3]};
    wire [1:0] fetch_word    = fetch_cycle[1:0];
    wire [2:0] fetch_set     = active_set[3 * fetch_channel +: 3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_csb1  <= 1'b1;
            coef_addr1 <= 8'd0;
        end else begin
            coef_csb1 <= !fetch;
            if (fetch && fetch_word == 2'd0)
                coef_addr1 <= {fetch_set, fetch_channel, 2'd0};
            else if (fetch)
                coef_addr1 <= {coef_addr1[7:2], fetch_word};
        end
    end

    // RING AND INITIALISATION ON PORT 0
    // A ring write waits, at most four cycles, for a cycle in which port 1 does not read.
    // The ring sends one access at a time, tens of cycles apart, so no read meets a waiting write.
    reg write_pending;
    reg [1:0] read_pipe;

    wire write_now = (window_write || write_pending) && !fetch;

    assign coef_wmask0 = 4'hf;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_csb0     <= 1'b1;
            coef_web0     <= 1'b1;
            coef_addr0    <= 8'd0;
            coef_din0     <= 32'd0;
            write_pending <= 1'b0;
        end else if (init_busy) begin
            coef_csb0  <= 1'b0;
            coef_web0  <= 1'b0;
            coef_addr0 <= init_address;
            coef_din0  <= (init_address[1:0] == 2'd0 || init_address[1:0] == 2'd3) ? UNITY : 32'd0;
        end else begin
            if (window_read || window_write)
                coef_addr0 <= reg_addr[7:0];
            if (window_write)
                coef_din0 <= reg_wdata;
            coef_csb0     <= !(window_read || write_now);
            coef_web0     <= !write_now;
            write_pending <= (window_write || write_pending) && !write_now;
        end
    end

    // READ BACK
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pipe <= 2'd0;
            read_data <= 32'd0;
        end else begin
            read_pipe <= {read_pipe[0], window_read};
            if (read_pipe[1])
                read_data <= coef_dout0;
            else if (reg_rd && select_set)
                read_data <= {8'd0, active_set};
            else
                read_data <= 32'd0;
        end
    end

    // COEFFICIENT AND SAMPLE REGISTERS
    always @(posedge clk)
        coefficient <= coef_dout1;

    always @(posedge stage_clock[1]) begin
        forward <= {fir_fwd_i, fir_fwd_q};
        reverse <= {fir_ref_i, fir_ref_q};
    end

    // ACCUMULATION
    // The shared multiplier finishes m00 f, m01 r, m10 f and m11 r in stages 2 to 5.
    // The first product of each row takes the rounding constant and the second adds the first.
    reg [33:0] sum_real;
    reg [33:0] sum_imag;

    wire accumulate = stage_valid[3] || stage_valid[5];
    wire start_row  = stage_valid[2] || stage_valid[4];

    assign addend_real = accumulate ? sum_real : (start_row ? 34'd8192 : 34'd0);
    assign addend_imag = accumulate ? sum_imag : (start_row ? 34'd8192 : 34'd0);

    always @(posedge clk) begin
        sum_real <= product_real;
        sum_imag <= product_imag;
    end

    // ROUNDING AND SATURATION
    wire [19:0] scaled_real = sum_real[33:14];
    wire [19:0] scaled_imag = sum_imag[33:14];
    wire        clamp_real  = !(&scaled_real[19:15] || ~|scaled_real[19:15]);
    wire        clamp_imag  = !(&scaled_imag[19:15] || ~|scaled_imag[19:15]);
    wire [15:0] round_real  = clamp_real ? {scaled_real[19], {15{~scaled_real[19]}}} : scaled_real[15:0];
    wire [15:0] round_imag  = clamp_imag ? {scaled_imag[19], {15{~scaled_imag[19]}}} : scaled_imag[15:0];

    reg incident_clamped;
    reg reflected_clamped;

    always @(posedge stage_clock[5] or negedge rst_n) begin
        if (!rst_n) begin
            incident         <= 32'd0;
            incident_clamped <= 1'b0;
        end else begin
            incident         <= {round_real, round_imag};
            incident_clamped <= clamp_real || clamp_imag;
        end
    end

    always @(posedge stage_clock[7] or negedge rst_n) begin
        if (!rst_n) begin
            reflected         <= 32'd0;
            reflected_clamped <= 1'b0;
        end else begin
            reflected         <= {round_real, round_imag};
            reflected_clamped <= clamp_real || clamp_imag;
        end
    end

    assign saturated = incident_clamped || reflected_clamped;

endmodule
