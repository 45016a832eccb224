//------------------------------------------------------------------------------
// srt_merge_node.v  Two-way merge node with output skid buffer
//------------------------------------------------------------------------------
module srt_merge_node #(
    parameter SKID_ON_EMIT = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        a_valid,
    output wire        a_ready,
    input  wire [79:0] a_key,
    input  wire [8:0]  a_slot,
    input  wire        a_last,
    input  wire        a_empty,

    input  wire        b_valid,
    output wire        b_ready,
    input  wire [79:0] b_key,
    input  wire [8:0]  b_slot,
    input  wire        b_last,
    input  wire        b_empty,

    output reg         out_valid,
    input  wire        out_ready,
    output reg  [79:0] out_key,
    output reg  [8:0]  out_slot,
    output reg         out_last,
    output reg         out_empty
);

    // Side A carries the lower tiles, so it wins a tie.
    // A side is done once its last record or empty end of the current run
    // has passed. Its next element then belongs to the next run and waits.
    reg         a_done;
    reg         b_done;
    reg         skid_valid;
    reg  [79:0] skid_key;
    reg  [8:0]  skid_slot;
    reg         skid_last;
    reg         skid_empty;

    //--------------------------------------------------------------------------
    // Decision
    //--------------------------------------------------------------------------
    wire        neither_done = ~a_done & ~b_done;
    wire        a_first      = (a_key <= b_key);

    wire        inputs_ready = a_done ? b_valid
                             : b_done ? a_valid
                             : (a_valid & b_valid);
    wire        emit         = inputs_ready & ~skid_valid;

    wire        select_a     = b_done
                             | (~a_done & (a_empty ? b_empty : (b_empty | a_first)));

    wire        take_a       = b_done | (neither_done & (a_empty | b_empty | a_first));
    wire        take_b       = a_done | (neither_done & (a_empty | b_empty | ~a_first));

    assign a_ready = emit & take_a;
    assign b_ready = emit & take_b;

    // Last of the run once both sides are known to end with this element
    wire        new_last  = (a_done | (neither_done & a_empty)) ? b_last
                          : (b_done | (neither_done & b_empty)) ? a_last
                          : 1'b0;
    wire        new_empty = neither_done & a_empty & b_empty;
    wire [79:0] new_key   = select_a ? a_key : b_key;
    wire [8:0]  new_slot  = select_a ? a_slot : b_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            a_done <= 1'b0;
            b_done <= 1'b0;
        end else if (emit) begin
            if (new_last) begin
                a_done <= 1'b0;
                b_done <= 1'b0;
            end else if (neither_done) begin
                a_done <= (a_empty & ~b_empty) | (~a_empty & ~b_empty & a_first & a_last);
                b_done <= (b_empty & ~a_empty) | (~a_empty & ~b_empty & ~a_first & b_last);
            end
        end
    end

    //--------------------------------------------------------------------------
    // Skid buffer
    //--------------------------------------------------------------------------
    wire main_free = ~out_valid | out_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (main_free)
                out_valid <= skid_valid | emit;
            if (main_free)
                skid_valid <= 1'b0;
            else if (emit)
                skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (main_free & skid_valid) begin
            out_key   <= skid_key;
            out_slot  <= skid_slot;
            out_last  <= skid_last;
            out_empty <= skid_empty;
        end else if (main_free & emit) begin
            out_key   <= new_key;
            out_slot  <= new_slot;
            out_last  <= new_last;
            out_empty <= new_empty;
        end
    end

    // The skid is read only after a cycle in which the output was held, so
    // it can load on every emit. Below the root that keeps the next node's
    // key compare, which decides out_ready, off the gate enable.
    wire skid_load = SKID_ON_EMIT ? emit : (~main_free & emit);
    wire skid_clk;

    srt_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_key   <= new_key;
        skid_slot  <= new_slot;
        skid_last  <= new_last;
        skid_empty <= new_empty;
    end

endmodule
