//------------------------------------------------------------------------------
// srt_pwr_ctrl.v  Sleep and wake sequencer of the tile supply
//------------------------------------------------------------------------------
module srt_pwr_ctrl (
    input  wire clk,
    input  wire rst_n,

    input  wire pmu_sleep_req,
    output reg  pmu_sleep_ack,

    input  wire input_ready,
    input  wire job_open,
    input  wire unit_empty,
    input  wire mbist_busy,
    input  wire bist_start,

    output reg  iso_en,
    output reg  tile_rst_n,
    output reg  clocks_on,
    output reg  accept_stop
);

    localparam SETTLE_CYCLES     = 4;
    localparam TILE_RESET_CYCLES = 16;

    localparam [3:0] SETTLE   = 4'd0;
    localparam [3:0] WAKE     = 4'd1;
    localparam [3:0] OPEN     = 4'd2;
    localparam [3:0] RELEASE  = 4'd3;
    localparam [3:0] ACK_DROP = 4'd4;
    localparam [3:0] RUN      = 4'd5;
    localparam [3:0] DRAIN    = 4'd6;
    localparam [3:0] ISOLATE  = 4'd7;
    localparam [3:0] RESET    = 4'd8;
    localparam [3:0] STOP     = 4'd9;
    localparam [3:0] ASLEEP   = 4'd10;

    //--------------------------------------------------------------------------
    // Request synchronizer
    //--------------------------------------------------------------------------
    // The synchronizer is not cleared by the core reset. It keeps following
    // the pin, and the settle wait lets the live level reach the sequencer.
    wire sleep_req;

    srt_sync u_req_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (pmu_sleep_req),
        .data_out (sleep_req)
    );

    //--------------------------------------------------------------------------
    // Sequencer
    //--------------------------------------------------------------------------
    reg [3:0] state;
    reg [3:0] state_next;
    reg [4:0] count;

    wire count_done = (state == SETTLE) ? (count == SETTLE_CYCLES - 1) : (count == TILE_RESET_CYCLES - 1);

    // A beat or a test start taken at the edge that ends a cycle shows in
    // job_open, unit_empty and mbist_busy only one cycle later. Draining
    // therefore ends only in a cycle in which s_axis_tready is low and no
    // start is requested, and the acknowledge waits for a test that starts
    // during the isolation steps or the settle wait.
    wire test_quiet = ~mbist_busy & ~bist_start;
    wire drained = ~input_ready & ~job_open & unit_empty & test_quiet;

    always @(*) begin
        state_next = state;
        case (state)
            SETTLE:
                if (count_done)
                    state_next = !sleep_req ? WAKE : test_quiet ? ASLEEP : STOP;
            WAKE:
                if (count_done)
                    state_next = OPEN;
            OPEN:
                state_next = RELEASE;
            RELEASE:
                state_next = ACK_DROP;
            ACK_DROP:
                state_next = RUN;
            RUN:
                if (sleep_req)
                    state_next = DRAIN;
            DRAIN:
                if (drained)
                    state_next = ISOLATE;
            ISOLATE:
                state_next = RESET;
            RESET:
                state_next = STOP;
            STOP:
                if (test_quiet)
                    state_next = ASLEEP;
            ASLEEP:
                if (!sleep_req)
                    state_next = WAKE;
            default:
                state_next = SETTLE;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= SETTLE;
            count <= 5'd0;
        end
        else begin
            state <= state_next;
            if (state_next != state)
                count <= 5'd0;
            else if (state == SETTLE || state == WAKE)
                count <= count + 5'd1;
        end
    end

    //--------------------------------------------------------------------------
    // Registered outputs
    //--------------------------------------------------------------------------
    // Every output comes from a flop decoded from the next state, so the
    // clamps and the tile reset never glitch.
    wire next_open = state_next == OPEN || state_next == RELEASE || state_next == ACK_DROP || state_next == RUN || state_next == DRAIN;
    wire next_live = state_next == RELEASE || state_next == ACK_DROP || state_next == RUN || state_next == DRAIN || state_next == ISOLATE;
    wire next_stopped = state_next == SETTLE || state_next == STOP || state_next == ASLEEP;

    always @(posedge clk) begin
        if (!rst_n) begin
            iso_en <= 1'b1;
            tile_rst_n <= 1'b0;
            clocks_on <= 1'b0;
            accept_stop <= 1'b1;
        end
        else begin
            iso_en <= ~next_open;
            tile_rst_n <= next_live;
            clocks_on <= ~next_stopped;
            accept_stop <= state_next != RUN;
        end
    end

    // The wake sequence after a core reset keeps the acknowledge low, since
    // no request was answered.
    always @(posedge clk) begin
        if (!rst_n)
            pmu_sleep_ack <= 1'b0;
        else if (state_next == ASLEEP)
            pmu_sleep_ack <= 1'b1;
        else if (state_next == ACK_DROP)
            pmu_sleep_ack <= 1'b0;
    end

endmodule
