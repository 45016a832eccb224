//------------------------------------------------------------------------------
// srt_merge_fifo.v  Sixteen-entry merge FIFO with registered head
//------------------------------------------------------------------------------
module srt_merge_fifo #(
    parameter WIDTH = 90
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    // The head register is one of the sixteen entries, so the store holds
    // fifteen. The head is refilled whenever it is free, which means the
    // store is empty whenever the head is.
    localparam STORE_LAST = 4'd14;

    wire [WIDTH-1:0] store [0:14];
    reg [3:0]       store_count;
    reg [3:0]       write_pointer;
    reg [3:0]       read_pointer;

    wire       push        = in_valid & in_ready;
    wire       head_free   = ~out_valid | out_ready;
    wire       store_read  = head_free & (store_count != 4'd0);
    wire       head_bypass = head_free & (store_count == 4'd0) & push;
    wire       store_write = push & ~head_bypass;

    wire [3:0] store_count_next = store_count + {3'd0, store_write} - {3'd0, store_read};
    wire       head_valid_next  = head_free ? (store_read | head_bypass) : 1'b1;

    // Counters
    always @(posedge clk) begin
        if (!rst_n) begin
            store_count   <= 4'd0;
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            out_valid     <= 1'b0;
            in_ready      <= 1'b0;
        end else begin
            store_count <= store_count_next;
            out_valid   <= head_valid_next;
            in_ready    <= ({1'b0, store_count_next} + {4'd0, head_valid_next}) != 5'd16;
            if (store_write)
                write_pointer <= (write_pointer == STORE_LAST) ? 4'd0 : write_pointer + 4'd1;
            if (store_read)
                read_pointer <= (read_pointer == STORE_LAST) ? 4'd0 : read_pointer + 4'd1;
        end
    end

    // Store and head
    // Every push writes the free entry at the write pointer, so mf_ready
    // stays off the store enables. Only a store write moves the pointer.
    // Each entry has a clock gate of its own, open only for its write.
    genvar entry;
    generate
        for (entry = 0; entry <= STORE_LAST; entry = entry + 1) begin : g_store
            wire             entry_clk;
            reg  [WIDTH-1:0] data;

            srt_clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (write_pointer == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                data <= in_data;

            assign store[entry] = data;
        end
    endgenerate

    always @(posedge clk) begin
        if (head_free)
            out_data <= (store_count != 4'd0) ? store[read_pointer] : in_data;
    end

endmodule
