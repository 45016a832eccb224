//------------------------------------------------------------------------------
// srt_reset_sync.v  Reset synchronizer, asynchronous assert
//------------------------------------------------------------------------------
module srt_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

    reg [1:0] stage;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n)
            stage <= 2'b00;
        else
            stage <= {stage[0], 1'b1};
    end

    assign rst_out_n = stage[1];

endmodule
