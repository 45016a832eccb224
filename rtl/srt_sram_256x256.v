//------------------------------------------------------------------------------
// srt_sram_256x256.v  Run buffer macro with memory test mux
//------------------------------------------------------------------------------
module srt_sram_256x256 (
    input  wire         clk,

    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata,

    input  wire         test_enable,
    input  wire         test_ce,
    input  wire         test_we,
    input  wire [7:0]   test_addr,
    input  wire         test_wdata
);

    // Test port select
    // The march patterns are all-zero or all-one words, so one test data bit
    // is replicated across the word.
    wire         macro_ce    = test_enable ? test_ce : ce;
    wire         macro_we    = test_enable ? test_we : we;
    wire [7:0]   macro_addr  = test_enable ? test_addr : addr;
    wire [255:0] macro_wdata = test_enable ? {256{test_wdata}} : wdata;

    fakeram7_256x256 u_macro (
        .rd_out  (rdata),
        .addr_in (macro_addr),
        .we_in   (macro_we),
        .wd_in   (macro_wdata),
        .clk     (clk),
        .ce_in   (macro_ce)
    );

endmodule
