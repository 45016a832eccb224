//------------------------------------------------------------------------------
// root_empty.sv  Proof wrappers: the merge root never holds an empty end
//------------------------------------------------------------------------------

//------------------------------------------------------------------------------
// Dealer and tile count
//------------------------------------------------------------------------------
// Every run mask holds tile 0, and tile 0 takes a key before each close.
// With CLOSE_TILE set to 1 the same claim is made for tile 1, which a run
// of one record leaves without a key, so that task must fail.
module deal_tile0_check (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         dtok_valid,
    input  wire         dtok_record,
    input  wire         dtok_close,
    input  wire         dtok_cfg,
    input  wire [3:0]   dtok_count,
    input  wire [79:0]  dtok_key,
    input  wire [8:0]   dtok_slot,
    input  wire [7:0]   key_ready,
    input  wire         mask_ready
);
`ifdef CLOSE_TILE
    localparam int TILE = `CLOSE_TILE;
`else
    localparam int TILE = 0;
`endif

    wire         dtok_ready;
    wire         cfg_valid;
    wire [3:0]   cfg_count;
    wire [3:0]   tile_count;
    wire [7:0]   run_length;
    wire         err_count;
    wire         status_clear;
    wire [7:0]   key_valid;
    wire [639:0] key_data;
    wire [71:0]  key_slot;
    wire [7:0]   key_close;
    wire         mask_valid;
    wire [7:0]   mask;
    wire         scan_en = 1'b0;

    srt_cfg u_cfg (.*);
    srt_key_deal u_key_deal (.*);

    reg  started  = 1'b0;
    reg  has_key  = 1'b0;
    wire taken    = key_valid[TILE] & key_ready[TILE];

    always @(posedge clk) begin
        started <= 1'b1;
        if (!rst_n)
            has_key <= 1'b0;
        else if (taken)
            has_key <= ~key_close[TILE];
    end

    always @(*)
        if (!started)
            assume (!rst_n);

    always @(*)
        if (started & rst_n) begin
            assert (!mask_valid | mask[0]);
            if (taken & key_close[TILE])
                assert (has_key);
        end
endmodule

//------------------------------------------------------------------------------
// Merge tree
//------------------------------------------------------------------------------
// From the dealer's proof and the tile's unload, tile 0 never ends a run
// with an empty end. Leaf 0, node 0, node 4 and the root then never hold
// one either. Without TILE0_ANY that rule is assumed, with it the proof must
// fail. REACH covers the root's skid buffer in use.
module root_empty_check (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [7:0]   run_valid,
    input  wire [639:0] run_key,
    input  wire [71:0]  run_slot,
    input  wire [7:0]   run_last,
    input  wire [7:0]   run_empty,
    input  wire         mask_valid,
    input  wire [7:0]   mask,
    input  wire         mf_ready
);
    wire [7:0]  run_ready;
    wire        mask_ready;
    wire        mf_valid;
    wire [79:0] mf_key;
    wire [8:0]  mf_slot;
    wire        mf_last;
    wire        merge_empty;
    wire        scan_en = 1'b0;

    srt_merge u_merge (.*);

    reg started = 1'b0;
    always @(posedge clk)
        started <= 1'b1;

    always @(*) begin
        if (!started)
            assume (!rst_n);
        assume (!mask_valid | mask[0]);
`ifndef TILE0_ANY
        assume (!(run_valid[0] & run_empty[0]));
`endif
    end

    // Induction helpers: leaf 0 inside the mask window, live masks hold tile 0
    wire [2:0] used        = u_merge.mask_write_pointer - u_merge.mask_free_pointer;
    wire [2:0] leaf0_ahead = u_merge.g_leaf[0].pointer - u_merge.mask_free_pointer;

    always @(*)
        if (started & rst_n) begin
            assert (used <= 3'd4);
            assert (leaf0_ahead <= used);
            for (int i = 0; i < 4; i++)
                if ({1'b0, 2'(i - u_merge.mask_free_pointer[1:0])} < used)
                    assert (u_merge.mask_entry[i][0]);
        end

    // No empty end on the path from leaf 0 to the root
    always @(*)
        if (started) begin
            assert (!(u_merge.g_leaf[0].main_valid & u_merge.g_leaf[0].main_empty));
            assert (!(u_merge.g_leaf[0].skid_valid & u_merge.g_leaf[0].skid_empty));
            assert (!(u_merge.g_node[0].u_node.out_valid & u_merge.g_node[0].u_node.out_empty));
            assert (!(u_merge.g_node[0].u_node.skid_valid & u_merge.g_node[0].u_node.skid_empty));
            assert (!(u_merge.g_node[4].u_node.out_valid & u_merge.g_node[4].u_node.out_empty));
            assert (!(u_merge.g_node[4].u_node.skid_valid & u_merge.g_node[4].u_node.skid_empty));
            assert (!(u_merge.g_node[6].u_node.out_valid & u_merge.g_node[6].u_node.out_empty));
            assert (!(u_merge.g_node[6].u_node.skid_valid & u_merge.g_node[6].u_node.skid_empty));
        end

`ifdef REACH
    always @(*)
        if (started & rst_n)
            cover (u_merge.g_node[6].u_node.skid_valid & u_merge.g_node[6].u_node.out_valid);
`endif
endmodule
