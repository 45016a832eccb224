//------------------------------------------------------------------------------
// srt_out_pack.v  Payload read and output beat packer
//------------------------------------------------------------------------------
module srt_out_pack (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         mf_valid,
    output reg          mf_ready,
    input  wire [79:0]  mf_key,
    input  wire [8:0]   mf_slot,
    input  wire         mf_last,

    output reg          rd_valid,
    output reg  [8:0]   rd_slot,
    input  wire         rd_data_valid,
    input  wire [719:0] rd_data,

    output reg  [511:0] m_axis_tdata,
    output reg  [63:0]  m_axis_tkeep,
    output reg          m_axis_tlast,
    output reg          m_axis_tvalid,
    input  wire         m_axis_tready,

    output wire         pack_empty
);

    // Records held from the pop to the last beat. Six cover the round trip
    // of pop, payload read and credit return at 0.64 records a cycle.
    localparam DEPTH = 6;
    localparam [4:0] WORDS = 5'd25;

    //--------------------------------------------------------------------------
    // Pop and payload read
    //--------------------------------------------------------------------------
    wire pop = mf_valid & mf_ready;

    always @(posedge clk) begin
        if (!rst_n)
            rd_valid <= 1'b0;
        else
            rd_valid <= pop;
    end

    always @(posedge clk) begin
        if (pop)
            rd_slot <= mf_slot;
    end

    // Key bytes in record order, byte 0 (key[79:72]) in the lowest lane
    wire [79:0] key_lanes;

    genvar lane;
    generate
        for (lane = 0; lane < 10; lane = lane + 1) begin : g_key_lane
            assign key_lanes[8*lane +: 8] = mf_key[79-8*lane -: 8];
        end
    endgenerate

    // Key and last flag follow the read, so they meet the payload on return
    reg [79:0] key_stage0;
    reg [79:0] key_stage1;
    reg [79:0] key_stage2;
    reg [79:0] key_stage3;
    reg [3:0]  last_stage;

    always @(posedge clk) begin
        if (pop) begin
            key_stage0 <= key_lanes;
            last_stage[0] <= mf_last;
        end
        key_stage1 <= key_stage0;
        key_stage2 <= key_stage1;
        key_stage3 <= key_stage2;
        last_stage[3:1] <= last_stage[2:0];
    end

    wire         push = rd_data_valid;
    wire [799:0] incoming = {rd_data, key_stage3};
    wire         incoming_last = last_stage[3];

    //--------------------------------------------------------------------------
    // Record queue
    //--------------------------------------------------------------------------
    // Entry 0 is the head record, entry 1 the one that follows it
    wire [800*DEPTH-1:0] queue_data;
    wire [DEPTH-1:0]     queue_last;
    reg  [DEPTH-1:0]     queue_valid;
    reg  [4:0]           position;

    //--------------------------------------------------------------------------
    // Beat selection
    //--------------------------------------------------------------------------
    // position counts the 32-bit words of the head record already sent
    wire advance = ~m_axis_tvalid | m_axis_tready;
    wire head_valid = queue_valid[0];
    wire next_valid = queue_valid[1];
    wire head_last = queue_last[0];
    wire head_done = position >= 5'd9;
    wire ends_run = head_last & head_done;
    wire needs_next = ~head_last & (position > 5'd9);
    wire can_emit = head_valid & (~needs_next | next_valid);
    wire emit = advance & can_emit;
    wire retire = emit & head_done;

    // The next run starts on a new beat, so its bytes never join this one.
    // The shifter reads words 0 to 46 of the head and next records.
    wire [703:0]  next_part = head_last ? 704'd0 : queue_data[1503:800];
    wire [1503:0] window = {next_part, queue_data[799:0]};

    // Word shifter, one stage per bit of position
    wire [991:0] shift_16 = position[4] ? window[1503:512] : window[991:0];
    wire [735:0] shift_8 = position[3] ? shift_16[991:256] : shift_16[735:0];
    wire [607:0] shift_4 = position[2] ? shift_8[735:128] : shift_8[607:0];
    wire [543:0] shift_2 = position[1] ? shift_4[607:64] : shift_4[543:0];
    wire [511:0] beat_data = position[0] ? shift_2[543:32] : shift_2[511:0];

    // Keep of the last beat of a run, in words of the head left to send
    wire [4:0]  words_left = WORDS - position;
    wire [63:0] beat_keep;

    genvar word;
    generate
        for (word = 0; word < 16; word = word + 1) begin : g_keep_word
            assign beat_keep[4*word +: 4] = {4{~ends_run | (word < words_left)}};
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Output register
    //--------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n)
            m_axis_tvalid <= 1'b0;
        else if (advance)
            m_axis_tvalid <= can_emit;
    end

    always @(posedge clk) begin
        if (emit)
            m_axis_tdata <= beat_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tkeep <= 64'd0;
            m_axis_tlast <= 1'b0;
        end
        else if (emit) begin
            m_axis_tkeep <= beat_keep;
            m_axis_tlast <= ends_run;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            position <= 5'd0;
        else if (emit) begin
            if (!head_done)
                position <= position + 5'd16;
            else if (ends_run)
                position <= 5'd0;
            else
                position <= position - 5'd9;
        end
    end

    //--------------------------------------------------------------------------
    // Queue update
    //--------------------------------------------------------------------------
    // On a retire every entry moves one toward the head, and a returning
    // record lands behind the last valid one.
    wire [800*DEPTH-1:0] data_above = {800'd0, queue_data[800*DEPTH-1:800]};
    wire [DEPTH-1:0]     last_above = {1'b0, queue_last[DEPTH-1:1]};
    wire [DEPTH-1:0]     valid_above = {1'b0, queue_valid[DEPTH-1:1]};
    wire [DEPTH-1:0]     valid_below = {queue_valid[DEPTH-2:0], 1'b1};

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            reg [799:0] data;
            reg         last;

            wire land = retire ? push & queue_valid[entry] & ~valid_above[entry]
                               : push & ~queue_valid[entry] & valid_below[entry];

            always @(posedge clk) begin
                if (land) begin
                    data <= incoming;
                    last <= incoming_last;
                end
                else if (retire) begin
                    data <= data_above[800*entry +: 800];
                    last <= last_above[entry];
                end
            end

            assign queue_data[800*entry +: 800] = data;
            assign queue_last[entry] = last;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            queue_valid <= {DEPTH{1'b0}};
        else if (retire && !push)
            queue_valid <= {1'b0, queue_valid[DEPTH-1:1]};
        else if (push && !retire)
            queue_valid <= {queue_valid[DEPTH-2:0], 1'b1};
    end

    //--------------------------------------------------------------------------
    // Read credit
    //--------------------------------------------------------------------------
    // held counts records popped and not yet sent, in flight or queued
    reg  [3:0] held;
    wire [3:0] held_next = held + {3'd0, pop} - {3'd0, retire};

    always @(posedge clk) begin
        if (!rst_n) begin
            held <= 4'd0;
            mf_ready <= 1'b0;
        end
        else begin
            held <= held_next;
            mf_ready <= held_next < DEPTH;
        end
    end

    assign pack_empty = ~m_axis_tvalid & (held == 4'd0);

endmodule
