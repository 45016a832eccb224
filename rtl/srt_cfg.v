//------------------------------------------------------------------------------
// srt_cfg.v  Tile count register and run length
//------------------------------------------------------------------------------
module srt_cfg #(
    parameter CELLS_PER_ROW = 26
) (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       cfg_valid,
    input  wire [3:0] cfg_count,

    output reg  [3:0] tile_count,
    output reg  [7:0] run_length,
    output reg        err_count,
    output wire       status_clear
);

    localparam [7:0] ROW_CELLS = CELLS_PER_ROW;

    wire legal = (cfg_count != 4'd0) & (cfg_count <= 4'd8);

    // Count 15 is no tile count but a clear of the sticky error flags
    assign status_clear = cfg_valid & (cfg_count == 4'd15);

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
            err_count <= cfg_valid & ~legal & ~status_clear;
        end
    end

endmodule
