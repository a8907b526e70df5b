// Behavioural model of the sky130_sram_2kbyte_1rw1r_32x512_8 macro for simulation.

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [8:0]  addr0,
    input  wire [31:0] din0,
    output reg  [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [8:0]  addr1,
    output reg  [31:0] dout1
);

    reg [31:0] mem [0:511];

    reg        csb0_q;
    reg        web0_q;
    reg [3:0]  wmask0_q;
    reg [8:0]  addr0_q;
    reg [31:0] din0_q;
    reg        csb1_q;
    reg [8:0]  addr1_q;

    // INPUT REGISTERS
    always @(posedge clk0) begin
        csb0_q <= csb0;
        web0_q <= web0;
        wmask0_q <= wmask0;
        addr0_q <= addr0;
        din0_q <= din0;
    end

    always @(posedge clk1) begin
        csb1_q <= csb1;
        addr1_q <= addr1;
    end

    // WRITE AND READ AFTER THE FALLING EDGE
    always @(negedge clk0) begin
        if (!csb0_q && !web0_q) begin
            if (wmask0_q[0])
                mem[addr0_q][7:0] <= din0_q[7:0];
            if (wmask0_q[1])
                mem[addr0_q][15:8] <= din0_q[15:8];
            if (wmask0_q[2])
                mem[addr0_q][23:16] <= din0_q[23:16];
            if (wmask0_q[3])
                mem[addr0_q][31:24] <= din0_q[31:24];
        end
        if (!csb0_q && web0_q)
            dout0 <= mem[addr0_q];
    end

    always @(negedge clk1) begin
        // A read of the address that port 0 writes in the same cycle is undefined
        if (!csb1_q && !csb0_q && !web0_q && addr0_q == addr1_q)
            dout1 <= 32'bx;
        else if (!csb1_q)
            dout1 <= mem[addr1_q];
    end

    // SAME-ADDRESS CHECK
    // The check starts once port 0 has written every address in order on consecutive edges, which the
    // memory initialisation after a reset does. A random start, a scan shift or the cycles before the
    // first reset can drive any controls, so they are not judged.
    reg        check_on = 1'b0;
    reg [9:0]  sweep_next = 0;

    always @(negedge clk0) begin
        if (!csb0_q && !web0_q && {1'b0, addr0_q} == sweep_next)
            sweep_next <= sweep_next + 1;
        else if (!csb0_q && !web0_q && addr0_q == 0)
            sweep_next <= 1;
        else
            sweep_next <= 0;
        if (sweep_next == 512)
            check_on <= 1'b1;
    end

    always @(negedge clk1)
        if (check_on && !csb1_q && !csb0_q && !web0_q && addr0_q == addr1_q)
            $error("%m: port 0 writes address %0d while port 1 reads it", addr0_q);

endmodule
