//------------------------------------------------------------------------------
// srt_sync.v  Two-flop synchronizer for one asynchronous bit
//------------------------------------------------------------------------------
module srt_sync #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire data_in,
    output wire data_out
);

    reg [1:0] stage;

    // The destination reset clears both stages asynchronously, so no gate
    // sits in front of the second stage.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage <= {2{RESET_VALUE}};
        else
            stage <= {stage[0], data_in};
    end

    assign data_out = stage[1];

endmodule
