//------------------------------------------------------------------------------
// merge_flow.sv  Proof wrappers: a run flows through the merge without gaps
//------------------------------------------------------------------------------
// Each stream below obeys one rule. An offered element holds with its end
// flags until it is taken, and after an element that does not end its run is
// taken, the next one is offered in the following cycle. Each wrapper assumes
// the rule at its inputs and proves it at its outputs, with every ready
// left free. The rule's registers sample only outside reset, as the merge
// and the packer share the core reset. PAUSE lets side A of a node pause
// inside a run, which must fail the node's proof.

//------------------------------------------------------------------------------
// Leaves, from the tiles' run ports
//------------------------------------------------------------------------------
module leaf_flow_check (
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

    // The script cuts leaf_ready free of the tree
    wire [7:0] leaf_valid = u_merge.leaf_valid;
    wire [7:0] leaf_ready = u_merge.leaf_ready;
    wire [7:0] leaf_last  = u_merge.leaf_last;
    wire [7:0] leaf_empty = u_merge.leaf_empty;

    reg       started   = 1'b0;
    reg       mask_wait = 1'b0;
    reg [7:0] mask_held;
    reg [7:0] tile_wait = 8'd0;
    reg [7:0] tile_more = 8'd0;
    reg [7:0] tile_last;
    reg [7:0] tile_empty;
    reg [7:0] leaf_wait = 8'd0;
    reg [7:0] leaf_more = 8'd0;
    reg [7:0] leaf_last_held;
    reg [7:0] leaf_empty_held;

    always @(posedge clk) begin
        started         <= 1'b1;
        mask_wait       <= rst_n & mask_valid & ~mask_ready;
        mask_held       <= mask;
        tile_wait       <= {8{rst_n}} & run_valid & ~run_ready;
        tile_more       <= {8{rst_n}} & run_valid & run_ready & ~run_last;
        tile_last       <= run_last;
        tile_empty      <= run_empty;
        leaf_wait       <= {8{rst_n}} & leaf_valid & ~leaf_ready;
        leaf_more       <= {8{rst_n}} & leaf_valid & leaf_ready & ~leaf_last;
        leaf_last_held  <= leaf_last;
        leaf_empty_held <= leaf_empty;
    end

    always @(*) begin
        if (!started)
            assume (!rst_n);
        if (mask_wait)
            assume (mask_valid & (mask == mask_held));
        for (int t = 0; t < 8; t++) begin
            assume (!run_empty[t] | run_last[t]);
            if (tile_wait[t])
                assume (run_valid[t] & (run_last[t] == tile_last[t]) & (run_empty[t] == tile_empty[t]));
            if (tile_more[t])
                assume (run_valid[t]);
        end
    end

    always @(*)
        if (started)
            for (int t = 0; t < 8; t++) begin
                if (leaf_wait[t])
                    assert (leaf_valid[t] & (leaf_last[t] == leaf_last_held[t])
                            & (leaf_empty[t] == leaf_empty_held[t]));
                if (leaf_more[t])
                    assert (leaf_valid[t]);
                assert (!leaf_valid[t] | !leaf_empty[t] | leaf_last[t]);
            end

`ifdef REACH
    always @(*)
        if (started)
            cover (leaf_more[0] & leaf_more[7]);
`endif
endmodule

//------------------------------------------------------------------------------
// Node, on any pair of leaves or nodes
//------------------------------------------------------------------------------
// The script cuts the key compare free, so the proof holds for any keys.
// SKID_ON_EMIT is 0 for the root, whose skid loads only on a held output.
module node_flow_check #(
    parameter SKID_ON_EMIT = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        a_valid,
    input  wire [79:0] a_key,
    input  wire [8:0]  a_slot,
    input  wire        a_last,
    input  wire        a_empty,
    input  wire        b_valid,
    input  wire [79:0] b_key,
    input  wire [8:0]  b_slot,
    input  wire        b_last,
    input  wire        b_empty,
    input  wire        out_ready
);
    wire        a_ready;
    wire        b_ready;
    wire        out_valid;
    wire [79:0] out_key;
    wire [8:0]  out_slot;
    wire        out_last;
    wire        out_empty;
    wire        scan_en = 1'b0;

    srt_merge_node #(
        .SKID_ON_EMIT (SKID_ON_EMIT)
    ) u_node (.*);

    reg started  = 1'b0;
    reg a_wait   = 1'b0;
    reg b_wait   = 1'b0;
    reg out_wait = 1'b0;
    reg a_more   = 1'b0;
    reg b_more   = 1'b0;
    reg out_more = 1'b0;
    reg a_last_held;
    reg a_empty_held;
    reg b_last_held;
    reg b_empty_held;
    reg out_last_held;
    reg out_empty_held;

    always @(posedge clk) begin
        started        <= 1'b1;
        a_wait         <= rst_n & a_valid & ~a_ready;
        b_wait         <= rst_n & b_valid & ~b_ready;
        out_wait       <= rst_n & out_valid & ~out_ready;
        a_more         <= rst_n & a_valid & a_ready & ~a_last;
        b_more         <= rst_n & b_valid & b_ready & ~b_last;
        out_more       <= rst_n & out_valid & out_ready & ~out_last;
        a_last_held    <= a_last;
        a_empty_held   <= a_empty;
        b_last_held    <= b_last;
        b_empty_held   <= b_empty;
        out_last_held  <= out_last;
        out_empty_held <= out_empty;
    end

    always @(*) begin
        if (!started)
            assume (!rst_n);
        assume (!a_empty | a_last);
        assume (!b_empty | b_last);
        if (a_wait)
            assume (a_valid & (a_last == a_last_held) & (a_empty == a_empty_held));
        if (b_wait)
            assume (b_valid & (b_last == b_last_held) & (b_empty == b_empty_held));
`ifndef PAUSE
        if (a_more)
            assume (a_valid);
`endif
        if (b_more)
            assume (b_valid);
    end

    always @(*)
        if (started) begin
            if (out_wait)
                assert (out_valid & (out_last == out_last_held) & (out_empty == out_empty_held));
            if (out_more)
                assert (out_valid);
            assert (!out_valid | !out_empty | out_last);
        end

`ifdef REACH
    always @(*)
        if (started)
            cover (out_more & a_more);
`endif
endmodule

//------------------------------------------------------------------------------
// Merge FIFO, from the root
//------------------------------------------------------------------------------
// The root never offers an empty end, as the root's own proof shows, so the
// FIFO input is the root's output and bit 0 of its data is the last flag.
module fifo_flow_check (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [89:0] in_data,
    input  wire        out_ready
);
    wire        in_ready;
    wire        out_valid;
    wire [89:0] out_data;
    wire        scan_en = 1'b0;

    srt_merge_fifo #(
        .WIDTH (90)
    ) u_fifo (.*);

    wire in_last  = in_data[0];
    wire out_last = out_data[0];

    reg started  = 1'b0;
    reg in_wait  = 1'b0;
    reg out_wait = 1'b0;
    reg in_more  = 1'b0;
    reg out_more = 1'b0;
    reg in_last_held;
    reg out_last_held;

    always @(posedge clk) begin
        started       <= 1'b1;
        in_wait       <= rst_n & in_valid & ~in_ready;
        out_wait      <= rst_n & out_valid & ~out_ready;
        in_more       <= rst_n & in_valid & in_ready & ~in_last;
        out_more      <= rst_n & out_valid & out_ready & ~out_last;
        in_last_held  <= in_last;
        out_last_held <= out_last;
    end

    always @(*) begin
        if (!started)
            assume (!rst_n);
        if (in_wait)
            assume (in_valid & (in_last == in_last_held));
        if (in_more)
            assume (in_valid);
    end

    always @(*)
        if (started) begin
            if (out_wait)
                assert (out_valid & (out_last == out_last_held));
            if (out_more)
                assert (out_valid);
        end

`ifdef REACH
    always @(*)
        if (started)
            cover (out_more & in_more);
`endif
endmodule
