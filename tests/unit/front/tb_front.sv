// Front-end harness: reset synchroniser, frame timer, memory init, filter chain and the history macros.

`timescale 1ns / 10ps

module tb_front;

    parameter MAC_UNITS = 4;
    parameter EDGES = 6000;
    parameter COMMANDS = 256;
    parameter RESET_EDGE = 0;  // a second reset after this edge, 0 for none

    // CLOCK AND RESET
    reg clk = 1'b0;
    reg rst_adc_n = 1'b0;
    reg test_mode = 1'b0;

    always #6.25 clk = ~clk;

    integer edge_number = 0;
    integer runs = 1;
    integer log;

    always @(posedge clk)
        if (rst_adc_n)
            edge_number <= edge_number + 1;
        else
            edge_number <= 0;

    // The second reset is asserted between two edges and lasts the minimum of four cycles.
    // The stimulus then starts again from its first edge.
    initial begin
        repeat (5) @(negedge clk);
        rst_adc_n = 1'b1;
        if (RESET_EDGE > 0) begin
            wait (edge_number == RESET_EDGE);
            @(negedge clk);
            #2;
            rst_adc_n = 1'b0;
            $fwrite(log, "restart %0d\n", edge_number);
            runs = 2;
            repeat (4) @(negedge clk);
            rst_adc_n = 1'b1;
        end
    end

    // STIMULUS
    reg [191:0] adc_words [1:EDGES];
    reg [63:0]  commands [0:COMMANDS-1];
    reg [191:0] adc_data;
    reg         reg_wr;
    reg         reg_rd;
    reg [11:0]  reg_addr;
    reg [31:0]  reg_wdata;
    integer     next_command = 0;

    initial begin
        $readmemh("adc.hex", adc_words);
        $readmemh("commands.hex", commands);
        log = $fopen("front.log", "w");
        adc_data = 192'bx;
        reg_wr = 1'b0;
        reg_rd = 1'b0;
        reg_addr = 12'd0;
        reg_wdata = 32'd0;
    end

    // The word sampled by edge e+1 is driven just after edge e.
    always @(posedge clk) begin
        #1;
        if (edge_number + 1 <= EDGES)
            adc_data = adc_words[edge_number + 1];
        reg_wr = 1'b0;
        reg_rd = 1'b0;
        if (!rst_adc_n)
            next_command = 0;
        if (next_command < COMMANDS && commands[next_command][63:32] == edge_number) begin
            reg_wr = (commands[next_command][31:28] == 4'd1);
            reg_rd = (commands[next_command][31:28] == 4'd2);
            reg_addr = commands[next_command][27:16];
            reg_wdata = {16'd0, commands[next_command][15:0]};
            next_command = next_command + 1;
        end
    end

    // DESIGN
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
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    memory_init u_memory_init (
        .clk   (clk),
        .rst_n (rst_n),
        .busy  (init_busy),
        .addr  (init_addr),
        .done  (init_done)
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

    wire [31:0]  reg_rdata;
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
        .clk         (clk),
        .rst_n       (rst_n),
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
        .reg_rdata   (reg_rdata),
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

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : history
            sram_256x32 u_fir_history (
                .clk    (clk),
                .csb0   (hist_csb0[k]),
                .web0   (hist_web0[k]),
                .wmask0 (hist_wmask0[4*k +: 4]),
                .addr0  (hist_addr0[8*k +: 8]),
                .din0   (hist_din0[32*k +: 32]),
                .dout0  (hist_dout0[32*k +: 32]),
                .csb1   (hist_csb1[k]),
                .addr1  (hist_addr1[8*k +: 8]),
                .dout1  (hist_dout1[32*k +: 32])
            );
        end
    endgenerate

    // MONITORS
    // Outputs are read at the falling edge, so what is seen there was registered by the
    // rising edge just before it. Unknown outputs are errors from the first edge in reset on.
    integer errors = 0;
    integer macro;
    integer clocks = 0;

    always @(posedge clk)
        clocks <= clocks + 1;

    always @(negedge clk) begin
        if (clocks >= 1) begin
            if (^{run, frame_cycle, frame_index, heartbeat, init_busy, init_addr, init_done} === 1'bx) begin
                $fwrite(log, "unknown timer or init output after clock %0d\n", clocks);
                errors = errors + 1;
            end
            if (^{reg_rdata, hist_csb0, hist_web0, hist_wmask0, hist_addr0, hist_din0, hist_csb1, hist_addr1,
                  fir_valid, fir_channel, fir_fwd_i, fir_fwd_q, fir_ref_i, fir_ref_q, fir_sat, fir_clip} === 1'bx) begin
                $fwrite(log, "unknown filter_chain output after clock %0d\n", clocks);
                errors = errors + 1;
            end
        end
        for (macro = 0; macro < 4; macro = macro + 1) begin
            if (!hist_csb0[macro] && !hist_web0[macro] && !hist_csb1[macro]
                && hist_addr0[8*macro +: 8] == hist_addr1[8*macro +: 8]) begin
                $fwrite(log, "read and write of one address in macro %0d after edge %0d\n", macro, edge_number);
                errors = errors + 1;
            end
        end
        for (macro = 0; macro < 4; macro = macro + 1)
            // the last initialisation write is taken at edge 515
            if (!hist_csb0[macro] && !hist_web0[macro] && edge_number >= 515)
                $fwrite(log, "write %0d %0d %0d\n", edge_number + 1, macro, hist_addr0[8*macro +: 8]);
        if (fir_valid)
            $fwrite(log, "fir %0d %0d %0d %0d %0d %0d %0d %0d\n", edge_number, fir_channel,
                    $signed(fir_fwd_i), $signed(fir_fwd_q), $signed(fir_ref_i), $signed(fir_ref_q), fir_sat, fir_clip);
        if (run && frame_cycle == 6'd0 && frame_index == 16'd0)
            $fwrite(log, "sample0 %0d\n", edge_number);
        if (init_busy && init_addr == 9'd0)
            $fwrite(log, "init0 %0d\n", edge_number);
        if (init_busy && init_addr == 9'd511)
            $fwrite(log, "init511 %0d\n", edge_number);
    end

    reg read_pending = 1'b0;
    reg [11:0] read_address;

    always @(posedge clk) begin
        if (read_pending)
            $fwrite(log, "read %0d %0d %0d\n", edge_number, read_address, reg_rdata);
        read_pending <= reg_rd;
        read_address <= reg_addr;
    end

    reg heartbeat_seen = 1'b0;

    always @(negedge clk)
        if (!rst_adc_n)
            heartbeat_seen = 1'b0;
        else if (edge_number >= 3 && heartbeat !== heartbeat_seen) begin
            $fwrite(log, "heartbeat %0d\n", edge_number);
            heartbeat_seen = heartbeat;
        end

    initial begin
        wait (runs == 2 || RESET_EDGE == 0);
        wait (edge_number == EDGES);
        @(negedge clk);
        $fwrite(log, "errors %0d\n", errors);
        $fclose(log);
        $finish;
    end

endmodule
