// Command delay: holding registers, frame copies and the delay lines of the commanded waveform.

module command_delay (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire [31:0]  cmd_data,
    input  wire [2:0]   cmd_channel,
    input  wire         cmd_valid,

    input  wire         run,
    input  wire [5:0]   frame_cycle,
    input  wire [7:0]   frame_index,   // frame number mod 256
    input  wire         init_busy,
    input  wire [8:0]   init_addr,

    input  wire         reg_wr,
    input  wire         reg_rd,
    input  wire [11:0]  reg_addr,
    // Only DELAY and the lead field of BLANKING are taken from the bus
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0]  reg_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output reg  [31:0]  reg_rdata,

    output wire [3:0]   line_csb0,     // macro k: bit k, addr [9k+8:9k], data [32k+31:32k], wmask [4k+3:4k]
    output wire [3:0]   line_web0,
    output wire [15:0]  line_wmask0,
    output wire [35:0]  line_addr0,
    output wire [127:0] line_din0,
    input  wire [127:0] line_dout0,

    output reg          cmd_w_valid,
    output reg  [2:0]   cmd_w_channel,
    output reg  [15:0]  cmd_w_i,
    output reg  [15:0]  cmd_w_q,
    output reg  [15:0]  cmd_u_i,       // lead word, e decisions ahead of w
    output reg  [15:0]  cmd_u_q,
    output reg  [2:0]   cmd_w_lead,    // effective lead e = min(BLANKING.lead, DELAY)
    output reg          cmd_w_new_setting
);

    // FRAME SCHEDULE
    // Every macro holds an even and an odd channel and serves both through port 0. The frame copy is written
    // late in the frame, and both fetches for the same frame follow it, so a delay of 0 reads the word just
    // written and a delay of 255 reads its address before the next frame overwrites it. The lead read is e
    // frames newer than the aligned one, and e never exceeds the delay, so it also reads a word already written.
    localparam [5:0] COPY_CYCLE = 6'd0;
    localparam [5:0] MOVE_CYCLE = 6'd32;
    localparam [5:0] WRITE_EVEN_CYCLE = 6'd56;
    localparam [5:0] WRITE_ODD_CYCLE = 6'd57;
    localparam [5:0] READ_EVEN_CYCLE = 6'd58;
    localparam [5:0] READ_ODD_CYCLE = 6'd59;
    localparam [5:0] FETCH_EVEN_CYCLE = 6'd60;
    localparam [5:0] FETCH_ODD_CYCLE = 6'd61;
    localparam [5:0] LEAD_READ_EVEN_CYCLE = 6'd60;
    localparam [5:0] LEAD_READ_ODD_CYCLE = 6'd61;
    localparam [5:0] LEAD_FETCH_EVEN_CYCLE = 6'd62;
    localparam [5:0] LEAD_FETCH_ODD_CYCLE = 6'd63;

    wire copy = run && frame_cycle == COPY_CYCLE;
    wire move = run && frame_cycle == MOVE_CYCLE;
    wire write_even = run && frame_cycle == WRITE_EVEN_CYCLE;
    wire write_odd = run && frame_cycle == WRITE_ODD_CYCLE;
    wire read_even = run && frame_cycle == READ_EVEN_CYCLE;
    wire read_odd = run && frame_cycle == READ_ODD_CYCLE;
    wire fetch_even = run && frame_cycle == FETCH_EVEN_CYCLE;
    wire fetch_odd = run && frame_cycle == FETCH_ODD_CYCLE;
    wire lead_read_even = run && frame_cycle == LEAD_READ_EVEN_CYCLE;
    wire lead_read_odd = run && frame_cycle == LEAD_READ_ODD_CYCLE;
    wire lead_fetch_even = run && frame_cycle == LEAD_FETCH_EVEN_CYCLE;
    wire lead_fetch_odd = run && frame_cycle == LEAD_FETCH_ODD_CYCLE;

    // COMMAND INPUT REGISTER
    reg        command_valid;
    reg [2:0]  command_channel;
    reg [31:0] command_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
            command_channel <= 3'd0;
        end else begin
            command_valid <= cmd_valid;
            command_channel <= cmd_channel;
        end
    end

    always @(posedge clk)
        command_data <= cmd_data;

    // REGISTER DECODE
    wire delay_hit = reg_addr[11:8] == 4'h1 && reg_addr[4:0] == 5'd0;
    wire delay_write = reg_wr && delay_hit;
    wire blanking_hit = reg_addr == 12'h007;
    wire blanking_write = reg_wr && blanking_hit;

    // BLANKING LEAD
    wire       lead_clk;
    reg  [2:0] lead;

    clock_gate u_lead_gate (
        .clk       (clk),
        .enable    (blanking_write),
        .test_mode (test_mode),
        .gclk      (lead_clk)
    );

    always @(posedge lead_clk or negedge rst_n) begin
        if (!rst_n)
            lead <= 3'd0;
        else
            lead <= reg_wdata[22:20];
    end

    // CHANNELS
    wire [255:0] holding_all;
    wire [63:0]  delay_all;
    wire [23:0]  effective_all;
    wire [7:0]   pending_all;

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : channel
            wire hold_clk;
            wire delay_clk;
            reg [31:0] holding;
            reg [7:0] delay;
            reg pending;
            wire read_now = c % 2 == 0 ? read_even : read_odd;
            wire delay_written = delay_write && reg_addr[7:5] == c;
            wire delay_short = delay < {5'd0, lead};

            clock_gate u_hold_gate (
                .clk       (clk),
                .enable    (command_valid && command_channel == c),
                .test_mode (test_mode),
                .gclk      (hold_clk)
            );

            always @(posedge hold_clk or negedge rst_n) begin
                if (!rst_n)
                    holding <= 32'd0;
                else
                    holding <= command_data;
            end

            clock_gate u_delay_gate (
                .clk       (clk),
                .enable    (delay_written),
                .test_mode (test_mode),
                .gclk      (delay_clk)
            );

            always @(posedge delay_clk or negedge rst_n) begin
                if (!rst_n)
                    delay <= 8'd0;
                else
                    delay <= reg_wdata[7:0];
            end

            // A DELAY or BLANKING write marks the next fetch of the channel, and a write in the fetch's own
            // cycle waits for the following one, as do the new delay and lead.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    pending <= 1'b0;
                else if (delay_written || blanking_write)
                    pending <= 1'b1;
                else if (read_now)
                    pending <= 1'b0;
            end

            assign holding_all[32 * c +: 32] = holding;
            assign delay_all[8 * c +: 8] = delay;
            assign effective_all[3 * c +: 3] = delay_short ? delay[2:0] : lead;
            assign pending_all[c] = pending;
        end
    endgenerate

    // FRAME COPY
    wire copy_clk;
    reg [255:0] snapshot;

    clock_gate u_copy_gate (
        .clk       (clk),
        .enable    (copy),
        .test_mode (test_mode),
        .gclk      (copy_clk)
    );

    always @(posedge copy_clk)
        snapshot <= holding_all;

    // DELAY LINES
    wire fetch_even_clk;
    wire fetch_odd_clk;
    wire lead_fetch_even_clk;
    wire lead_fetch_odd_clk;
    wire [255:0] fetched;
    wire [255:0] fetched_lead_word;
    wire [23:0]  fetched_lead;
    wire [7:0]   fetched_changed;

    clock_gate u_fetch_even_gate (
        .clk       (clk),
        .enable    (fetch_even),
        .test_mode (test_mode),
        .gclk      (fetch_even_clk)
    );

    clock_gate u_fetch_odd_gate (
        .clk       (clk),
        .enable    (fetch_odd),
        .test_mode (test_mode),
        .gclk      (fetch_odd_clk)
    );

    clock_gate u_lead_fetch_even_gate (
        .clk       (clk),
        .enable    (lead_fetch_even),
        .test_mode (test_mode),
        .gclk      (lead_fetch_even_clk)
    );

    clock_gate u_lead_fetch_odd_gate (
        .clk       (clk),
        .enable    (lead_fetch_odd),
        .test_mode (test_mode),
        .gclk      (lead_fetch_odd_clk)
    );

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : line
            reg        select_n;
            reg        write_n;
            reg [8:0]  address;
            reg [31:0] data;
            reg [31:0] fetched_even;
            reg [31:0] fetched_odd;
            reg [31:0] lead_word_even;
            reg [31:0] lead_word_odd;
            reg [7:0]  lead_back_even;
            reg [7:0]  lead_back_odd;
            reg [2:0]  held_lead_even;
            reg [2:0]  held_lead_odd;
            reg        changed_even;
            reg        changed_odd;
            wire [7:0] even_back = frame_index - delay_all[16 * k +: 8];
            wire [7:0] odd_back = frame_index - delay_all[16 * k + 8 +: 8];
            wire [2:0] even_lead = effective_all[6 * k +: 3];
            wire [2:0] odd_lead = effective_all[6 * k + 3 +: 3];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    select_n <= 1'b1;
                    write_n <= 1'b1;
                end else begin
                    select_n <= !(init_busy || write_even || write_odd || read_even || read_odd
                                  || lead_read_even || lead_read_odd);
                    write_n <= !(init_busy || write_even || write_odd);
                end
            end

            always @(posedge clk) begin
                if (init_busy) begin
                    address <= init_addr;
                    data <= 32'd0;
                end else if (write_even) begin
                    address <= {1'b0, frame_index};
                    data <= snapshot[64 * k +: 32];
                end else if (write_odd) begin
                    address <= {1'b1, frame_index};
                    data <= snapshot[64 * k + 32 +: 32];
                end else if (read_even) begin
                    address <= {1'b0, even_back};
                end else if (read_odd) begin
                    address <= {1'b1, odd_back};
                end else if (lead_read_even) begin
                    address <= {1'b0, lead_back_even};
                end else if (lead_read_odd) begin
                    address <= {1'b1, lead_back_odd};
                end
            end

            // The lead address and lead are taken with the aligned read, so that a DELAY or BLANKING write
            // between the two reads of a channel changes neither
            always @(posedge clk) begin
                if (read_even)
                    lead_back_even <= even_back + {5'd0, even_lead};
                if (read_odd)
                    lead_back_odd <= odd_back + {5'd0, odd_lead};
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    held_lead_even <= 3'd0;
                    held_lead_odd <= 3'd0;
                end else begin
                    if (read_even)
                        held_lead_even <= even_lead;
                    if (read_odd)
                        held_lead_odd <= odd_lead;
                end
            end

            // Read data is registered straight from the macro pins, half a period after the falling edge
            always @(posedge fetch_even_clk)
                fetched_even <= line_dout0[32 * k +: 32];

            always @(posedge fetch_odd_clk)
                fetched_odd <= line_dout0[32 * k +: 32];

            always @(posedge lead_fetch_even_clk)
                lead_word_even <= line_dout0[32 * k +: 32];

            always @(posedge lead_fetch_odd_clk)
                lead_word_odd <= line_dout0[32 * k +: 32];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    changed_even <= 1'b0;
                    changed_odd <= 1'b0;
                end else begin
                    if (read_even)
                        changed_even <= pending_all[2 * k];
                    if (read_odd)
                        changed_odd <= pending_all[2 * k + 1];
                end
            end

            assign line_csb0[k] = select_n;
            assign line_web0[k] = write_n;
            assign line_addr0[9 * k +: 9] = address;
            assign line_din0[32 * k +: 32] = data;
            assign fetched[64 * k +: 64] = {fetched_odd, fetched_even};
            assign fetched_lead_word[64 * k +: 64] = {lead_word_odd, lead_word_even};
            assign fetched_lead[6 * k +: 6] = {held_lead_odd, held_lead_even};
            assign fetched_changed[2 * k +: 2] = {changed_odd, changed_even};
        end
    endgenerate

    // Every write is a whole word
    assign line_wmask0 = 16'hFFFF;

    // SECOND STAGE FOR CHANNELS 4 TO 7
    // These channels decide in the frame after next, past their following fetch, so their words move on at
    // cycle 32, after the last of their decisions and before the next fetch.
    wire move_clk;
    reg [127:0] moved;
    reg [127:0] moved_lead_word;
    reg [11:0]  moved_lead;
    reg [3:0]   moved_changed;

    clock_gate u_move_gate (
        .clk       (clk),
        .enable    (move),
        .test_mode (test_mode),
        .gclk      (move_clk)
    );

    always @(posedge move_clk) begin
        moved <= fetched[255:128];
        moved_lead_word <= fetched_lead_word[255:128];
    end

    always @(posedge move_clk or negedge rst_n) begin
        if (!rst_n) begin
            moved_lead <= 12'd0;
            moved_changed <= 4'd0;
        end else begin
            moved_lead <= fetched_lead[23:12];
            moved_changed <= fetched_changed[7:4];
        end
    end

    // DECISIONS
    // Channel c takes decision n in the cycle after edge 520 + 64n + 96 + 8c. The word is loaded one cycle
    // earlier, at frame cycles 31, 39, 47 and 55 for channels 0 to 3 and at 63, 7, 15 and 23 for 4 to 7.
    reg one_frame_done;
    reg two_frames_done;

    wire decide = run && frame_cycle[2:0] == 3'd7;
    wire [2:0] decide_channel = frame_cycle[5:3] + 3'd5;
    wire decide_late = decide_channel[2] && decide_channel[1:0] != 2'd0;
    wire decide_valid = decide && (decide_late ? two_frames_done : one_frame_done);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            one_frame_done <= 1'b0;
            two_frames_done <= 1'b0;
        end else if (run && frame_cycle == 6'd63) begin
            one_frame_done <= 1'b1;
            two_frames_done <= one_frame_done;
        end
    end

    reg [31:0] decide_word;
    reg [31:0] decide_lead_word;
    reg [2:0]  decide_lead;
    reg        decide_changed;

    always @(*) begin
        if (decide_channel[2]) begin
            decide_word = moved[32 * decide_channel[1:0] +: 32];
            decide_lead_word = moved_lead_word[32 * decide_channel[1:0] +: 32];
            decide_lead = moved_lead[3 * decide_channel[1:0] +: 3];
            decide_changed = moved_changed[decide_channel[1:0]];
        end else begin
            decide_word = fetched[32 * decide_channel[1:0] +: 32];
            decide_lead_word = fetched_lead_word[32 * decide_channel[1:0] +: 32];
            decide_lead = fetched_lead[3 * decide_channel[1:0] +: 3];
            decide_changed = fetched_changed[decide_channel];
        end
    end

    // OUTPUTS TO THE TRIP PATH
    wire decide_clk;

    clock_gate u_decide_gate (
        .clk       (clk),
        .enable    (decide_valid),
        .test_mode (test_mode),
        .gclk      (decide_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cmd_w_valid <= 1'b0;
        else
            cmd_w_valid <= decide_valid;
    end

    always @(posedge decide_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_w_channel <= 3'd0;
            cmd_w_i <= 16'd0;
            cmd_w_q <= 16'd0;
            cmd_u_i <= 16'd0;
            cmd_u_q <= 16'd0;
            cmd_w_lead <= 3'd0;
            cmd_w_new_setting <= 1'b0;
        end else begin
            cmd_w_channel <= decide_channel;
            cmd_w_i <= decide_word[31:16];
            cmd_w_q <= decide_word[15:0];
            cmd_u_i <= decide_lead_word[31:16];
            cmd_u_q <= decide_lead_word[15:0];
            cmd_w_lead <= decide_lead;
            cmd_w_new_setting <= decide_changed;
        end
    end

    // REGISTER READ
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reg_rdata <= 32'd0;
        else if (reg_rd && delay_hit)
            reg_rdata <= {24'd0, delay_all[8 * reg_addr[7:5] +: 8]};
        else if (reg_rd && blanking_hit)
            reg_rdata <= {9'd0, lead, 20'd0};
        else
            reg_rdata <= 32'd0;
    end

endmodule
