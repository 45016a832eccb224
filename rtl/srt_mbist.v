//------------------------------------------------------------------------------
// srt_mbist.v  March C- test of the run buffer macros
//------------------------------------------------------------------------------
module srt_mbist (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       bist_start,
    input  wire       unit_idle,
    output reg        bist_done,
    output reg        bist_fail,
    output wire       mbist_busy,
    output reg        bist_refused,

    output reg        test_enable,
    output reg        test_ce,
    output reg        test_we,
    output reg  [7:0] test_addr,
    output reg        test_wdata,
    input  wire [5:0] test_zero,
    input  wire [5:0] test_ones
);

    //--------------------------------------------------------------------------
    // Control states
    //--------------------------------------------------------------------------
    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] CHECK = 2'd1;
    localparam [1:0] MARCH = 2'd2;
    localparam [1:0] DRAIN = 2'd3;

    reg  [1:0] state;
    reg        check_second;
    reg  [2:0] element;
    reg  [7:0] address;
    reg        second_op;
    reg  [1:0] drain_count;
    reg  [2:0] check_valid;
    reg  [2:0] check_expect;
    reg        fail_seen;

    assign mbist_busy = state != IDLE;

    //--------------------------------------------------------------------------
    // March sequence
    //--------------------------------------------------------------------------
    // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
    // 4 down(r1,w0), 5 up(r0). The written value is element[0] and a read
    // expects its inverse.
    wire two_ops = (element != 3'd0) & (element != 3'd5);
    wire counting_down = (element == 3'd3) | (element == 3'd4);
    wire op_read = (element != 3'd0) & ~second_op;
    wire op_done = ~two_ops | second_op;
    wire element_done = op_done & (address == (counting_down ? 8'd0 : 8'd255));
    wire march_done = element_done & (element == 3'd5);
    wire next_down = (element == 3'd2) | (element == 3'd3);

    // A start needs unit_idle in its own cycle and the two after it.
    // mbist_busy rises in the first of these and the realigner stops taking
    // beats one cycle later, so a beat taken meanwhile shows in unit_idle by
    // the second and the start is refused.
    wire request = bist_start & unit_idle;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
            bist_refused <= 1'b0;
            test_enable <= 1'b0;
        end
        else begin
            bist_refused <= 1'b0;
            case (state)
                IDLE: begin
                    if (request)
                        state <= CHECK;
                    bist_refused <= bist_start & ~unit_idle;
                end
                CHECK: begin
                    if (!unit_idle) begin
                        state <= IDLE;
                        bist_refused <= 1'b1;
                    end
                    else if (check_second) begin
                        state <= MARCH;
                        bist_done <= 1'b0;
                        bist_fail <= 1'b0;
                        test_enable <= 1'b1;
                    end
                end
                MARCH: begin
                    if (march_done)
                        state <= DRAIN;
                end
                default: begin
                    if (drain_count == 2'd0) begin
                        state <= IDLE;
                        bist_done <= 1'b1;
                        bist_fail <= fail_seen;
                        test_enable <= 1'b0;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        check_second <= state == CHECK;
    end

    always @(posedge clk) begin
        if (state == CHECK) begin
            element <= 3'd0;
            address <= 8'd0;
            second_op <= 1'b0;
        end
        else if (state == MARCH) begin
            second_op <= two_ops & ~second_op;
            if (element_done) begin
                element <= element + 3'd1;
                address <= next_down ? 8'd255 : 8'd0;
            end
            else if (op_done)
                address <= counting_down ? address - 8'd1 : address + 8'd1;
        end
    end

    // The last read is compared three cycles after it leaves the sequencer
    always @(posedge clk) begin
        if (state == MARCH)
            drain_count <= 2'd3;
        else if (state == DRAIN)
            drain_count <= drain_count - 2'd1;
    end

    //--------------------------------------------------------------------------
    // Test port
    //--------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            test_ce <= 1'b0;
            test_we <= 1'b0;
        end
        else begin
            test_ce <= state == MARCH;
            test_we <= (state == MARCH) & ~op_read;
        end
    end

    always @(posedge clk) begin
        test_addr <= address;
        test_wdata <= element[0];
    end

    //--------------------------------------------------------------------------
    // Read compare
    //--------------------------------------------------------------------------
    // A read on the test port is sampled by the macro at the end of its
    // cycle, and the run buffer registers the word's all-zero and all-one
    // flags a cycle later, so the flags line up with check_valid[2].
    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 3'd0;
            fail_seen <= 1'b0;
        end
        else begin
            check_valid <= {check_valid[1:0], (state == MARCH) & op_read};
            if (state == CHECK)
                fail_seen <= 1'b0;
            else if (check_valid[2])
                fail_seen <= fail_seen | (check_expect[2] ? ~&test_ones : ~&test_zero);
        end
    end

    always @(posedge clk) begin
        check_expect <= {check_expect[1:0], ~element[0]};
    end

endmodule
