//------------------------------------------------------------------------------
// srt_tile.v  Sort tile with two insertion rows
//------------------------------------------------------------------------------
module srt_tile #(
    parameter CELLS_PER_ROW = 26
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out,

    input  wire        key_valid,
    output reg         key_ready,
    input  wire [79:0] key_data,
    input  wire [8:0]  key_slot,
    input  wire        key_close,

    output reg         run_valid,
    input  wire        run_ready,
    output reg  [79:0] run_key,
    output reg  [8:0]  run_slot,
    output reg         run_last,
    output reg         run_empty
);

    // Scan chains are stitched after synthesis
    assign scan_out = 16'd0;

    //--------------------------------------------------------------------------
    // Key FIFO
    //--------------------------------------------------------------------------
    reg  [1:0]  fifo_count;
    reg         write_pointer;
    reg         read_pointer;
    reg  [79:0] entry0_key;
    reg  [8:0]  entry0_slot;
    reg         entry0_close;
    reg  [79:0] entry1_key;
    reg  [8:0]  entry1_slot;
    reg         entry1_close;
    wire        entry0_clk;
    wire        entry1_clk;

    wire        fifo_push = key_valid & key_ready;
    wire        fifo_pop;
    wire [1:0]  fifo_count_next = fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            fifo_count    <= 2'd0;
            key_ready     <= 1'b0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
        end else begin
            fifo_count    <= fifo_count_next;
            key_ready     <= (fifo_count_next != 2'd2);
            write_pointer <= write_pointer ^ fifo_push;
            read_pointer  <= read_pointer ^ fifo_pop;
        end
    end

    srt_clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (fifo_push & ~write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
    );

    srt_clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (fifo_push & write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
    );

    always @(posedge entry0_clk) begin
        entry0_key   <= key_data;
        entry0_slot  <= key_slot;
        entry0_close <= key_close;
    end

    always @(posedge entry1_clk) begin
        entry1_key   <= key_data;
        entry1_slot  <= key_slot;
        entry1_close <= key_close;
    end

    wire        front_valid = (fifo_count != 2'd0);
    wire [79:0] front_key   = read_pointer ? entry1_key : entry0_key;
    wire [8:0]  front_slot  = read_pointer ? entry1_slot : entry0_slot;
    wire        front_close = read_pointer ? entry1_close : entry0_close;

    //--------------------------------------------------------------------------
    // Compare sequencer
    //--------------------------------------------------------------------------
    // One-hot step: bits 0 to 8 compare key bytes 0 to 8, bit 9 inserts.
    reg  [9:0]  step;
    reg         fill_row;
    reg         fill_closed;
    reg         unload_pending;

    wire        busy        = |step;
    wire        start_key   = ~busy & front_valid & ~front_close & ~fill_closed;
    wire        start_close = ~busy & front_valid & front_close & ~fill_closed;
    wire        swap        = fill_closed & ~unload_pending;
    wire        end_issue;

    assign fifo_pop = start_key | start_close;

    always @(posedge clk) begin
        if (!rst_n) begin
            step           <= 10'd0;
            fill_row       <= 1'b0;
            fill_closed    <= 1'b0;
            unload_pending <= 1'b0;
        end else begin
            step <= {step[8:0], start_key};

            if (swap)
                fill_row <= ~fill_row;

            if (start_close)
                fill_closed <= 1'b1;
            else if (swap)
                fill_closed <= 1'b0;

            if (swap)
                unload_pending <= 1'b1;
            else if (end_issue)
                unload_pending <= 1'b0;
        end
    end

    // Compare register
    // The key rotates one byte a compare cycle, so its top byte is always the
    // byte under compare. After nine turns one more turn restores the key,
    // which makes the insertion key plain wiring.
    reg  [79:0] compare_key;
    reg  [8:0]  compare_slot;
    wire        compare_clk;

    srt_clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (start_key | (|step[8:0])),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    always @(posedge compare_clk) begin
        if (start_key) begin
            compare_key  <= front_key;
            compare_slot <= front_slot;
        end else begin
            compare_key  <= {compare_key[71:0], compare_key[79:72]};
        end
    end

    wire [79:0] insert_key = {compare_key[71:0], compare_key[79:72]};

    //--------------------------------------------------------------------------
    // Rows
    //--------------------------------------------------------------------------
    wire        row_pop;
    wire [1:0]  row_head_valid;
    wire [1:0]  row_next_valid;
    wire [79:0] row_head_key  [0:1];
    wire [8:0]  row_head_slot [0:1];

    genvar r;
    generate
        for (r = 0; r < 2; r = r + 1) begin : g_row
            wire filling = (fill_row == r);

            srt_sort_row #(
                .CELLS_PER_ROW (CELLS_PER_ROW)
            ) u_row (
                .clk            (clk),
                .rst_n          (rst_n),
                .scan_en        (scan_en),
                .compare_enable (filling & (|step[8:0])),
                .compare_first  (step[0]),
                .byte_select    (step[8:0]),
                .compare_byte   (compare_key[79:72]),
                .insert         (filling & step[9]),
                .insert_key     (insert_key),
                .insert_slot    (compare_slot),
                .unload_mode    (~filling),
                .pop            (~filling & row_pop),
                .head_valid     (row_head_valid[r]),
                .head_key       (row_head_key[r]),
                .head_slot      (row_head_slot[r]),
                .next_valid     (row_next_valid[r])
            );
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Unload head register
    //--------------------------------------------------------------------------
    wire        unload_head_valid = row_head_valid[~fill_row];
    wire        unload_next_valid = row_next_valid[~fill_row];
    wire        head_load         = unload_pending & (~run_valid | run_ready);
    wire        head_clk;

    assign row_pop   = head_load & unload_head_valid;
    assign end_issue = head_load & ~(unload_head_valid & unload_next_valid);

    always @(posedge clk) begin
        if (!rst_n) begin
            run_valid <= 1'b0;
            run_last  <= 1'b0;
            run_empty <= 1'b0;
        end else begin
            run_valid <= head_load | (run_valid & ~run_ready);
            if (head_load) begin
                run_last  <= ~(unload_head_valid & unload_next_valid);
                run_empty <= ~unload_head_valid;
            end
        end
    end

    srt_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        run_key  <= row_head_key[~fill_row];
        run_slot <= row_head_slot[~fill_row];
    end

endmodule
