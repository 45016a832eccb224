//------------------------------------------------------------------------------
// mersin_srt.v  Record sort unit, top level
//------------------------------------------------------------------------------
module mersin_srt (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         fab_clk,
    input  wire         fab_rst_n,

    input  wire [511:0] s_axis_tdata,
    input  wire [63:0]  s_axis_tkeep,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    output wire [511:0] m_axis_tdata,
    output wire [63:0]  m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,

    input  wire [255:0] fab_in_data,
    input  wire         fab_in_valid,
    output wire [255:0] fab_out_data,
    output wire         fab_out_valid,

    input  wire         pmu_sleep_req,
    output wire         pmu_sleep_ack,

    input  wire         bist_start,
    output wire         bist_done,
    output wire         bist_fail,

    output reg          stat_busy,
    output reg          stat_err_partial,
    output reg          stat_err_count,
    output reg          stat_err_bist,
    output reg          stat_err_wait,
    output wire [9:0]   stat_slots_used,

    input  wire         scan_en,
    input  wire [177:0] scan_in,
    output wire [177:0] scan_out
);

    genvar t;

    //--------------------------------------------------------------------------
    // Reset synchronizers
    //--------------------------------------------------------------------------
    wire core_rst_n;
    wire bus_rst_n;

    srt_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .rst_out_n (core_rst_n)
    );

    srt_reset_sync u_fab_reset_sync (
        .clk       (fab_clk),
        .rst_in_n  (fab_rst_n),
        .rst_out_n (bus_rst_n)
    );

    //--------------------------------------------------------------------------
    // Unit status
    //--------------------------------------------------------------------------
    wire         accept_stop;
    wire         mbist_busy;
    wire         job_open;
    wire         align_busy;
    wire         merge_empty;
    wire         pack_empty;
    wire [9:0]   slots_used;
    wire [7:0]   tile_in_use;
    wire         dtok_valid;
    wire [7:0]   key_valid;
    wire         mask_valid;
    wire         cfg_valid;

    // Every record holds its slot until the packer reads the payload, and the
    // terms besides slots_used cover tokens and closes that carry no record.
    wire unit_empty = ~align_busy
                    & ~dtok_valid
                    & ~|key_valid
                    & ~mask_valid
                    & ~cfg_valid
                    & (slots_used == 10'd0)
                    & ~|tile_in_use
                    & merge_empty
                    & pack_empty;

    wire unit_idle = unit_empty & ~job_open;

    //--------------------------------------------------------------------------
    // Input realigner
    //--------------------------------------------------------------------------
    wire         tok_valid;
    wire         tok_ready;
    wire         tok_record;
    wire         tok_close;
    wire         tok_cfg;
    wire [3:0]   tok_count;
    wire [79:0]  tok_key;
    wire [719:0] tok_payload;
    wire         err_partial;

    srt_in_align u_in_align (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .accept_stop   (accept_stop),
        .mbist_busy    (mbist_busy),
        .tok_valid     (tok_valid),
        .tok_ready     (tok_ready),
        .tok_record    (tok_record),
        .tok_close     (tok_close),
        .tok_cfg       (tok_cfg),
        .tok_count     (tok_count),
        .tok_key       (tok_key),
        .tok_payload   (tok_payload),
        .job_open      (job_open),
        .align_busy    (align_busy),
        .err_partial   (err_partial)
    );

    //--------------------------------------------------------------------------
    // Run buffer
    //--------------------------------------------------------------------------
    wire         dtok_ready;
    wire         dtok_record;
    wire         dtok_close;
    wire         dtok_cfg;
    wire [3:0]   dtok_count;
    wire [79:0]  dtok_key;
    wire [8:0]   dtok_slot;
    wire         rd_valid;
    wire [8:0]   rd_slot;
    wire         rd_data_valid;
    wire [719:0] rd_data;
    wire         test_enable;
    wire         test_ce;
    wire         test_we;
    wire [7:0]   test_addr;
    wire         test_wdata;
    wire [5:0]   test_zero;
    wire [5:0]   test_ones;
    wire         write_wait;

    srt_run_buffer u_run_buffer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .tok_valid     (tok_valid),
        .tok_ready     (tok_ready),
        .tok_record    (tok_record),
        .tok_close     (tok_close),
        .tok_cfg       (tok_cfg),
        .tok_count     (tok_count),
        .tok_key       (tok_key),
        .tok_payload   (tok_payload),
        .dtok_valid    (dtok_valid),
        .dtok_ready    (dtok_ready),
        .dtok_record   (dtok_record),
        .dtok_close    (dtok_close),
        .dtok_cfg      (dtok_cfg),
        .dtok_count    (dtok_count),
        .dtok_key      (dtok_key),
        .dtok_slot     (dtok_slot),
        .rd_valid      (rd_valid),
        .rd_slot       (rd_slot),
        .rd_data_valid (rd_data_valid),
        .rd_data       (rd_data),
        .test_enable   (test_enable),
        .test_ce       (test_ce),
        .test_we       (test_we),
        .test_addr     (test_addr),
        .test_wdata    (test_wdata),
        .test_zero     (test_zero),
        .test_ones     (test_ones),
        .slots_used    (slots_used),
        .write_wait    (write_wait)
    );

    //--------------------------------------------------------------------------
    // Configuration and key dealer
    //--------------------------------------------------------------------------
    wire [3:0]   tile_count;
    wire [7:0]   run_length;
    wire [3:0]   cfg_count;
    wire         err_count;
    wire         status_clear;
    wire [7:0]   key_ready;
    wire [639:0] key_data;
    wire [71:0]  key_slot;
    wire [7:0]   key_close;
    wire         mask_ready;
    wire [7:0]   mask;

    srt_cfg u_cfg (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .cfg_valid    (cfg_valid),
        .cfg_count    (cfg_count),
        .tile_count   (tile_count),
        .run_length   (run_length),
        .err_count    (err_count),
        .status_clear (status_clear)
    );

    srt_key_deal u_key_deal (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .dtok_valid  (dtok_valid),
        .dtok_ready  (dtok_ready),
        .dtok_record (dtok_record),
        .dtok_close  (dtok_close),
        .dtok_cfg    (dtok_cfg),
        .dtok_count  (dtok_count),
        .dtok_key    (dtok_key),
        .dtok_slot   (dtok_slot),
        .tile_count  (tile_count),
        .run_length  (run_length),
        .cfg_valid   (cfg_valid),
        .cfg_count   (cfg_count),
        .key_valid   (key_valid),
        .key_ready   (key_ready),
        .key_data    (key_data),
        .key_slot    (key_slot),
        .key_close   (key_close),
        .mask_valid  (mask_valid),
        .mask_ready  (mask_ready),
        .mask        (mask)
    );

    //--------------------------------------------------------------------------
    // Power controller
    //--------------------------------------------------------------------------
    wire iso_en;
    wire tile_rst_n;
    wire clocks_on;

    srt_pwr_ctrl u_pwr_ctrl (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .pmu_sleep_req (pmu_sleep_req),
        .pmu_sleep_ack (pmu_sleep_ack),
        .input_ready   (s_axis_tready),
        .job_open      (job_open),
        .unit_empty    (unit_empty),
        .mbist_busy    (mbist_busy),
        .bist_start    (bist_start),
        .iso_en        (iso_en),
        .tile_rst_n    (tile_rst_n),
        .clocks_on     (clocks_on),
        .accept_stop   (accept_stop)
    );

    //--------------------------------------------------------------------------
    // Tile use and clock enables
    //--------------------------------------------------------------------------
    // A tile counts as in use from its first key to the end of its last
    // closed row. Its clock also runs while the dealer holds a transfer for
    // it, because key_ready of a stopped tile is stale and would let the
    // transfer go through unclocked.
    wire [7:0] run_valid;
    wire [7:0] run_ready;
    wire [7:0] run_last;
    wire [7:0] tile_clock_enable;

    generate
        for (t = 0; t < 8; t = t + 1) begin : g_tile_use
            wire key_take = key_valid[t] & key_ready[t];
            wire close_take = key_take & key_close[t];
            wire end_take = run_valid[t] & run_ready[t] & run_last[t];

            reg       filling;
            reg [2:0] rows_open;

            always @(posedge clk) begin
                if (!core_rst_n) begin
                    filling <= 1'b0;
                    rows_open <= 3'd0;
                end
                else begin
                    if (key_take)
                        filling <= ~key_close[t];
                    rows_open <= rows_open + {2'd0, close_take} - {2'd0, end_take};
                end
            end

            assign tile_in_use[t] = filling | (rows_open != 3'd0);
            assign tile_clock_enable[t] = clocks_on & (~tile_rst_n | key_valid[t] | tile_in_use[t] | (tile_count > t));
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Sort tiles, clock gates and clamps
    //--------------------------------------------------------------------------
    wire [7:0]   tile_clk;
    wire [7:0]   tile_key_ready;
    wire [7:0]   tile_run_valid;
    wire [639:0] tile_run_key;
    wire [71:0]  tile_run_slot;
    wire [7:0]   tile_run_last;
    wire [7:0]   tile_run_empty;
    wire [127:0] tile_scan_out;
    wire [639:0] run_key;
    wire [71:0]  run_slot;
    wire [7:0]   run_empty;

    srt_clock_gate u_tile_clock_gate_0 (
        .clk         (clk),
        .enable      (tile_clock_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[0])
    );

    srt_tile u_tile_0 (
        .clk       (tile_clk[0]),
        .rst_n     (tile_rst_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in[15:0]),
        .scan_out  (tile_scan_out[15:0]),
        .key_valid (key_valid[0]),
        .key_ready (tile_key_ready[0]),
        .key_data  (key_data[79:0]),
        .key_slot  (key_slot[8:0]),
        .key_close (key_close[0]),
        .run_valid (tile_run_valid[0]),
        .run_ready (run_ready[0]),
        .run_key   (tile_run_key[79:0]),
        .run_slot  (tile_run_slot[8:0]),
        .run_last  (tile_run_last[0]),
        .run_empty (tile_run_empty[0])
    );

    srt_iso_clamp u_clamp_0 (
        .iso_en         (iso_en),
        .scan_en        (scan_en),
        .tile_key_ready (tile_key_ready[0]),
        .tile_run_valid (tile_run_valid[0]),
        .tile_run_key   (tile_run_key[79:0]),
        .tile_run_slot  (tile_run_slot[8:0]),
        .tile_run_last  (tile_run_last[0]),
        .tile_run_empty (tile_run_empty[0]),
        .tile_scan_out  (tile_scan_out[15:0]),
        .key_ready      (key_ready[0]),
        .run_valid      (run_valid[0]),
        .run_key        (run_key[79:0]),
        .run_slot       (run_slot[8:0]),
        .run_last       (run_last[0]),
        .run_empty      (run_empty[0]),
        .scan_out       (scan_out[15:0])
    );

    srt_clock_gate u_tile_clock_gate_1 (
        .clk         (clk),
        .enable      (tile_clock_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[1])
    );

    srt_tile u_tile_1 (
        .clk       (tile_clk[1]),
        .rst_n     (tile_rst_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in[31:16]),
        .scan_out  (tile_scan_out[31:16]),
        .key_valid (key_valid[1]),
        .key_ready (tile_key_ready[1]),
        .key_data  (key_data[159:80]),
        .key_slot  (key_slot[17:9]),
        .key_close (key_close[1]),
        .run_valid (tile_run_valid[1]),
        .run_ready (run_ready[1]),
        .run_key   (tile_run_key[159:80]),
        .run_slot  (tile_run_slot[17:9]),
        .run_last  (tile_run_last[1]),
        .run_empty (tile_run_empty[1])
    );

    srt_iso_clamp u_clamp_1 (
        .iso_en         (iso_en),
        .scan_en        (scan_en),
        .tile_key_ready (tile_key_ready[1]),
        .tile_run_valid (tile_run_valid[1]),
        .tile_run_key   (tile_run_key[159:80]),
        .tile_run_slot  (tile_run_slot[17:9]),
        .tile_run_last  (tile_run_last[1]),
        .tile_run_empty (tile_run_empty[1]),
        .tile_scan_out  (tile_scan_out[31:16]),
        .key_ready      (key_ready[1]),
        .run_valid      (run_valid[1]),
        .run_key        (run_key[159:80]),
        .run_slot       (run_slot[17:9]),
        .run_last       (run_last[1]),
        .run_empty      (run_empty[1]),
        .scan_out       (scan_out[31:16])
    );

    srt_clock_gate u_tile_clock_gate_2 (
        .clk         (clk),
        .enable      (tile_clock_enable[2]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[2])
    );

    srt_tile u_tile_2 (
        .clk       (tile_clk[2]),
        .rst_n     (tile_rst_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in[47:32]),
        .scan_out  (tile_scan_out[47:32]),
        .key_valid (key_valid[2]),
        .key_ready (tile_key_ready[2]),
        .key_data  (key_data[239:160]),
        .key_slot  (key_slot[26:18]),
        .key_close (key_close[2]),
        .run_valid (tile_run_valid[2]),
        .run_ready (run_ready[2]),
        .run_key   (tile_run_key[239:160]),
        .run_slot  (tile_run_slot[26:18]),
        .run_last  (tile_run_last[2]),
        .run_empty (tile_run_empty[2])
    );

    srt_iso_clamp u_clamp_2 (
        .iso_en         (iso_en),
        .scan_en        (scan_en),
        .tile_key_ready (tile_key_ready[2]),
        .tile_run_valid (tile_run_valid[2]),
        .tile_run_key   (tile_run_key[239:160]),
        .tile_run_slot  (tile_run_slot[26:18]),
        .tile_run_last  (tile_run_last[2]),
        .tile_run_empty (tile_run_empty[2]),
        .tile_scan_out  (tile_scan_out[47:32]),
        .key_ready      (key_ready[2]),
        .run_valid      (run_valid[2]),
        .run_key        (run_key[239:160]),
        .run_slot       (run_slot[26:18]),
        .run_last       (run_last[2]),
        .run_empty      (run_empty[2]),
        .scan_out       (scan_out[47:32])
    );

    srt_clock_gate u_tile_clock_gate_3 (
        .clk         (clk),
        .enable      (tile_clock_enable[3]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[3])
    );

    srt_tile u_tile_3 (
        .clk       (tile_clk[3]),
        .rst_n     (tile_rst_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in[63:48]),
        .scan_out  (tile_scan_out[63:48]),
        .key_valid (key_valid[3]),
        .key_ready (tile_key_ready[3]),
        .key_data  (key_data[319:240]),
        .key_slot  (key_slot[35:27]),
        .key_close (key_close[3]),
        .run_valid (tile_run_valid[3]),
        .run_ready (run_ready[3]),
        .run_key   (tile_run_key[319:240]),
        .run_slot  (tile_run_slot[35:27]),
        .run_last  (tile_run_last[3]),
        .run_empty (tile_run_empty[3])
    );

    srt_iso_clamp u_clamp_3 (
        .iso_en         (iso_en),
        .scan_en        (scan_en),
        .tile_key_ready (tile_key_ready[3]),
        .tile_run_valid (tile_run_valid[3]),
        .tile_run_key   (tile_run_key[319:240]),
        .tile_run_slot  (tile_run_slot[35:27]),
        .tile_run_last  (tile_run_last[3]),
        .tile_run_empty (tile_run_empty[3]),
        .tile_scan_out  (tile_scan_out[63:48]),
        .key_ready      (key_ready[3]),
        .run_valid      (run_valid[3]),
        .run_key        (run_key[319:240]),
        .run_slot       (run_slot[35:27]),
        .run_last       (run_last[3]),
        .run_empty      (run_empty[3]),
        .scan_out       (scan_out[63:48])
    );

    srt_clock_gate u_tile_clock_gate_4 (
        .clk         (clk),
        .enable      (tile_clock_enable[4]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[4])
    );

    srt_tile u_tile_4 (
        .clk       (tile_clk[4]),
        .rst_n     (tile_rst_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in[79:64]),
        .scan_out  (tile_scan_out[79:64]),
        .key_valid (key_valid[4]),
        .key_ready (tile_key_ready[4]),
        .key_data  (key_data[399:320]),
        .key_slot  (key_slot[44:36]),
        .key_close (key_close[4]),
        .run_valid (tile_run_valid[4]),
        .run_ready (run_ready[4]),
        .run_key   (tile_run_key[399:320]),
        .run_slot  (tile_run_slot[44:36]),
        .run_last  (tile_run_last[4]),
        .run_empty (tile_run_empty[4])
    );

    srt_iso_clamp u_clamp_4 (
        .iso_en         (iso_en),
        .scan_en        (scan_en),
        .tile_key_ready (tile_key_ready[4]),
        .tile_run_valid (tile_run_valid[4]),
        .tile_run_key   (tile_run_key[399:320]),
        .tile_run_slot  (tile_run_slot[44:36]),
        .tile_run_last  (tile_run_last[4]),
        .tile_run_empty (tile_run_empty[4]),
        .tile_scan_out  (tile_scan_out[79:64]),
        .key_ready      (key_ready[4]),
        .run_valid      (run_valid[4]),
        .run_key        (run_key[399:320]),
        .run_slot       (run_slot[44:36]),
        .run_last       (run_last[4]),
        .run_empty      (run_empty[4]),
        .scan_out       (scan_out[79:64])
    );

    srt_clock_gate u_tile_clock_gate_5 (
        .clk         (clk),
        .enable      (tile_clock_enable[5]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[5])
    );

    srt_tile u_tile_5 (
        .clk       (tile_clk[5]),
        .rst_n     (tile_rst_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in[95:80]),
        .scan_out  (tile_scan_out[95:80]),
        .key_valid (key_valid[5]),
        .key_ready (tile_key_ready[5]),
        .key_data  (key_data[479:400]),
        .key_slot  (key_slot[53:45]),
        .key_close (key_close[5]),
        .run_valid (tile_run_valid[5]),
        .run_ready (run_ready[5]),
        .run_key   (tile_run_key[479:400]),
        .run_slot  (tile_run_slot[53:45]),
        .run_last  (tile_run_last[5]),
        .run_empty (tile_run_empty[5])
    );

    srt_iso_clamp u_clamp_5 (
        .iso_en         (iso_en),
        .scan_en        (scan_en),
        .tile_key_ready (tile_key_ready[5]),
        .tile_run_valid (tile_run_valid[5]),
        .tile_run_key   (tile_run_key[479:400]),
        .tile_run_slot  (tile_run_slot[53:45]),
        .tile_run_last  (tile_run_last[5]),
        .tile_run_empty (tile_run_empty[5]),
        .tile_scan_out  (tile_scan_out[95:80]),
        .key_ready      (key_ready[5]),
        .run_valid      (run_valid[5]),
        .run_key        (run_key[479:400]),
        .run_slot       (run_slot[53:45]),
        .run_last       (run_last[5]),
        .run_empty      (run_empty[5]),
        .scan_out       (scan_out[95:80])
    );

    srt_clock_gate u_tile_clock_gate_6 (
        .clk         (clk),
        .enable      (tile_clock_enable[6]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[6])
    );

    srt_tile u_tile_6 (
        .clk       (tile_clk[6]),
        .rst_n     (tile_rst_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in[111:96]),
        .scan_out  (tile_scan_out[111:96]),
        .key_valid (key_valid[6]),
        .key_ready (tile_key_ready[6]),
        .key_data  (key_data[559:480]),
        .key_slot  (key_slot[62:54]),
        .key_close (key_close[6]),
        .run_valid (tile_run_valid[6]),
        .run_ready (run_ready[6]),
        .run_key   (tile_run_key[559:480]),
        .run_slot  (tile_run_slot[62:54]),
        .run_last  (tile_run_last[6]),
        .run_empty (tile_run_empty[6])
    );

    srt_iso_clamp u_clamp_6 (
        .iso_en         (iso_en),
        .scan_en        (scan_en),
        .tile_key_ready (tile_key_ready[6]),
        .tile_run_valid (tile_run_valid[6]),
        .tile_run_key   (tile_run_key[559:480]),
        .tile_run_slot  (tile_run_slot[62:54]),
        .tile_run_last  (tile_run_last[6]),
        .tile_run_empty (tile_run_empty[6]),
        .tile_scan_out  (tile_scan_out[111:96]),
        .key_ready      (key_ready[6]),
        .run_valid      (run_valid[6]),
        .run_key        (run_key[559:480]),
        .run_slot       (run_slot[62:54]),
        .run_last       (run_last[6]),
        .run_empty      (run_empty[6]),
        .scan_out       (scan_out[111:96])
    );

    srt_clock_gate u_tile_clock_gate_7 (
        .clk         (clk),
        .enable      (tile_clock_enable[7]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[7])
    );

    srt_tile u_tile_7 (
        .clk       (tile_clk[7]),
        .rst_n     (tile_rst_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in[127:112]),
        .scan_out  (tile_scan_out[127:112]),
        .key_valid (key_valid[7]),
        .key_ready (tile_key_ready[7]),
        .key_data  (key_data[639:560]),
        .key_slot  (key_slot[71:63]),
        .key_close (key_close[7]),
        .run_valid (tile_run_valid[7]),
        .run_ready (run_ready[7]),
        .run_key   (tile_run_key[639:560]),
        .run_slot  (tile_run_slot[71:63]),
        .run_last  (tile_run_last[7]),
        .run_empty (tile_run_empty[7])
    );

    srt_iso_clamp u_clamp_7 (
        .iso_en         (iso_en),
        .scan_en        (scan_en),
        .tile_key_ready (tile_key_ready[7]),
        .tile_run_valid (tile_run_valid[7]),
        .tile_run_key   (tile_run_key[639:560]),
        .tile_run_slot  (tile_run_slot[71:63]),
        .tile_run_last  (tile_run_last[7]),
        .tile_run_empty (tile_run_empty[7]),
        .tile_scan_out  (tile_scan_out[127:112]),
        .key_ready      (key_ready[7]),
        .run_valid      (run_valid[7]),
        .run_key        (run_key[639:560]),
        .run_slot       (run_slot[71:63]),
        .run_last       (run_last[7]),
        .run_empty      (run_empty[7]),
        .scan_out       (scan_out[127:112])
    );

    //--------------------------------------------------------------------------
    // Merge tree
    //--------------------------------------------------------------------------
    wire        mf_valid;
    wire        mf_ready;
    wire [79:0] mf_key;
    wire [8:0]  mf_slot;
    wire        mf_last;

    srt_merge u_merge (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .run_valid   (run_valid),
        .run_ready   (run_ready),
        .run_key     (run_key),
        .run_slot    (run_slot),
        .run_last    (run_last),
        .run_empty   (run_empty),
        .mask_valid  (mask_valid),
        .mask_ready  (mask_ready),
        .mask        (mask),
        .mf_valid    (mf_valid),
        .mf_ready    (mf_ready),
        .mf_key      (mf_key),
        .mf_slot     (mf_slot),
        .mf_last     (mf_last),
        .merge_empty (merge_empty)
    );

    //--------------------------------------------------------------------------
    // Output packer
    //--------------------------------------------------------------------------
    srt_out_pack u_out_pack (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .mf_valid      (mf_valid),
        .mf_ready      (mf_ready),
        .mf_key        (mf_key),
        .mf_slot       (mf_slot),
        .mf_last       (mf_last),
        .rd_valid      (rd_valid),
        .rd_slot       (rd_slot),
        .rd_data_valid (rd_data_valid),
        .rd_data       (rd_data),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .pack_empty    (pack_empty)
    );

    //--------------------------------------------------------------------------
    // Memory test
    //--------------------------------------------------------------------------
    wire bist_refused;

    srt_mbist u_mbist (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .bist_start   (bist_start),
        .unit_idle    (unit_idle),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail),
        .mbist_busy   (mbist_busy),
        .bist_refused (bist_refused),
        .test_enable  (test_enable),
        .test_ce      (test_ce),
        .test_we      (test_we),
        .test_addr    (test_addr),
        .test_wdata   (test_wdata),
        .test_zero    (test_zero),
        .test_ones    (test_ones)
    );

    //--------------------------------------------------------------------------
    // Status flags
    //--------------------------------------------------------------------------
    assign stat_slots_used = slots_used;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            stat_busy <= 1'b0;
            stat_err_partial <= 1'b0;
            stat_err_count <= 1'b0;
            stat_err_bist <= 1'b0;
            stat_err_wait <= 1'b0;
        end
        else begin
            stat_busy <= ~unit_idle;
            if (err_partial)
                stat_err_partial <= 1'b1;
            else if (status_clear)
                stat_err_partial <= 1'b0;
            if (err_count)
                stat_err_count <= 1'b1;
            else if (status_clear)
                stat_err_count <= 1'b0;
            if (bist_refused)
                stat_err_bist <= 1'b1;
            else if (status_clear)
                stat_err_bist <= 1'b0;
            if (write_wait)
                stat_err_wait <= 1'b1;
            else if (status_clear)
                stat_err_wait <= 1'b0;
        end
    end

    //--------------------------------------------------------------------------
    // Fabric bus pipeline
    //--------------------------------------------------------------------------
    srt_fab_pipe u_fab_pipe (
        .fab_clk       (fab_clk),
        .fab_rst_n     (bus_rst_n),
        .fab_in_data   (fab_in_data),
        .fab_in_valid  (fab_in_valid),
        .fab_out_data  (fab_out_data),
        .fab_out_valid (fab_out_valid)
    );

    //--------------------------------------------------------------------------
    // Top scan chains
    //--------------------------------------------------------------------------
    // The top chains are stitched after synthesis, so their inputs have no
    // load in RTL and their outputs are tied low.
    wire [49:0] top_scan_in_unused = scan_in[177:128];

    assign scan_out[177:128] = 50'd0;

endmodule
