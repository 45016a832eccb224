//------------------------------------------------------------------------------
// srt_iso_clamp.v  Isolation clamps on the outputs of one tile
//------------------------------------------------------------------------------
module srt_iso_clamp (
    input  wire        iso_en,
    input  wire        scan_en,

    input  wire        tile_key_ready,
    input  wire        tile_run_valid,
    input  wire [79:0] tile_run_key,
    input  wire [8:0]  tile_run_slot,
    input  wire        tile_run_last,
    input  wire        tile_run_empty,
    input  wire [15:0] tile_scan_out,

    output wire        key_ready,
    output wire        run_valid,
    output wire [79:0] run_key,
    output wire [8:0]  run_slot,
    output wire        run_last,
    output wire        run_empty,
    output wire [15:0] scan_out
);

    // Shared enables, one AND gate per output bit
    wire pass = ~iso_en;
    wire scan_pass = ~iso_en | scan_en;

    assign key_ready = tile_key_ready & pass;
    assign run_valid = tile_run_valid & pass;
    assign run_key = tile_run_key & {80{pass}};
    assign run_slot = tile_run_slot & {9{pass}};
    assign run_last = tile_run_last & pass;
    assign run_empty = tile_run_empty & pass;
    assign scan_out = tile_scan_out & {16{scan_pass}};

endmodule
