//------------------------------------------------------------------------------
// srt_cfg.v  Tile count register and run length
//------------------------------------------------------------------------------
module srt_cfg #(
    parameter CELLS_PER_ROW = 24
) (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       cfg_valid,
    input  wire [3:0] cfg_count,

    output reg  [3:0] tile_count,
    output reg  [7:0] run_length,
    output reg        err_count
);

    localparam [7:0] ROW_CELLS = CELLS_PER_ROW;

    wire legal = (cfg_count != 4'd0) & (cfg_count <= 4'd8);

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_count <= 4'd8;
            run_length <= 8'd8 * ROW_CELLS;
            err_count <= 1'b0;
        end
        else begin
            if (cfg_valid & legal) begin
                tile_count <= cfg_count;
                run_length <= {4'd0, cfg_count} * ROW_CELLS;
            end
            err_count <= cfg_valid & ~legal;
        end
    end

endmodule
