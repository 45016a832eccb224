//------------------------------------------------------------------------------
// gate_rates_tb.sv  Enable rates of the top's clock gates
//------------------------------------------------------------------------------
// Wraps the testbench and counts, in every core clock cycle after the core
// reset, the cycles in which each clock gate of the top's own banks is
// enabled. It prints GATE <gate> <loads> <cycles> for each and GATES DONE
// at the end.
module gate_rates_tb;

    srt_tb tb ();

    longint cycles = 0;
    longint store [0:14];
    longint leaf_skid [0:7];
    longint node_skid [0:6];
    longint key [0:7];
    longint entry [0:5];
    longint tail = 0;

    initial begin
        for (int i = 0; i < 15; i++) store[i] = 0;
        for (int i = 0; i < 8; i++) begin leaf_skid[i] = 0; key[i] = 0; end
        for (int i = 0; i < 7; i++) node_skid[i] = 0;
        for (int i = 0; i < 6; i++) entry[i] = 0;
    end

    always @(posedge tb.dut.clk)
        if (tb.dut.core_rst_n === 1'b1) begin
            cycles++;
            if (tb.dut.u_run_buffer.u_tail_gate.enable) tail++;
        end

    genvar g;
    generate
        for (g = 0; g < 15; g++) begin : g_store
            always @(posedge tb.dut.clk)
                if (tb.dut.core_rst_n === 1'b1 && tb.dut.u_merge.u_fifo.g_store[g].u_gate.enable)
                    store[g]++;
        end
        for (g = 0; g < 8; g++) begin : g_tile
            always @(posedge tb.dut.clk)
                if (tb.dut.core_rst_n === 1'b1) begin
                    if (tb.dut.u_merge.g_leaf[g].u_skid_gate.enable) leaf_skid[g]++;
                    if (tb.dut.u_key_deal.g_tile[g].u_key_gate.enable) key[g]++;
                end
        end
        for (g = 0; g < 7; g++) begin : g_node
            always @(posedge tb.dut.clk)
                if (tb.dut.core_rst_n === 1'b1 && tb.dut.u_merge.g_node[g].u_node.u_skid_gate.enable)
                    node_skid[g]++;
        end
        for (g = 0; g < 6; g++) begin : g_entry
            always @(posedge tb.dut.clk)
                if (tb.dut.core_rst_n === 1'b1 && tb.dut.u_out_pack.g_entry[g].u_gate.enable)
                    entry[g]++;
        end
    endgenerate

    final begin
        for (int i = 0; i < 6; i++)
            $display("GATE u_out_pack.g_entry[%0d].u_gate %0d %0d", i, entry[i], cycles);
        for (int i = 0; i < 15; i++)
            $display("GATE u_merge.u_fifo.g_store[%0d].u_gate %0d %0d", i, store[i], cycles);
        for (int i = 0; i < 8; i++)
            $display("GATE u_merge.g_leaf[%0d].u_skid_gate %0d %0d", i, leaf_skid[i], cycles);
        for (int i = 0; i < 7; i++)
            $display("GATE u_merge.g_node[%0d].u_node.u_skid_gate %0d %0d", i, node_skid[i], cycles);
        for (int i = 0; i < 8; i++)
            $display("GATE u_key_deal.g_tile[%0d].u_key_gate %0d %0d", i, key[i], cycles);
        $display("GATE u_run_buffer.u_tail_gate %0d %0d", tail, cycles);
        $display("GATES DONE %0d", cycles);
    end

endmodule
