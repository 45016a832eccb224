//------------------------------------------------------------------------------
// srt_merge.v  Eight-way merge tree and merge FIFO
//------------------------------------------------------------------------------
module srt_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [7:0]   run_valid,
    output reg  [7:0]   run_ready,
    input  wire [639:0] run_key,
    input  wire [71:0]  run_slot,
    input  wire [7:0]   run_last,
    input  wire [7:0]   run_empty,

    input  wire         mask_valid,
    output reg          mask_ready,
    input  wire [7:0]   mask,

    output wire         mf_valid,
    input  wire         mf_ready,
    output wire [79:0]  mf_key,
    output wire [8:0]   mf_slot,
    output wire         mf_last,

    output wire         merge_empty
);

    //--------------------------------------------------------------------------
    // Mask FIFO
    //--------------------------------------------------------------------------
    // Every leaf walks the run masks with its own pointer. An entry is freed
    // once all eight leaves have passed it.
    reg  [7:0] mask_entry [0:3];
    reg  [2:0] mask_write_pointer;
    reg  [2:0] mask_free_pointer;
    wire [7:0] leaf_at_free;

    wire       mask_push = mask_valid & mask_ready;
    wire       mask_free = (mask_free_pointer != mask_write_pointer) & ~|leaf_at_free;

    wire [2:0] mask_write_pointer_next = mask_write_pointer + {2'd0, mask_push};
    wire [2:0] mask_free_pointer_next  = mask_free_pointer + {2'd0, mask_free};
    wire [2:0] mask_count_next         = mask_write_pointer_next - mask_free_pointer_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            mask_write_pointer <= 3'd0;
            mask_free_pointer  <= 3'd0;
            mask_ready         <= 1'b0;
        end else begin
            mask_write_pointer <= mask_write_pointer_next;
            mask_free_pointer  <= mask_free_pointer_next;
            mask_ready         <= (mask_count_next != 3'd4);
        end
    end

    always @(posedge clk) begin
        if (mask_push)
            mask_entry[mask_write_pointer[1:0]] <= mask;
    end

    //--------------------------------------------------------------------------
    // Leaves
    //--------------------------------------------------------------------------
    // A tile outside the run's mask gets an empty end made up at its leaf, so
    // every node sees both sides end every run.
    wire [7:0]   leaf_valid;
    wire [7:0]   leaf_ready;
    wire [639:0] leaf_key;
    wire [71:0]  leaf_slot;
    wire [7:0]   leaf_last;
    wire [7:0]   leaf_empty;

    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_leaf
            reg  [2:0]  pointer;
            reg         main_valid;
            reg  [79:0] main_key;
            reg  [8:0]  main_slot;
            reg         main_last;
            reg         main_empty;
            reg         skid_valid;
            reg  [79:0] skid_key;
            reg  [8:0]  skid_slot;
            reg         skid_last;
            reg         skid_empty;

            wire        has_entry = (pointer != mask_write_pointer);
            wire        member    = mask_entry[pointer[1:0]][t];

            wire        made_end  = has_entry & ~member & ~skid_valid;
            wire        take      = run_valid[t] & run_ready[t];
            wire        take_end  = take & (run_last[t] | run_empty[t]);
            wire        advance   = made_end | take_end;
            wire        push      = made_end | take;
            wire        in_last   = made_end | run_last[t];
            wire        in_empty  = made_end | run_empty[t];

            wire        main_free       = ~main_valid | leaf_ready[t];
            wire        skid_valid_next = ~main_free & (skid_valid | push);

            assign leaf_at_free[t] = (pointer == mask_free_pointer);

            // Membership for the next cycle, at this entry and at the one after
            // it. An entry written this cycle is taken from the mask input.
            wire [2:0]  pointer_after = pointer + 3'd1;
            wire        member_here   = (pointer == mask_write_pointer) ? mask[t]
                                      : mask_entry[pointer[1:0]][t];
            wire        member_after  = (pointer_after == mask_write_pointer) ? mask[t]
                                      : mask_entry[pointer_after[1:0]][t];
            wire        ready_here    = (pointer != mask_write_pointer_next) & member_here;
            wire        ready_after   = (pointer_after != mask_write_pointer_next) & member_after;

            // Pointer and handshake
            always @(posedge clk) begin
                if (!rst_n) begin
                    pointer      <= 3'd0;
                    main_valid   <= 1'b0;
                    skid_valid   <= 1'b0;
                    run_ready[t] <= 1'b0;
                end else begin
                    pointer      <= pointer + {2'd0, advance};
                    if (main_free)
                        main_valid <= skid_valid | push;
                    skid_valid   <= skid_valid_next;
                    run_ready[t] <= (advance ? ready_after : ready_here) & ~skid_valid_next;
                end
            end

            // Leaf skid buffer
            // Data loads do not wait for run_valid, which arrives late from
            // the tile. A load into a register that stays empty is harmless.
            always @(posedge clk) begin
                if (main_free & skid_valid) begin
                    main_key   <= skid_key;
                    main_slot  <= skid_slot;
                    main_last  <= skid_last;
                    main_empty <= skid_empty;
                end else if (main_free) begin
                    main_key   <= run_key[80*t +: 80];
                    main_slot  <= run_slot[9*t +: 9];
                    main_last  <= in_last;
                    main_empty <= in_empty;
                end
            end

            // The skid is read only once it is valid, so it loads on every
            // push while empty. That keeps the node's key compare, which
            // decides leaf_ready, off the gate enable.
            wire skid_clk;

            srt_clock_gate u_skid_gate (
                .clk         (clk),
                .enable      (~skid_valid & push),
                .test_enable (scan_en),
                .gated_clk   (skid_clk)
            );

            always @(posedge skid_clk) begin
                skid_key   <= run_key[80*t +: 80];
                skid_slot  <= run_slot[9*t +: 9];
                skid_last  <= in_last;
                skid_empty <= in_empty;
            end

            assign leaf_valid[t]         = main_valid;
            assign leaf_key[80*t +: 80]  = main_key;
            assign leaf_slot[9*t +: 9]   = main_slot;
            assign leaf_last[t]          = main_last;
            assign leaf_empty[t]         = main_empty;
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Tree
    //--------------------------------------------------------------------------
    // Nodes 0 to 3 merge leaf pairs, nodes 4 and 5 merge node pairs and node 6
    // is the root. Input A of every node holds the lower tiles.
    wire [6:0]   node_valid;
    wire [6:0]   node_ready;
    wire [559:0] node_key;
    wire [62:0]  node_slot;
    wire [6:0]   node_last;
    wire [6:0]   node_empty;

    wire [13:0]  source_valid = {node_valid[5:0], leaf_valid};
    wire [1119:0] source_key  = {node_key[479:0], leaf_key};
    wire [125:0] source_slot  = {node_slot[53:0], leaf_slot};
    wire [13:0]  source_last  = {node_last[5:0], leaf_last};
    wire [13:0]  source_empty = {node_empty[5:0], leaf_empty};
    wire [13:0]  source_ready;

    assign leaf_ready = source_ready[7:0];
    assign node_ready[5:0] = source_ready[13:8];

    genvar n;
    generate
        for (n = 0; n < 7; n = n + 1) begin : g_node
            srt_merge_node #(
                .SKID_ON_EMIT (n < 6)
            ) u_node (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .a_valid   (source_valid[2*n]),
                .a_ready   (source_ready[2*n]),
                .a_key     (source_key[80*(2*n) +: 80]),
                .a_slot    (source_slot[9*(2*n) +: 9]),
                .a_last    (source_last[2*n]),
                .a_empty   (source_empty[2*n]),
                .b_valid   (source_valid[2*n+1]),
                .b_ready   (source_ready[2*n+1]),
                .b_key     (source_key[80*(2*n+1) +: 80]),
                .b_slot    (source_slot[9*(2*n+1) +: 9]),
                .b_last    (source_last[2*n+1]),
                .b_empty   (source_empty[2*n+1]),
                .out_valid (node_valid[n]),
                .out_ready (node_ready[n]),
                .out_key   (node_key[80*n +: 80]),
                .out_slot  (node_slot[9*n +: 9]),
                .out_last  (node_last[n]),
                .out_empty (node_empty[n])
            );
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Merge FIFO
    //--------------------------------------------------------------------------
    // An empty end at the root would mean a run with no record, which carries
    // nothing to the packer, so it is dropped.
    wire        root_valid = node_valid[6];
    wire        root_empty = node_empty[6];
    wire        fifo_ready;
    wire [89:0] fifo_out;

    assign node_ready[6] = fifo_ready | root_empty;

    srt_merge_fifo #(
        .WIDTH (90)
    ) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (root_valid & ~root_empty),
        .in_ready  (fifo_ready),
        .in_data   ({node_key[559:480], node_slot[62:54], node_last[6]}),
        .out_valid (mf_valid),
        .out_ready (mf_ready),
        .out_data  (fifo_out)
    );

    assign mf_key  = fifo_out[89:10];
    assign mf_slot = fifo_out[9:1];
    assign mf_last = fifo_out[0];

    // Status
    assign merge_empty = (mask_write_pointer == mask_free_pointer)
                       & ~|leaf_valid
                       & ~|node_valid
                       & ~mf_valid;

endmodule
