`default_nettype none

// Starts the peak scans of both views and hands the peak lists to pairing. After a core reset and
// after BIST both views run a clear-only scan while the generators are held. A real scan starts
// when all eight banks are stopped at their markers and pairing has given the lists back.
module scan_control (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       bist_active,
    input  wire [7:0] bank_stopped,
    input  wire       cleared_x,
    input  wire       cleared_y,
    input  wire       done_x,
    input  wire       done_y,
    input  wire       pairing_done,
    output reg        scan_start,
    output reg        clear_only,
    output wire       marker_release_x,
    output wire       marker_release_y,
    output wire       clearing,
    output reg        pairing_start,
    output reg  [1:0] pairing_event
);

    localparam [1:0] STATE_CLEAR = 2'd0;
    localparam [1:0] STATE_CLEAR_WAIT = 2'd1;
    localparam [1:0] STATE_IDLE = 2'd2;
    localparam [1:0] STATE_SCAN = 2'd3;

    reg [1:0] state;
    reg       seen_done_x;
    reg       seen_done_y;
    reg       lists_busy;
    reg [1:0] event_counter;
    reg       bist_active_delay;

    wire both_done = (seen_done_x || done_x) && (seen_done_y || done_y);
    wire bist_ended = bist_active_delay && !bist_active;

    assign clearing = state == STATE_CLEAR || state == STATE_CLEAR_WAIT;
    assign marker_release_x = cleared_x && !clear_only;
    assign marker_release_y = cleared_y && !clear_only;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_CLEAR;
            scan_start <= 1'b0;
            clear_only <= 1'b1;
            seen_done_x <= 1'b0;
            seen_done_y <= 1'b0;
            lists_busy <= 1'b0;
            event_counter <= 2'd0;
            pairing_start <= 1'b0;
            pairing_event <= 2'd0;
            bist_active_delay <= 1'b0;
        end else begin
            scan_start <= 1'b0;
            pairing_start <= 1'b0;
            bist_active_delay <= bist_active;

            if (done_x)
                seen_done_x <= 1'b1;
            if (done_y)
                seen_done_y <= 1'b1;
            if (pairing_done)
                lists_busy <= 1'b0;

            case (state)
                STATE_CLEAR: begin
                    scan_start <= 1'b1;
                    clear_only <= 1'b1;
                    seen_done_x <= 1'b0;
                    seen_done_y <= 1'b0;
                    state <= STATE_CLEAR_WAIT;
                end
                STATE_CLEAR_WAIT: begin
                    if (bist_ended)
                        state <= STATE_CLEAR;
                    else if (both_done)
                        state <= STATE_IDLE;
                end
                STATE_IDLE: begin
                    if (bist_ended) begin
                        state <= STATE_CLEAR;
                    end else if (&bank_stopped && !lists_busy && !bist_active) begin
                        scan_start <= 1'b1;
                        clear_only <= 1'b0;
                        seen_done_x <= 1'b0;
                        seen_done_y <= 1'b0;
                        pairing_event <= event_counter;
                        event_counter <= event_counter + 2'd1;
                        state <= STATE_SCAN;
                    end
                end
                default: begin
                    if (both_done) begin
                        pairing_start <= 1'b1;
                        lists_busy <= 1'b1;
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
