//------------------------------------------------------------------------------
// srt_run_buffer.v  Payload store of 512 slots in six macros
//------------------------------------------------------------------------------
module srt_run_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         tok_valid,
    output wire         tok_ready,
    input  wire         tok_record,
    input  wire         tok_close,
    input  wire         tok_cfg,
    input  wire [3:0]   tok_count,
    input  wire [79:0]  tok_key,
    input  wire [719:0] tok_payload,

    output wire         dtok_valid,
    input  wire         dtok_ready,
    output wire         dtok_record,
    output wire         dtok_close,
    output wire         dtok_cfg,
    output wire [3:0]   dtok_count,
    output wire [79:0]  dtok_key,
    output wire [8:0]   dtok_slot,

    input  wire         rd_valid,
    input  wire [8:0]   rd_slot,
    output reg          rd_data_valid,
    output reg  [719:0] rd_data,

    input  wire         test_enable,
    input  wire         test_ce,
    input  wire         test_we,
    input  wire [7:0]   test_addr,
    input  wire         test_wdata,
    output reg  [5:0]   test_zero,
    output reg  [5:0]   test_ones,

    output wire [9:0]   slots_used,
    output reg          write_wait
);

    genvar m;
    genvar lane;

    //--------------------------------------------------------------------------
    // Write stage
    //--------------------------------------------------------------------------
    // The read of this cycle owns its bank, so the bank choice sees rd_valid.
    // Read requests and writes both reach the macros one register later, so
    // the choice made here holds at the macro pins.
    wire       write_bank;
    wire       write_ok;
    wire [8:0] alloc_slot;
    wire       queue_space;

    assign tok_ready = queue_space & (~tok_record | write_ok);

    wire take = tok_valid & tok_ready;
    wire write = take & tok_record;

    srt_slot_alloc u_slot_alloc (
        .clk         (clk),
        .rst_n       (rst_n),
        .read_valid  (rd_valid),
        .read_bank   (rd_slot[8]),
        .write_bank  (write_bank),
        .write_ok    (write_ok),
        .alloc_valid (write),
        .alloc_slot  (alloc_slot),
        .free_valid  (rd_valid),
        .free_slot   (rd_slot),
        .slots_used  (slots_used)
    );

    always @(posedge clk) begin
        if (!rst_n)
            write_wait <= 1'b0;
        else
            write_wait <= tok_valid & tok_record & queue_space & ~write_ok;
    end

    //--------------------------------------------------------------------------
    // Dealer token queue
    //--------------------------------------------------------------------------
    // Two entries, so that queue_space is a register and tok_ready does not
    // wait for the dealer.
    wire [95:0] entry_in = {tok_record, tok_close, tok_cfg, tok_count, tok_key, alloc_slot};
    reg  [95:0] head_entry;
    reg  [95:0] tail_entry;
    reg         head_valid;
    reg         tail_valid;

    wire pop = head_valid & dtok_ready;

    assign queue_space = ~tail_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end
        else begin
            head_valid <= tail_valid | take | (head_valid & ~pop);
            tail_valid <= tail_valid ? ~pop : (take & head_valid & ~pop);
        end
    end

    always @(posedge clk) begin
        if (~head_valid | pop)
            head_entry <= tail_valid ? tail_entry : entry_in;
    end

    // The tail holds a token only while the dealer stalls
    wire tail_clk;

    srt_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (take & head_valid & ~pop),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge tail_clk)
        tail_entry <= entry_in;

    assign dtok_valid = head_valid;
    assign {dtok_record, dtok_close, dtok_cfg, dtok_count, dtok_key, dtok_slot} = head_entry;

    //--------------------------------------------------------------------------
    // Lane registers
    //--------------------------------------------------------------------------
    // Macro m is bank m/3, lane m%3. Each lane column keeps its own copy of the
    // bank controls beside its two macros.
    reg  [5:0]    macro_ce;
    reg  [5:0]    macro_we;
    reg  [47:0]   macro_addr;
    reg  [719:0]  write_data;
    wire [1535:0] macro_rdata;

    generate
        for (m = 0; m < 6; m = m + 1) begin : g_macro_control
            localparam [0:0] BANK = (m >= 3) ? 1'b1 : 1'b0;

            wire read_here = rd_valid & (rd_slot[8] == BANK);
            wire write_here = write & (write_bank == BANK);

            always @(posedge clk) begin
                if (!rst_n) begin
                    macro_ce[m] <= 1'b0;
                    macro_we[m] <= 1'b0;
                end
                else begin
                    macro_ce[m] <= read_here | write_here;
                    macro_we[m] <= write_here;
                end
            end

            always @(posedge clk) begin
                macro_addr[8*m +: 8] <= read_here ? rd_slot[7:0] : alloc_slot[7:0];
            end
        end
    endgenerate

    // Bits 720 to 767 of a slot are written as zero
    always @(posedge clk) begin
        write_data <= tok_payload;
    end

    wire [255:0] lane0_wdata = write_data[255:0];
    wire [255:0] lane1_wdata = write_data[511:256];
    wire [255:0] lane2_wdata = {48'd0, write_data[719:512]};

    //--------------------------------------------------------------------------
    // Macros
    //--------------------------------------------------------------------------
    srt_sram_256x256 u_bank0_lane0 (
        .clk         (clk),
        .ce          (macro_ce[0]),
        .we          (macro_we[0]),
        .addr        (macro_addr[7:0]),
        .wdata       (lane0_wdata),
        .rdata       (macro_rdata[255:0]),
        .test_enable (test_enable),
        .test_ce     (test_ce),
        .test_we     (test_we),
        .test_addr   (test_addr),
        .test_wdata  (test_wdata)
    );

    srt_sram_256x256 u_bank0_lane1 (
        .clk         (clk),
        .ce          (macro_ce[1]),
        .we          (macro_we[1]),
        .addr        (macro_addr[15:8]),
        .wdata       (lane1_wdata),
        .rdata       (macro_rdata[511:256]),
        .test_enable (test_enable),
        .test_ce     (test_ce),
        .test_we     (test_we),
        .test_addr   (test_addr),
        .test_wdata  (test_wdata)
    );

    srt_sram_256x256 u_bank0_lane2 (
        .clk         (clk),
        .ce          (macro_ce[2]),
        .we          (macro_we[2]),
        .addr        (macro_addr[23:16]),
        .wdata       (lane2_wdata),
        .rdata       (macro_rdata[767:512]),
        .test_enable (test_enable),
        .test_ce     (test_ce),
        .test_we     (test_we),
        .test_addr   (test_addr),
        .test_wdata  (test_wdata)
    );

    srt_sram_256x256 u_bank1_lane0 (
        .clk         (clk),
        .ce          (macro_ce[3]),
        .we          (macro_we[3]),
        .addr        (macro_addr[31:24]),
        .wdata       (lane0_wdata),
        .rdata       (macro_rdata[1023:768]),
        .test_enable (test_enable),
        .test_ce     (test_ce),
        .test_we     (test_we),
        .test_addr   (test_addr),
        .test_wdata  (test_wdata)
    );

    srt_sram_256x256 u_bank1_lane1 (
        .clk         (clk),
        .ce          (macro_ce[4]),
        .we          (macro_we[4]),
        .addr        (macro_addr[39:32]),
        .wdata       (lane1_wdata),
        .rdata       (macro_rdata[1279:1024]),
        .test_enable (test_enable),
        .test_ce     (test_ce),
        .test_we     (test_we),
        .test_addr   (test_addr),
        .test_wdata  (test_wdata)
    );

    srt_sram_256x256 u_bank1_lane2 (
        .clk         (clk),
        .ce          (macro_ce[5]),
        .we          (macro_we[5]),
        .addr        (macro_addr[47:40]),
        .wdata       (lane2_wdata),
        .rdata       (macro_rdata[1535:1280]),
        .test_enable (test_enable),
        .test_ce     (test_ce),
        .test_we     (test_we),
        .test_addr   (test_addr),
        .test_wdata  (test_wdata)
    );

    //--------------------------------------------------------------------------
    // Read return
    //--------------------------------------------------------------------------
    // Request, macro access and read mux take one cycle each, so rd_data
    // follows rd_valid by three cycles.
    reg       read_valid_1;
    reg       read_valid_2;
    reg [2:0] read_bank_1;
    reg [2:0] read_bank_2;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid_1 <= 1'b0;
            read_valid_2 <= 1'b0;
            rd_data_valid <= 1'b0;
        end
        else begin
            read_valid_1 <= rd_valid;
            read_valid_2 <= read_valid_1;
            rd_data_valid <= read_valid_2;
        end
    end

    always @(posedge clk) begin
        read_bank_1 <= {3{rd_slot[8]}};
        read_bank_2 <= read_bank_1;
    end

    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : g_read_lane
            localparam integer WIDTH = (lane == 2) ? 208 : 256;

            wire [WIDTH-1:0] bank0_word = macro_rdata[256*lane +: WIDTH];
            wire [WIDTH-1:0] bank1_word = macro_rdata[256*(lane+3) +: WIDTH];

            always @(posedge clk) begin
                if (read_valid_2)
                    rd_data[256*lane +: WIDTH] <= read_bank_2[lane] ? bank1_word : bank0_word;
            end
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Memory test compare
    //--------------------------------------------------------------------------
    // Every macro word is compared whole, bits 720 to 767 included
    generate
        for (m = 0; m < 6; m = m + 1) begin : g_test_compare
            always @(posedge clk) begin
                test_zero[m] <= ~|macro_rdata[256*m +: 256];
                test_ones[m] <= &macro_rdata[256*m +: 256];
            end
        end
    endgenerate

endmodule
