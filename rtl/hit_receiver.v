// Link receiver in the hit_clk domain.
// We register the link word and the busy value the link saw at every edge,
// and write a word that was valid and not refused into the FIFO of its view
// in the next cycle (an end-of-event word goes into both). Busy rises when
// either FIFO would have fewer than four free entries after the held word is
// written, and stays high in reset and while BIST runs.
`default_nettype none

module hit_receiver (
    input  wire        hit_clk,
    input  wire        rst_n,
    input  wire [17:0] hit_data,
    input  wire        hit_valid,
    output wire        hit_busy,
    input  wire        bist_active,
    output wire        fifo_x_write_en,
    output wire        fifo_y_write_en,
    output wire [31:0] fifo_write_data,
    input  wire [8:0]  fifo_x_free,
    input  wire [8:0]  fifo_y_free
);

    localparam [8:0] BUSY_MARGIN = 9'd4;

    // Link input registers
    reg [17:0] link_data;
    reg        link_valid;
    reg        link_busy_seen;
    reg        busy_q;

    always @(posedge hit_clk or negedge rst_n) begin
        if (!rst_n) begin
            link_data      <= 18'd0;
            link_valid     <= 1'b0;
            link_busy_seen <= 1'b0;
        end else begin
            link_data      <= hit_data;
            link_valid     <= hit_valid;
            link_busy_seen <= busy_q;
        end
    end

    // Word steering
    wire link_view         = link_data[17];
    wire link_end_of_event = link_data[16];
    wire link_accept       = link_valid && !link_busy_seen;
    wire write_x           = link_accept && (link_end_of_event || !link_view);
    wire write_y           = link_accept && (link_end_of_event || link_view);

    assign fifo_x_write_en = write_x;
    assign fifo_y_write_en = write_y;
    assign fifo_write_data = {14'd0, link_data};

    // Busy flag
    wire bist_active_synced;

    sync_2ff u_bist_sync (
        .clk   (hit_clk),
        .rst_n (rst_n),
        .d     (bist_active),
        .q     (bist_active_synced)
    );

    wire x_room_low = fifo_x_free < (BUSY_MARGIN + {8'd0, write_x});
    wire y_room_low = fifo_y_free < (BUSY_MARGIN + {8'd0, write_y});

    // Nothing may sit between this flop and its pad, because the output pad
    // takes most of the time the link allows
    always @(posedge hit_clk or negedge rst_n) begin
        if (!rst_n)
            busy_q <= 1'b1;
        else
            busy_q <= x_room_low || y_room_low || bist_active_synced;
    end

    assign hit_busy = busy_q;

endmodule

`default_nettype wire
