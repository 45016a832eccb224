//------------------------------------------------------------------------------
// srt_fab_pipe.v  Two register stages of the fabric bus
//------------------------------------------------------------------------------
module srt_fab_pipe (
    input  wire         fab_clk,
    input  wire         fab_rst_n,

    input  wire [255:0] fab_in_data,
    input  wire         fab_in_valid,

    output wire [255:0] fab_out_data,
    output wire         fab_out_valid
);

    // Stage 1 is placed in the north interface strip, stage 2 in the south one
    reg [255:0] north_data;
    reg         north_valid;
    reg [255:0] south_data;
    reg         south_valid;

    always @(posedge fab_clk) begin
        north_data <= fab_in_data;
        south_data <= north_data;
    end

    always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            north_valid <= 1'b0;
            south_valid <= 1'b0;
        end
        else begin
            north_valid <= fab_in_valid;
            south_valid <= north_valid;
        end
    end

    assign fab_out_data = south_data;
    assign fab_out_valid = south_valid;

endmodule
