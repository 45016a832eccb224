//------------------------------------------------------------------------------
// srt_key_deal.v  Round-robin key dealer and run close
//------------------------------------------------------------------------------
module srt_key_deal (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         dtok_valid,
    output wire         dtok_ready,
    input  wire         dtok_record,
    input  wire         dtok_close,
    input  wire         dtok_cfg,
    input  wire [3:0]   dtok_count,
    input  wire [79:0]  dtok_key,
    input  wire [8:0]   dtok_slot,

    input  wire [3:0]   tile_count,
    input  wire [7:0]   run_length,
    output reg          cfg_valid,
    output reg  [3:0]   cfg_count,

    output reg  [7:0]   key_valid,
    input  wire [7:0]   key_ready,
    output wire [639:0] key_data,
    output wire [71:0]  key_slot,
    output reg  [7:0]   key_close,

    output reg          mask_valid,
    input  wire         mask_ready,
    output reg  [7:0]   mask
);

    genvar t;

    //--------------------------------------------------------------------------
    // Dealing state
    //--------------------------------------------------------------------------
    // run_position is the number within its run of the next record, from 1,
    // and run_full is registered as run_position == run_length.
    reg  [2:0] tile_index;
    reg  [7:0] run_position;
    reg        run_full;
    reg        run_started;
    reg  [7:0] close_pending;
    reg        cfg_settle;

    wire [7:0] register_empty = ~key_valid;
    wire [7:0] tile_active;

    generate
        for (t = 0; t < 8; t = t + 1) begin : g_active
            assign tile_active[t] = tile_count > t;
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Token acceptance
    //--------------------------------------------------------------------------
    // Only registers of this unit decide, because key_ready and mask_ready
    // arrive late. A key register is therefore refilled one cycle after its
    // transfer, which a tile taking a key every 11 cycles never notices.
    // Nothing is taken for two cycles after a configuration token, while
    // srt_cfg loads the count and run_full is compared with the new length.
    wire target_free = register_empty[tile_index] & ~close_pending[tile_index];
    wire closing = dtok_close | (dtok_record & run_full);
    wire close_now = closing & (dtok_record | run_started);
    wire close_room = (close_pending == 8'd0) & ~mask_valid;

    assign dtok_ready = ~cfg_valid & ~cfg_settle & (~dtok_record | target_free) & (~close_now | close_room);

    wire take = dtok_valid & dtok_ready;
    wire deal = take & dtok_record;
    wire close_fire = take & close_now;
    wire tile_wrap = {1'b0, tile_index} == tile_count - 4'd1;

    wire [7:0] position_next = close_fire ? 8'd1 : deal ? run_position + 8'd1 : run_position;

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_index <= 3'd0;
            run_position <= 8'd1;
            run_full <= 1'b0;
            run_started <= 1'b0;
        end
        else begin
            run_position <= position_next;
            run_full <= position_next == run_length;
            if (close_fire) begin
                tile_index <= 3'd0;
                run_started <= 1'b0;
            end
            else if (deal) begin
                tile_index <= tile_wrap ? 3'd0 : tile_index + 3'd1;
                run_started <= 1'b1;
            end
        end
    end

    //--------------------------------------------------------------------------
    // Key registers
    //--------------------------------------------------------------------------
    // A close enters a register of the run's tiles in the cycle of its token
    // if the register is empty or passing its key on, else it waits in
    // close_pending, so it always follows the tile's last key of the run.
    // key_ready is used here only, at the tile's own register.
    wire [7:0] load_key;
    wire [7:0] close_due = close_pending | ({8{close_fire}} & tile_active);
    wire [7:0] load_close = close_due & (register_empty | key_ready) & ~load_key;

    generate
        for (t = 0; t < 8; t = t + 1) begin : g_tile
            localparam [2:0] TILE = t;

            assign load_key[t] = deal & (tile_index == TILE);

            always @(posedge clk) begin
                if (!rst_n) begin
                    key_valid[t] <= 1'b0;
                    key_close[t] <= 1'b0;
                    close_pending[t] <= 1'b0;
                end
                else begin
                    key_valid[t] <= load_key[t] | load_close[t] | (key_valid[t] & ~key_ready[t]);
                    if (load_key[t] | load_close[t])
                        key_close[t] <= load_close[t];
                    close_pending[t] <= close_due[t] & ~load_close[t];
                end
            end

            wire key_clk;

            srt_clock_gate u_key_gate (
                .clk         (clk),
                .enable      (load_key[t]),
                .test_enable (scan_en),
                .gated_clk   (key_clk)
            );

            reg [79:0] key_word;
            reg [8:0]  slot_word;

            always @(posedge key_clk) begin
                key_word <= dtok_key;
                slot_word <= dtok_slot;
            end

            assign key_data[80*t +: 80] = key_word;
            assign key_slot[9*t +: 9] = slot_word;
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Run mask and configuration
    //--------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            mask_valid <= 1'b0;
            mask <= 8'd0;
        end
        else if (close_fire) begin
            mask_valid <= 1'b1;
            mask <= tile_active;
        end
        else if (mask_ready)
            mask_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_valid <= 1'b0;
            cfg_settle <= 1'b0;
            cfg_count <= 4'd0;
        end
        else begin
            cfg_valid <= take & dtok_cfg;
            cfg_settle <= cfg_valid;
            if (take & dtok_cfg)
                cfg_count <= dtok_count;
        end
    end

endmodule
