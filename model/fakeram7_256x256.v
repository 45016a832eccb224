//------------------------------------------------------------------------------
// fakeram7_256x256.v  Behavioural model of the run buffer macro
//------------------------------------------------------------------------------
module fakeram7_256x256 (
    output reg  [255:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [255:0] memory [0:255];

    // A write replaces the word and reads the old one. rd_out holds while ce_in is low.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end
    end

endmodule
