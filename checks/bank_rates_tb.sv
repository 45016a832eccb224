//------------------------------------------------------------------------------
// bank_rates_tb.sv  Load rates of the top's register banks
//------------------------------------------------------------------------------
// Wraps the testbench and counts, in every core clock cycle after the core
// reset, the cycles in which each bank of registers that shares a load
// enable loads. The enables are the load conditions of the RTL of release
// 1.2, read by hierarchical name. It prints one line per bank,
//   RATE <bank> <flops> <loads> <cycles>
// a line for each other load condition that a bank's function allows,
//   ALTRATE <bank> <condition> <flops> <loads> <cycles>
// and a line RATES DONE at the end; runs/bank_table.py reads them.
module bank_rates_tb;

    srt_tb tb ();

    longint cycles = 0;

    // One counter per bank
    longint pack_entry [0:5];
    longint pack_key0, pack_tdata, pack_rd_slot;
    longint rb_rd_data, rb_head, rb_tail;
    longint fifo_store [0:14];
    longint fifo_head;
    longint leaf_main [0:7];
    longint leaf_skid [0:7];
    longint leaf_skid_push [0:7];
    longint node_out [0:6];
    longint node_skid [0:6];
    longint node_emit [0:6];
    longint deal_key [0:7];
    longint align_advance, align_beat, align_skid;

    initial begin
        for (int i = 0; i < 6; i++) pack_entry[i] = 0;
        for (int i = 0; i < 15; i++) fifo_store[i] = 0;
        for (int i = 0; i < 8; i++) begin
            leaf_main[i] = 0; leaf_skid[i] = 0; leaf_skid_push[i] = 0; deal_key[i] = 0;
        end
        for (int i = 0; i < 7; i++) begin
            node_out[i] = 0; node_skid[i] = 0; node_emit[i] = 0;
        end
        pack_key0 = 0; pack_tdata = 0; pack_rd_slot = 0;
        rb_rd_data = 0; rb_head = 0; rb_tail = 0; fifo_head = 0;
        align_advance = 0; align_beat = 0; align_skid = 0;
    end

`define PACK tb.dut.u_out_pack
`define RB   tb.dut.u_run_buffer
`define MRG  tb.dut.u_merge
`define FIFO tb.dut.u_merge.u_fifo
`define DEAL tb.dut.u_key_deal
`define ALN  tb.dut.u_in_align

    always @(posedge tb.dut.clk) begin
        if (tb.dut.core_rst_n === 1'b1) begin
            cycles++;
            // Packer: an entry loads when a record lands in it or on a retire
            if (`PACK.g_entry[0].land | `PACK.retire) pack_entry[0]++;
            if (`PACK.g_entry[1].land | `PACK.retire) pack_entry[1]++;
            if (`PACK.g_entry[2].land | `PACK.retire) pack_entry[2]++;
            if (`PACK.g_entry[3].land | `PACK.retire) pack_entry[3]++;
            if (`PACK.g_entry[4].land | `PACK.retire) pack_entry[4]++;
            if (`PACK.g_entry[5].land | `PACK.retire) pack_entry[5]++;
            if (`PACK.pop) begin pack_key0++; pack_rd_slot++; end
            if (`PACK.emit) pack_tdata++;
            // Run buffer
            if (`RB.read_valid_2) rb_rd_data++;
            if (~`RB.head_valid | `RB.pop) rb_head++;
            if (`RB.take & `RB.head_valid & ~`RB.pop) rb_tail++;
            // Merge FIFO: every push writes the entry at the write pointer
            for (int i = 0; i < 15; i++)
                if (`FIFO.push && `FIFO.write_pointer == i) fifo_store[i]++;
            if (`FIFO.head_free) fifo_head++;
            // Dealer
            for (int i = 0; i < 8; i++)
                if (`DEAL.load_key[i]) deal_key[i]++;
            // Realigner
            if (`ALN.advance) align_advance++;
            if (`ALN.beat_free) align_beat++;
            if (~`ALN.skid_valid) align_skid++;
        end
    end

    // Merge leaves and nodes, one block per index
    genvar g;
    generate
        for (g = 0; g < 8; g++) begin : g_leaf
            always @(posedge tb.dut.clk) begin
                if (tb.dut.core_rst_n === 1'b1) begin
                    if (`MRG.g_leaf[g].main_free) leaf_main[g]++;
                    if (~`MRG.g_leaf[g].main_free & ~`MRG.g_leaf[g].skid_valid) leaf_skid[g]++;
                    if (~`MRG.g_leaf[g].main_free & ~`MRG.g_leaf[g].skid_valid & `MRG.g_leaf[g].push)
                        leaf_skid_push[g]++;
                end
            end
        end
        for (g = 0; g < 7; g++) begin : g_node
            always @(posedge tb.dut.clk) begin
                if (tb.dut.core_rst_n === 1'b1) begin
                    if (`MRG.g_node[g].u_node.main_free &
                        (`MRG.g_node[g].u_node.skid_valid | `MRG.g_node[g].u_node.emit)) node_out[g]++;
                    if (~`MRG.g_node[g].u_node.main_free & `MRG.g_node[g].u_node.emit) node_skid[g]++;
                    if (`MRG.g_node[g].u_node.emit) node_emit[g]++;
                end
            end
        end
    endgenerate

    final begin
        for (int i = 0; i < 6; i++)
            $display("RATE u_out_pack.g_entry[%0d].data+last 801 %0d %0d", i, pack_entry[i], cycles);
        $display("RATE u_out_pack.key_stage0+last_stage[0] 81 %0d %0d", pack_key0, cycles);
        $display("RATE u_out_pack.key_stage1..3+last_stage[3:1] 243 %0d %0d", cycles, cycles);
        $display("RATE u_out_pack.rd_slot 9 %0d %0d", pack_rd_slot, cycles);
        $display("RATE u_out_pack.m_axis_tdata 512 %0d %0d", pack_tdata, cycles);
        $display("RATE u_run_buffer.rd_data 720 %0d %0d", rb_rd_data, cycles);
        $display("RATE u_run_buffer.write_data 720 %0d %0d", cycles, cycles);
        $display("RATE u_run_buffer.head_entry 96 %0d %0d", rb_head, cycles);
        $display("RATE u_run_buffer.tail_entry 96 %0d %0d", rb_tail, cycles);
        for (int i = 0; i < 15; i++)
            $display("RATE u_merge.u_fifo.store[%0d] 90 %0d %0d", i, fifo_store[i], cycles);
        $display("RATE u_merge.u_fifo.out_data 90 %0d %0d", fifo_head, cycles);
        for (int i = 0; i < 8; i++) begin
            $display("RATE u_merge.g_leaf[%0d].main 91 %0d %0d", i, leaf_main[i], cycles);
            $display("RATE u_merge.g_leaf[%0d].skid 91 %0d %0d", i, leaf_skid[i], cycles);
            $display("ALTRATE u_merge.g_leaf[%0d].skid load_and_push 91 %0d %0d", i, leaf_skid_push[i], cycles);
        end
        for (int i = 0; i < 7; i++) begin
            $display("RATE u_merge.g_node[%0d].u_node.out 91 %0d %0d", i, node_out[i], cycles);
            $display("RATE u_merge.g_node[%0d].u_node.skid 91 %0d %0d", i, node_skid[i], cycles);
            $display("ALTRATE u_merge.g_node[%0d].u_node.skid emit 91 %0d %0d", i, node_emit[i], cycles);
        end
        for (int i = 0; i < 8; i++)
            $display("RATE u_key_deal.key_data+key_slot[%0d] 89 %0d %0d", i, deal_key[i], cycles);
        $display("RATE u_in_align.advance(tok_payload,tok_key,previous_data,older_data) 1568 %0d %0d", align_advance, cycles);
        $display("RATE u_in_align.beat 546 %0d %0d", align_beat, cycles);
        $display("RATE u_in_align.skid 546 %0d %0d", align_skid, cycles);
        $display("RATES DONE %0d", cycles);
    end

endmodule
