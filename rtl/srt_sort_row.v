//------------------------------------------------------------------------------
// srt_sort_row.v  Insertion row of one sort tile
//------------------------------------------------------------------------------
module srt_sort_row #(
    parameter CELLS_PER_ROW = 26
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        compare_enable,
    input  wire        compare_first,
    input  wire [8:0]  byte_select,
    input  wire [7:0]  compare_byte,
    input  wire        insert,
    input  wire [79:0] insert_key,
    input  wire [8:0]  insert_slot,

    input  wire        unload_mode,
    input  wire        pop,

    output wire        head_valid,
    output wire [79:0] head_key,
    output wire [8:0]  head_slot,
    output wire        next_valid
);

    localparam N = CELLS_PER_ROW;

    localparam [1:0] EQUAL   = 2'b00;
    localparam [1:0] LESS    = 2'b01;
    localparam [1:0] GREATER = 2'b10;

    // Cell contents, flattened for the neighbour connections
    wire [N-1:0]    valid;
    wire [80*N-1:0] key;
    wire [9*N-1:0]  slot;

    wire [N-1:0]    greater;
    wire [N-1:0]    load;
    wire [N-1:0]    cell_clk;
    wire            state_clk;

    // Compare state clock
    srt_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (compare_enable),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    genvar i;
    generate
        for (i = 0; i < N; i = i + 1) begin : g_cell

            reg        cell_valid;
            reg [79:0] cell_key;
            reg [8:0]  cell_slot;
            reg [1:0]  state;

            assign valid[i]          = cell_valid;
            assign key[80*i +: 80]   = cell_key;
            assign slot[9*i +: 9]    = cell_slot;

            // Stored byte for compare cycles 0 to 8
            wire [7:0] stored_byte =
                  ({8{byte_select[0]}} & cell_key[79:72])
                | ({8{byte_select[1]}} & cell_key[71:64])
                | ({8{byte_select[2]}} & cell_key[63:56])
                | ({8{byte_select[3]}} & cell_key[55:48])
                | ({8{byte_select[4]}} & cell_key[47:40])
                | ({8{byte_select[5]}} & cell_key[39:32])
                | ({8{byte_select[6]}} & cell_key[31:24])
                | ({8{byte_select[7]}} & cell_key[23:16])
                | ({8{byte_select[8]}} & cell_key[15:8]);

            wire [1:0] base_state = compare_first ? EQUAL : state;

            always @(posedge state_clk) begin
                if (base_state != EQUAL)
                    state <= base_state;
                else if (stored_byte > compare_byte)
                    state <= GREATER;
                else if (stored_byte < compare_byte)
                    state <= LESS;
                else
                    state <= EQUAL;
            end

            // Insertion decision
            // The last byte has its own comparator so that the byte select
            // mux stays off the one-cycle insertion path.
            assign greater[i] = ~cell_valid
                              | (state == GREATER)
                              | ((state == EQUAL) & (cell_key[7:0] > compare_byte));

            wire lower_greater;
            wire lower_valid;
            if (i == 0) begin : g_head
                assign lower_greater = 1'b0;
                assign lower_valid   = 1'b0;
            end else begin : g_body
                assign lower_greater = greater[i-1];
                assign lower_valid   = valid[i-1];
            end

            // An empty cell above another empty cell would only reload empty
            // contents, so its clock stays off.
            assign load[i] = insert & greater[i] & (~lower_greater | lower_valid);

            // Next contents
            wire        upper_valid;
            wire [79:0] upper_key;
            wire [8:0]  upper_slot;
            wire [79:0] lower_key;
            wire [8:0]  lower_slot;
            if (i == N - 1) begin : g_tail
                assign upper_valid = 1'b0;
                assign upper_key   = 80'd0;
                assign upper_slot  = 9'd0;
            end else begin : g_upper
                assign upper_valid = valid[i+1];
                assign upper_key   = key[80*(i+1) +: 80];
                assign upper_slot  = slot[9*(i+1) +: 9];
            end
            if (i == 0) begin : g_first
                assign lower_key  = insert_key;
                assign lower_slot = insert_slot;
            end else begin : g_lower
                assign lower_key  = lower_greater ? key[80*(i-1) +: 80] : insert_key;
                assign lower_slot = lower_greater ? slot[9*(i-1) +: 9] : insert_slot;
            end

            // Cell clock
            srt_clock_gate u_cell_gate (
                .clk         (clk),
                .enable      (load[i] | (pop & cell_valid) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (cell_clk[i])
            );

            always @(posedge cell_clk[i]) begin
                if (!rst_n)
                    cell_valid <= 1'b0;
                else if (unload_mode)
                    cell_valid <= upper_valid;
                else
                    cell_valid <= 1'b1;
            end

            always @(posedge cell_clk[i]) begin
                if (unload_mode) begin
                    cell_key  <= upper_key;
                    cell_slot <= upper_slot;
                end else begin
                    cell_key  <= lower_key;
                    cell_slot <= lower_slot;
                end
            end

        end
    endgenerate

    // Head of row
    assign head_valid = valid[0];
    assign head_key   = key[79:0];
    assign head_slot  = slot[8:0];
    assign next_valid = valid[1];

endmodule
