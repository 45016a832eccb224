//------------------------------------------------------------------------------
// srt_out_pack.v  Payload read and output beat packer
//------------------------------------------------------------------------------
module srt_out_pack (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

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
    // A record is written once, into the entry at the write pointer, and read
    // at the read pointer, so an entry's flops stay still until it is reused.
    // Both pointers are one-hot.
    reg  [DEPTH-1:0] write_select;
    reg  [DEPTH-1:0] read_select;
    reg  [2:0]       count;
    wire [DEPTH-1:0] next_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

    wire [799:0]     entry_data [0:DEPTH-1];
    wire [DEPTH-1:0] entry_last;

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            wire        entry_clk;
            reg [799:0] data;
            reg         last;

            srt_clock_gate u_gate (
                .clk         (clk),
                .enable      (push & write_select[entry]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= incoming;
                last <= incoming_last;
            end

            assign entry_data[entry] = data;
            assign entry_last[entry] = last;
        end
    endgenerate

    // Head and next record, AND-OR selected by the one-hot pointers
    reg [799:0] head_data;
    reg [703:0] next_data;

    integer select;
    always @(*) begin
        head_data = 800'd0;
        next_data = 704'd0;
        for (select = 0; select < DEPTH; select = select + 1) begin
            head_data = head_data | ({800{read_select[select]}} & entry_data[select]);
            next_data = next_data | ({704{next_select[select]}} & entry_data[select][703:0]);
        end
    end

    //--------------------------------------------------------------------------
    // Beat selection
    //--------------------------------------------------------------------------
    // position counts the 32-bit words of the head record already sent
    reg  [4:0] position;

    wire advance = ~m_axis_tvalid | m_axis_tready;
    wire head_valid = count != 3'd0;
    wire next_valid = count > 3'd1;
    wire head_last = |(read_select & entry_last);
    wire head_done = position >= 5'd9;
    wire ends_run = head_last & head_done;
    wire needs_next = ~head_last & (position > 5'd9);
    wire can_emit = head_valid & (~needs_next | next_valid);
    wire emit = advance & can_emit;
    wire retire = emit & head_done;

    // The next run starts on a new beat, so its bytes never join this one.
    // The shifter reads words 0 to 46 of the head and next records.
    wire [703:0]  next_part = head_last ? 704'd0 : next_data;
    wire [1503:0] window = {next_part, head_data};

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
    // Queue pointers
    //--------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            count <= 3'd0;
        end
        else begin
            if (push)
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            if (retire)
                read_select <= next_select;
            count <= count + {2'd0, push} - {2'd0, retire};
        end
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
