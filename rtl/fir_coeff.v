// FIR coefficient registers on the register bus: staged writes and read-back.

module fir_coeff #(
    parameter MAC_UNITS = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     test_mode,
    input  wire                     reg_wr,
    input  wire                     reg_rd,
    input  wire [11:0]              reg_addr,
    input  wire [15:0]              reg_wdata,
    output wire [31:0]              reg_rdata,
    input  wire                     coeff_apply,
    input  wire [64*MAC_UNITS-1:0]  coeff_values,
    output wire                     coeff_load,
    output wire [4:0]               coeff_index,
    output wire [15:0]              coeff_data
);

    localparam integer TAP_COUNT = 4 * MAC_UNITS;
    localparam [5:0]   TAPS = TAP_COUNT[5:0];

    // Addresses 0x020 to 0x03F, of which the first TAPS hold coefficients.
    wire hit = (reg_addr[11:5] == 7'd1) && ({1'b0, reg_addr[4:0]} < TAPS);

    // STAGED WRITE
    // A write waits here for the next boundary between FIR slots, so that every output is
    // computed with one coefficient set. The register file gives one access per ring
    // transfer, far fewer than one per eight-cycle slot, so a single stage is enough.
    reg  [4:0]  pending_index;
    reg  [15:0] pending_data;
    reg         pending;
    wire        write = reg_wr & hit;
    wire        pending_clock;

    clock_gate u_pending_gate (
        .clk       (clk),
        .enable    (write),
        .test_mode (test_mode),
        .gclk      (pending_clock)
    );

    always @(posedge pending_clock) begin
        pending_index <= reg_addr[4:0];
        pending_data <= reg_wdata;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pending <= 1'b0;
        else if (write)
            pending <= 1'b1;
        else if (coeff_apply)
            pending <= 1'b0;
    end

    assign coeff_load = coeff_apply & pending;
    assign coeff_index = pending_index;
    assign coeff_data = pending_data;

    // READ-BACK
    // A staged write is read back at once, before it reaches the units.
    wire [511:0] all_values = {{(512 - 64 * MAC_UNITS){1'b0}}, coeff_values};
    reg  [15:0]  read_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_value <= 16'd0;
        else if (reg_rd && hit && pending && pending_index == reg_addr[4:0])
            read_value <= pending_data;
        else if (reg_rd && hit)
            read_value <= all_values[16*reg_addr[4:0] +: 16];
        else
            read_value <= 16'd0;
    end

    assign reg_rdata = {16'd0, read_value};

endmodule
