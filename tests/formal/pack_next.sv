//------------------------------------------------------------------------------
// pack_next.sv  Proof wrapper: the packer never waits for a successor
//------------------------------------------------------------------------------
// The merge FIFO holds an offered record, and once a record that does not end
// its run has been taken, the next one is offered from the following cycle,
// as the merge flow proofs show. The head record then always has its
// successor queued when a beat needs it. GAPS drops the second rule, which must fail the proof, and
// REACH covers a beat that takes words of both records.
module pack_next_check (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         mf_valid,
    input  wire [79:0]  mf_key,
    input  wire [8:0]   mf_slot,
    input  wire         mf_last,
    input  wire [719:0] rd_data,
    input  wire         m_axis_tready
);
    wire         mf_ready;
    wire         rd_valid;
    wire [8:0]   rd_slot;
    wire [511:0] m_axis_tdata;
    wire [63:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    wire         pack_empty;
    wire         scan_en = 1'b0;

    // Run buffer read return, three cycles after the request
    reg  [2:0] read_pipe;
    wire       rd_data_valid = read_pipe[2];

    always @(posedge clk)
        if (!rst_n)
            read_pipe <= 3'd0;
        else
            read_pipe <= {read_pipe[1:0], rd_valid};

    srt_out_pack u_pack (.*);

    // Merge FIFO
    reg started    = 1'b0;
    reg run_open   = 1'b0;
    reg held_valid = 1'b0;
    reg held_last;

    always @(posedge clk) begin
        started    <= 1'b1;
        held_valid <= rst_n & mf_valid & ~mf_ready;
        held_last  <= mf_last;
        if (!rst_n)
            run_open <= 1'b0;
        else if (mf_valid & mf_ready)
            run_open <= ~mf_last;
    end

    always @(*) begin
        if (!started)
            assume (!rst_n);
        if (held_valid)
            assume (mf_valid & (mf_last == held_last));
`ifndef GAPS
        if (run_open)
            assume (mf_valid);
`endif
    end

    // Head past word 9 and not the last of its run
    wire advance     = ~m_axis_tvalid | m_axis_tready;
    wire head_queued = u_pack.count != 3'd0;
    wire next_queued = u_pack.count > 3'd1;
    wire head_last   = |(u_pack.read_select & u_pack.entry_last);
    wire needs_next  = head_queued & ~head_last & (u_pack.position > 5'd9);

    always @(*)
        if (started)
            assert (!(needs_next & advance & ~next_queued));

`ifdef REACH
    always @(*)
        if (started & rst_n)
            cover (needs_next & advance);
`endif
endmodule
