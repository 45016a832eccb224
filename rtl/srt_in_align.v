//------------------------------------------------------------------------------
// srt_in_align.v  Input stream realigner and beat decoder
//------------------------------------------------------------------------------
module srt_in_align (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [511:0] s_axis_tdata,
    input  wire [63:0]  s_axis_tkeep,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    input  wire         accept_stop,
    input  wire         mbist_busy,

    output reg          tok_valid,
    input  wire         tok_ready,
    output reg          tok_record,
    output reg          tok_close,
    output reg          tok_cfg,
    output reg  [3:0]   tok_count,
    output reg  [79:0]  tok_key,
    output reg  [719:0] tok_payload,

    output reg          job_open,
    output wire         align_busy,
    output reg          err_partial
);

    localparam integer BEAT_BITS = 546;

    genvar i;
    genvar quarter;

    //--------------------------------------------------------------------------
    // Input beat fields
    //--------------------------------------------------------------------------
    // The byte count of a last beat is kept per 4-byte word: word_kept[w] says
    // bytes 4w to 4w+3 are kept, next_kept[w] says byte 4w+4 is kept. The
    // leading-ones count is formed from them in the next stage.
    wire [15:0] word_kept;
    wire [14:0] next_kept;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_word_kept
            assign word_kept[i] = &s_axis_tkeep[4*i +: 4];
        end
        for (i = 0; i < 15; i = i + 1) begin : g_next_kept
            assign next_kept[i] = s_axis_tkeep[4*i+4];
        end
    endgenerate

    wire [BEAT_BITS-1:0] beat_in = {s_axis_tuser, s_axis_tlast, s_axis_tkeep[0], next_kept, word_kept, s_axis_tdata};

    //--------------------------------------------------------------------------
    // Input gating
    //--------------------------------------------------------------------------
    // s_axis_tready comes from a register. Its gate terms are registered too,
    // so accept_stop and mbist_busy stop the input one cycle after they rise.
    // The next value of job_open is used, so a job whose first beat is taken
    // in that cycle still runs to its last beat. rst_n is the synchronized
    // reset, so tready falls with its assertion.
    reg  beat_valid;
    reg  skid_valid;
    reg  ready_q;

    wire advance = beat_valid & (~tok_valid | tok_ready);
    wire beat_free = ~beat_valid | advance;
    wire accept = s_axis_tvalid & s_axis_tready;
    wire job_open_next = accept ? ~s_axis_tlast & ~s_axis_tuser : job_open;
    wire skid_valid_next = skid_valid ? ~beat_free : accept & ~beat_free;

    assign s_axis_tready = ready_q & rst_n;

    always @(posedge clk) begin
        if (!rst_n) begin
            job_open <= 1'b0;
            ready_q <= 1'b0;
        end
        else begin
            job_open <= job_open_next;
            ready_q <= ~skid_valid_next & ~mbist_busy & ~(accept_stop & ~job_open_next);
        end
    end

    //--------------------------------------------------------------------------
    // Beat and skid registers
    //--------------------------------------------------------------------------
    // A beat taken while the beat register is held waits in the skid register
    reg  [BEAT_BITS-1:0] beat;
    reg  [BEAT_BITS-1:0] skid;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            skid_valid <= 1'b0;
        end
        else begin
            if (beat_free)
                beat_valid <= skid_valid | accept;
            skid_valid <= skid_valid_next;
        end
    end

    always @(posedge clk) begin
        if (beat_free)
            beat <= skid_valid ? skid : beat_in;
        if (~skid_valid)
            skid <= beat_in;
    end

    wire [511:0] beat_data = beat[511:0];
    wire [15:0]  beat_word_kept = beat[527:512];
    wire [14:0]  beat_next_kept = beat[542:528];
    wire         beat_keep_any = beat[543];
    wire         beat_last = beat[544];
    wire         beat_user = beat[545];

    //--------------------------------------------------------------------------
    // Record window
    //--------------------------------------------------------------------------
    // The open record holds fill words (4 bytes) of earlier beats, at most 96
    // bytes, which the previous beat and the upper half of the one before it
    // cover. Records begin on 4-byte boundaries, so the record starts at word
    // (24 - fill) mod 16 of the 160-byte window. The record mux is a shifter
    // of four stages on 32-bit words. shift is kept in four copies, and each
    // stage takes its select from the copy for its quarter of the bits.
    reg  [511:0] previous_data;
    reg  [255:0] older_data;
    reg  [4:0]   fill;
    reg  [15:0]  shift_copy;

    wire [3:0]    shift = shift_copy[3:0];
    wire [1279:0] window = {beat_data, previous_data, older_data};
    wire [1023:0] shifted_256;
    wire [895:0]  shifted_128;
    wire [831:0]  shifted_64;
    wire [799:0]  record;

    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_shift
            wire [3:0] quarter_shift = shift_copy[4*quarter +: 4];

            assign shifted_256[256*quarter +: 256] = quarter_shift[3] ? window[256*quarter + 256 +: 256] : window[256*quarter +: 256];
            assign shifted_128[224*quarter +: 224] = quarter_shift[2] ? shifted_256[224*quarter + 128 +: 224] : shifted_256[224*quarter +: 224];
            assign shifted_64[208*quarter +: 208] = quarter_shift[1] ? shifted_128[208*quarter + 64 +: 208] : shifted_128[208*quarter +: 208];
            assign record[200*quarter +: 200] = quarter_shift[0] ? shifted_64[200*quarter + 32 +: 200] : shifted_64[200*quarter +: 200];
        end
    endgenerate

    wire [79:0] record_key;

    generate
        for (i = 0; i < 10; i = i + 1) begin : g_key_byte
            assign record_key[79-8*i -: 8] = record[8*i +: 8];
        end
    endgenerate

    always @(posedge clk) begin
        if (advance) begin
            previous_data <= beat_data;
            older_data <= previous_data[511:256];
        end
    end

    //--------------------------------------------------------------------------
    // Beat decode
    //--------------------------------------------------------------------------
    // A record ending in this beat needs 4s+4 bytes of it, s being the shift,
    // so a last beat completes it when words 0 to s are kept.
    wire [15:0] keep_fit;
    wire [15:0] keep_more;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_keep_fit
            assign keep_fit[i] = &beat_word_kept[i:0];
        end
        for (i = 0; i < 15; i = i + 1) begin : g_keep_more
            assign keep_more[i] = keep_fit[i] & beat_next_kept[i];
        end
    endgenerate

    assign keep_more[15] = 1'b0;

    wire record_due = fill >= 5'd9;
    wire last_fits = record_due & keep_fit[shift];
    wire last_more = keep_more[shift];
    wire open_bytes = (fill != 5'd0) | beat_keep_any;
    wire job_end = beat_user | beat_last;
    wire makes_record = ~beat_user & (beat_last ? last_fits : record_due);
    wire makes_token = job_end | record_due;

    // Bytes left after the last whole record of the job
    wire partial = beat_user ? (fill != 5'd0) : (last_fits ? last_more : open_bytes);

    always @(posedge clk) begin
        if (!rst_n)
            fill <= 5'd0;
        else if (advance) begin
            if (job_end)
                fill <= 5'd0;
            else if (record_due)
                fill <= fill - 5'd9;
            else
                fill <= fill + 5'd16;
        end
    end

    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_shift_copy
            always @(posedge clk) begin
                if (!rst_n)
                    shift_copy[4*quarter +: 4] <= 4'd8;
                else if (advance) begin
                    if (job_end)
                        shift_copy[4*quarter +: 4] <= 4'd8;
                    else if (record_due)
                        shift_copy[4*quarter +: 4] <= shift_copy[4*quarter +: 4] + 4'd9;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            err_partial <= 1'b0;
        else
            err_partial <= advance & job_end & partial;
    end

    //--------------------------------------------------------------------------
    // Token register
    //--------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n)
            tok_valid <= 1'b0;
        else if (advance)
            tok_valid <= makes_token;
        else if (tok_ready)
            tok_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tok_record <= 1'b0;
            tok_close <= 1'b0;
            tok_cfg <= 1'b0;
        end
        else if (advance) begin
            tok_record <= makes_record;
            tok_close <= job_end;
            tok_cfg <= beat_user;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            tok_count <= beat_data[3:0];
            tok_key <= record_key;
            tok_payload <= record[799:80];
        end
    end

    assign align_busy = beat_valid | skid_valid | tok_valid;

endmodule
