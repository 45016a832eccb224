//------------------------------------------------------------------------------
// srt_slot_alloc.v  Run buffer free map and slot allocator
//------------------------------------------------------------------------------
module srt_slot_alloc (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       read_valid,
    input  wire       read_bank,
    output wire       write_bank,
    output wire       write_ok,

    input  wire       alloc_valid,
    output wire [8:0] alloc_slot,

    input  wire       free_valid,
    input  wire [8:0] free_slot,

    output reg  [9:0] slots_used
);

    genvar bank;
    genvar group;
    genvar bit_index;

    //--------------------------------------------------------------------------
    // Bank choice
    //--------------------------------------------------------------------------
    // A write avoids the bank being read. With no read it takes the bank with
    // more free slots, bank 0 on a tie. That bank has a free slot whenever
    // either bank has one, so write_ok needs no count compare.
    reg        bank1_ahead;
    wire [8:0] free_count [0:1];
    wire [1:0] next_ok;
    wire [7:0] next_word [0:1];
    wire [1:0] take;
    wire [1:0] give;

    assign write_bank = read_valid ? ~read_bank : bank1_ahead;
    assign write_ok = read_valid ? next_ok[~read_bank] : |next_ok;
    assign alloc_slot = {write_bank, next_word[write_bank]};

    // bank1_ahead is registered for the counts after this cycle's take and
    // give. Each possible change of the count difference is compared early,
    // and the late take and give only select the result.
    wire [9:0] difference = {1'b0, free_count[1]} - {1'b0, free_count[0]};
    wire [4:0] ahead_after;

    assign ahead_after[0] = $signed(difference) > 10'sd2;
    assign ahead_after[1] = $signed(difference) > 10'sd1;
    assign ahead_after[2] = $signed(difference) > 10'sd0;
    assign ahead_after[3] = $signed(difference) > -10'sd1;
    assign ahead_after[4] = $signed(difference) > -10'sd2;

    wire [2:0] change_index = 3'd2 + {2'd0, give[1]} + {2'd0, take[0]} - {2'd0, take[1]} - {2'd0, give[0]};

    always @(posedge clk) begin
        if (!rst_n)
            bank1_ahead <= 1'b0;
        else
            bank1_ahead <= ahead_after[change_index];
    end

    //--------------------------------------------------------------------------
    // Per bank free map and next free word
    //--------------------------------------------------------------------------
    // The next free word (word, word_ok) is held in a register so that a slot
    // can be taken every cycle. spare_map holds the other free words, so the
    // search for the following word starts straight from registers. A word
    // freed while the bank has no spare word becomes the next word at once,
    // which keeps word_ok set exactly when the bank has a free slot.
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            localparam [0:0] BANK = (bank == 1) ? 1'b1 : 1'b0;

            reg  [255:0] spare_map;
            reg  [8:0]   count;
            reg  [7:0]   word;
            reg          word_ok;

            assign take[bank] = alloc_valid & (write_bank == BANK);
            assign give[bank] = free_valid & (free_slot[8] == BANK);

            wire refill = take[bank] | ~word_ok;
            wire [255:0] given_select = give[bank] ? (256'd1 << free_slot[7:0]) : 256'd0;

            // First spare word, in 16 groups of 16
            wire [15:0]  group_any;
            wire [15:0]  group_first;
            wire [255:0] first_select;
            wire [63:0]  group_offset;

            for (group = 0; group < 16; group = group + 1) begin : g_group
                wire [15:0] group_bits = spare_map[16*group +: 16];
                wire [15:0] bit_first;

                assign group_any[group] = |group_bits;

                if (group == 0) begin : g_lowest
                    assign group_first[group] = group_any[group];
                end
                else begin : g_higher
                    assign group_first[group] = group_any[group] & ~|group_any[group-1:0];
                end

                for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_bit
                    if (bit_index == 0) begin : g_lowest
                        assign bit_first[bit_index] = group_bits[bit_index];
                    end
                    else begin : g_higher
                        assign bit_first[bit_index] = group_bits[bit_index] & ~|group_bits[bit_index-1:0];
                    end
                end

                assign first_select[16*group +: 16] = bit_first & {16{group_first[group]}};
                assign group_offset[4*group +: 4] = {|(bit_first & 16'hff00), |(bit_first & 16'hf0f0),
                                                     |(bit_first & 16'hcccc), |(bit_first & 16'haaaa)};
            end

            reg [3:0] first_group;
            reg [3:0] first_offset;
            integer   g;

            always @(*) begin
                first_group = 4'd0;
                first_offset = 4'd0;
                for (g = 0; g < 16; g = g + 1) begin
                    first_group = first_group | ({4{group_first[g]}} & g[3:0]);
                    first_offset = first_offset | ({4{group_first[g]}} & group_offset[4*g +: 4]);
                end
            end

            wire spare_found = |group_any;

            // Count steps are formed early, so take and give only select one
            wire [8:0] count_up = count + 9'd1;
            wire [8:0] count_down = count - 9'd1;
            wire [8:0] count_next = (give[bank] == take[bank]) ? count : give[bank] ? count_up : count_down;

            always @(posedge clk) begin
                if (!rst_n) begin
                    spare_map <= {{255{1'b1}}, 1'b0};
                    count <= 9'd256;
                    word <= 8'd0;
                    word_ok <= 1'b1;
                end
                else begin
                    count <= count_next;
                    if (refill & spare_found) begin
                        spare_map <= (spare_map & ~first_select) | given_select;
                        word <= {first_group, first_offset};
                        word_ok <= 1'b1;
                    end
                    else if (refill) begin
                        word <= free_slot[7:0];
                        word_ok <= give[bank];
                    end
                    else
                        spare_map <= spare_map | given_select;
                end
            end

            assign free_count[bank] = count;
            assign next_ok[bank] = word_ok;
            assign next_word[bank] = word;
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Slots in use
    //--------------------------------------------------------------------------
    wire [9:0] used_up = slots_used + 10'd1;
    wire [9:0] used_down = slots_used - 10'd1;

    always @(posedge clk) begin
        if (!rst_n)
            slots_used <= 10'd0;
        else if (alloc_valid != free_valid)
            slots_used <= alloc_valid ? used_up : used_down;
    end

endmodule
