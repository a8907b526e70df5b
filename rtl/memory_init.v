// Address sequence that clears the memories after reset.

module memory_init (
    input  wire       clk,
    input  wire       rst_n,
    output wire       busy,
    output wire [8:0] addr,
    output wire       done
);

    reg [8:0] count;
    reg       active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 9'd0;
            active <= 1'b1;
        end else if (active) begin
            count <= count + 9'd1;
            if (count == 9'd511)
                active <= 1'b0;
        end
    end

    assign busy = active;
    assign addr = count;
    assign done = ~active;

endmodule
