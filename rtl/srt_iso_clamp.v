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

    wire pass = ~iso_en;
    wire scan_pass = ~iso_en | scan_en;

    // Each tile output meets one kit AND cell, so that synthesis cannot fold
    // a clamp into other gates and put an inverter on a powered-down output
    wire [108:0] tile_side = {tile_scan_out, tile_run_empty, tile_run_last, tile_run_slot,
                              tile_run_key, tile_run_valid, tile_key_ready};
    wire [108:0] enables   = {{16{scan_pass}}, {93{pass}}};
    wire [108:0] clamped;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 109; bit_index = bit_index + 1) begin : g_and
            AND2x2_ASAP7_75t_R u_and (
                .A (tile_side[bit_index]),
                .B (enables[bit_index]),
                .Y (clamped[bit_index])
            );
        end
    endgenerate

    assign {scan_out, run_empty, run_last, run_slot, run_key, run_valid, key_ready} = clamped;

endmodule
