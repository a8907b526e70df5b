// FIR sample history in four macros: comb writes, tap reads and the FIR slot schedule.

module fir_history #(
    parameter MAC_UNITS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         run,
    input  wire [5:0]   frame_cycle,
    input  wire [4:0]   frame_index,   // low bits of the frame count
    input  wire         init_busy,
    input  wire [7:0]   init_addr,
    input  wire [15:0]  sample,        // comb output, I then Q of each stream
    output wire [3:0]   hist_csb0,
    output wire [3:0]   hist_web0,
    output wire [15:0]  hist_wmask0,
    output wire [31:0]  hist_addr0,
    output wire [127:0] hist_din0,
    /* verilator lint_off UNUSEDSIGNAL */
    // Three or four units read port 1 only
    input  wire [127:0] hist_dout0,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]   hist_csb1,
    output wire [31:0]  hist_addr1,
    input  wire [127:0] hist_dout1,
    output wire [127:0] tap_words,     // read data of the four macros
    output wire [127:0] tap_words_rw,  // port 0 read data, for units 4 and 5
    output wire         tap_stream,    // with the tap words: 0 forward, 1 reflected
    output wire [1:0]   tap_base,      // with the tap words: macro that unit 0 reads
    output wire [1:0]   tap_phase,     // with the tap words: tap step within the stream
    output wire         tap_clear,     // clears the waiting accumulator before a stream's first tap
    output wire         coeff_apply,   // boundary between two slots' coefficient use
    output wire         hold_load,     // forward sums of a channel leave fir_sum's adder
    output wire         output_load,   // reflected sums follow, both outputs complete
    output wire [2:0]   output_channel
);

    localparam integer UNIT_COUNT = MAC_UNITS;
    localparam [2:0]   UNITS = UNIT_COUNT[2:0];
    localparam         SHARED_PORT = (MAC_UNITS > 4);     // port 0 reads as well
    localparam integer PORT0_ADDRESSES = SHARED_PORT ? 4 : 1;

    // Cycle count of the running schedule, t mod 2048 in the cycle that holds input sample t.
    // Each offset of it below is decoded in a few of its bits only.
    wire [10:0] schedule_time = {frame_index, frame_cycle};

    // WRITE SCHEDULE
    // The comb gives I and then Q of one stream per two cycles, and {I, Q} of CIC output m
    // is written to macro (m mod 4), row (m div 4) mod 16 of the stream's block.
    wire [10:0] write_time = schedule_time - 11'd42;
    wire [5:0]  write_index = write_time[10:5];
    wire [2:0]  write_pair = write_time[4:2];
    wire [3:0]  write_stream = write_time[1] ? {1'b1, write_pair} : {1'b0, ~write_pair};
    wire        write_is_i = write_time[0];
    wire [3:0]  write_macro = 4'b0001 << write_index[1:0];
    wire [3:0]  write_select = write_macro & {4{run & ~write_is_i}};
    wire [7:0]  write_row = {write_stream, write_index[5:2]};

    // Port 0 controls. At five or six units port 0 also reads, in the cycles between the
    // writes, and each macro then has its own address register.
    wire [3:0]                   port0_select;
    wire [8*PORT0_ADDRESSES-1:0] port0_address;
    reg  [3:0]                   write_select_n;
    reg  [8*PORT0_ADDRESSES-1:0] write_address;
    reg  [15:0] write_i;
    reg  [15:0] write_q;
    wire        write_i_clock;
    wire        write_q_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select_n <= 4'hf;
            write_address <= {PORT0_ADDRESSES{8'd0}};
        end else if (init_busy) begin
            write_select_n <= 4'h0;
            write_address <= {PORT0_ADDRESSES{init_addr}};
        end else begin
            write_select_n <= ~port0_select;
            write_address <= port0_address;
        end
    end

    clock_gate u_write_i_gate (
        .clk       (clk),
        .enable    (init_busy | write_is_i),
        .test_mode (test_mode),
        .gclk      (write_i_clock)
    );

    clock_gate u_write_q_gate (
        .clk       (clk),
        .enable    (init_busy | ~write_is_i),
        .test_mode (test_mode),
        .gclk      (write_q_clock)
    );

    always @(posedge write_i_clock or negedge rst_n) begin
        if (!rst_n)
            write_i <= 16'd0;
        else
            write_i <= sample & {16{~init_busy}};
    end

    always @(posedge write_q_clock or negedge rst_n) begin
        if (!rst_n)
            write_q <= 16'd0;
        else
            write_q <= sample & {16{~init_busy}};
    end

    assign hist_csb0 = write_select_n;
    assign hist_wmask0 = 16'hffff;
    assign hist_din0 = {4{write_i, write_q}};

    // READ SCHEDULE
    // The read in the next cycle belongs to output n of channel c, slot cycle j. Even slot
    // cycles read the forward stream and odd ones the reflected stream. In tap step q a unit
    // u takes tap 4u + (q + u) mod 4, which lies in macro (2n - q - u) mod 4, so the units
    // of one cycle use different macros. Macro k holds the taps of residue (2n - k) mod 4,
    // and the row is that of sample 2n minus the residue, less one per unit. Units 4 and 5
    // read port 0 instead. The output, channel and slot cycle of a read are registered one
    // cycle before its address.
    wire [10:0] slot_time = schedule_time - 11'd80;

    reg [4:0] read_output;
    reg [2:0] read_channel;
    reg [2:0] read_slot_cycle;

    always @(posedge clk) begin
        read_output <= slot_time[10:6];
        read_channel <= slot_time[5:3];
        read_slot_cycle <= slot_time[2:0];
    end

    wire [3:0] read_stream = {read_channel, read_slot_cycle[0]};
    wire [1:0] read_step = read_slot_cycle[2:1];
    wire [1:0] read_even = {read_output[0], 1'b0};

    /* verilator lint_off UNUSEDSIGNAL */
    // Only five or six units read port 0
    wire [3:0]  port0_read;
    wire [31:0] port0_read_address;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : macro
            wire [1:0] residue = read_even - k[1:0];
            wire [1:0] unit = residue - read_step;
            wire       wraps = (residue > read_even);
            wire [3:0] row = read_output[4:1] - {3'd0, wraps} - {2'd0, unit};
            wire       used = ({1'b0, unit} < UNITS);
            reg        select_n;
            reg  [7:0] address;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    select_n <= 1'b1;
                    address <= 8'd0;
                end else begin
                    select_n <= ~(run & used);
                    address <= {read_stream, row};
                end
            end

            assign hist_csb1[k] = select_n;
            assign hist_addr1[8*k +: 8] = address;

            // Port 0 reads come in the even slot cycles, in which no macro is written. Where
            // port 1 serves unit u, port 0 serves unit 4 + u[0] with tap 16 + 4 u[0] + residue,
            // of the forward stream for u < 2 and of the reflected one for u >= 2.
            if (SHARED_PORT) begin : shared_read
                wire [3:0] row_rw = read_output[4:1] - {3'd0, wraps} - {3'd0, unit[0]} - 4'd4;
                wire       used_rw = ({2'b10, unit[0]} < UNITS);

                assign port0_read[k] = run & used_rw & ~read_slot_cycle[0];
                assign port0_read_address[8*k +: 8] = {read_channel, unit[1], row_rw};
            end
        end
    endgenerate

    // PORT 0 SHARING
    // Port 0 reads fall in the cycles in which write_is_i is set and no write is registered,
    // so a macro's address register takes either the write row or its own read address.
    generate
        if (SHARED_PORT) begin : shared_port
            reg [3:0] read_enable;     // web0 of each macro

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    read_enable <= 4'h0;
                else if (init_busy)
                    read_enable <= 4'h0;
                else
                    read_enable <= port0_read;
            end

            assign port0_select = write_select | port0_read;
            assign port0_address = write_is_i ? port0_read_address : {4{write_row}};
            assign hist_web0 = read_enable;
            assign hist_addr0 = write_address;
        end else begin : write_only_port
            assign port0_read = 4'h0;
            assign port0_read_address = 32'd0;
            assign port0_select = write_select;
            assign port0_address = write_row;
            assign hist_web0 = 4'h0;
            assign hist_addr0 = {4{write_address}};
        end
    endgenerate

    // READ DATA
    // The data arrive after the falling edge, so they are registered with nothing in front.
    reg [127:0] read_data;

    always @(posedge clk)
        read_data <= hist_dout1;

    assign tap_words = read_data;

    generate
        if (SHARED_PORT) begin : shared_data
            reg [127:0] read_data_rw;

            always @(posedge clk)
                read_data_rw <= hist_dout0;

            assign tap_words_rw = read_data_rw;
        end else begin : no_shared_data
            assign tap_words_rw = 128'd0;
        end
    endgenerate

    // MAC AND SUM CONTROL
    // Each decode is taken one cycle ahead of its stage: the tap select two cycles after the
    // read address, the accumulator clear three, the coefficient update one cycle after the
    // slot's first read, and the sums twelve and thirteen cycles after it.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0] tap_time = schedule_time[6:0] - 7'd83;
    wire [5:0] channel_time = schedule_time[5:0] - 6'd30;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [1:0] tap_base_q;
    reg [1:0] tap_phase_q;
    reg       tap_clear_q;
    reg       coeff_apply_q;
    reg       hold_load_q;
    reg       output_load_q;
    reg [2:0] output_channel_q;
    reg       started;

    always @(posedge clk) begin
        tap_base_q <= {tap_time[6], 1'b0} - tap_time[2:1];
        tap_phase_q <= tap_time[2:1];
        tap_clear_q <= (schedule_time[2:0] == 3'd4) | (schedule_time[2:0] == 3'd5);
        output_channel_q <= channel_time[5:3];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coeff_apply_q <= 1'b0;
            hold_load_q <= 1'b0;
            output_load_q <= 1'b0;
            started <= 1'b0;
        end else begin
            coeff_apply_q <= (schedule_time[2:0] == 3'd2);
            hold_load_q <= (schedule_time[2:0] == 3'd5);
            output_load_q <= started & (schedule_time[2:0] == 3'd6);
            // Output 0 of channel 0 is the first one enabled, in cycle 95 of the run
            if (run && frame_index[0] && frame_cycle == 6'd29)
                started <= 1'b1;
        end
    end

    generate
        if (SHARED_PORT) begin : shared_stream
            reg tap_stream_q;

            always @(posedge clk)
                tap_stream_q <= tap_time[0];

            assign tap_stream = tap_stream_q;
        end else begin : no_shared_stream
            assign tap_stream = 1'b0;
        end
    endgenerate

    assign tap_base = tap_base_q;
    assign tap_phase = tap_phase_q;
    assign tap_clear = tap_clear_q;
    assign coeff_apply = coeff_apply_q;
    assign hold_load = hold_load_q;
    assign output_load = output_load_q;
    assign output_channel = output_channel_q;

endmodule
