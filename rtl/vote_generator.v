`default_nettype none

// Reads one FIFO word every four cycles and issues the four slope groups of a hit to the lanes
// in consecutive cycles, or a single marker for an end-of-event word. A read is issued while the
// third group of the previous hit goes out, so the next hit arrives just as the last group leaves,
// and a word that arrives during a stall waits in a spare register. The generator also keeps the
// vote-cycle count of its view, which is only known once a bank write closes the cycles before it.
module vote_generator (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hold,
    input  wire         stall,
    input  wire         fifo_empty,
    input  wire [16:0]  fifo_read_data,
    output wire         fifo_read_en,
    input  wire [383:0] height_table,
    output wire         issue_valid,
    output wire         issue_marker,
    output wire [1:0]   issue_group,
    output wire [4:0]   issue_layer,
    output wire [10:0]  issue_strip,
    output wire [11:0]  issue_height,
    output wire         hit_read,
    input  wire [3:0]   bank_write,
    input  wire         scan_running,
    input  wire         marker_release,
    output wire         vote_active
);

    localparam COUNTER_BITS = 24;

    reg  [1:0]  read_pending;
    reg         active;
    reg  [1:0]  group;
    reg  [15:0] current_hit;
    reg         next_valid;
    reg         next_marker;
    reg  [15:0] next_hit;
    reg  [11:0] current_height;
    reg  [11:0] next_height;
    reg  [1:0]  markers_outstanding;
    reg         event_has_hits;

    // word arriving from the FIFO
    wire arriving = read_pending[1];
    wire arriving_marker = fifo_read_data[16];

    // issue source
    wire from_next = !active && next_valid;
    wire from_fifo = !active && !next_valid && arriving;
    wire issue_any = !stall && (active || from_next || from_fifo);
    wire source_marker = next_valid ? next_marker : arriving_marker;
    wire [15:0] source_hit = active ? current_hit : (next_valid ? next_hit : fifo_read_data[15:0]);

    assign issue_marker = issue_any && !active && source_marker;
    assign issue_valid = issue_any && !issue_marker;
    assign issue_group = active ? group : 2'd0;
    assign issue_layer = source_hit[15:11];
    assign issue_strip = source_hit[10:0];

    // The height is looked up as a word arrives from the FIFO and kept with the hit, so the lane's
    // first stage sees a register or one table lookup, never a lookup behind the source mux.
    wire [11:0] fifo_height = height_table[fifo_read_data[15:11] * 12 +: 12];
    wire [11:0] source_height = active ? current_height : (next_valid ? next_height : fifo_height);

    assign issue_height = source_height;

    // Hits of the next event are read only once the scan of the closed event has started, so
    // its vote window never overlaps the one before.
    wire next_event_open = markers_outstanding == 2'd0 || (markers_outstanding == 2'd1 && scan_running);

    assign fifo_read_en = !hold && !stall && !fifo_empty && read_pending == 2'b00 && !next_valid
                          && next_event_open && (!active || group[1]);

    assign hit_read = arriving && !arriving_marker;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 2'b00;
            active <= 1'b0;
            group <= 2'd0;
            current_hit <= 16'd0;
            current_height <= 12'd0;
            next_valid <= 1'b0;
            next_marker <= 1'b0;
            next_hit <= 16'd0;
            next_height <= 12'd0;
            markers_outstanding <= 2'd0;
            event_has_hits <= 1'b0;
        end else begin
            read_pending <= {read_pending[0], fifo_read_en};

            if (issue_valid) begin
                if (active) begin
                    group <= group + 2'd1;
                    if (group == 2'd3)
                        active <= 1'b0;
                end else begin
                    current_hit <= source_hit;
                    current_height <= source_height;
                    active <= 1'b1;
                    group <= 2'd1;
                end
            end

            if (!stall && from_next)
                next_valid <= 1'b0;

            if (arriving && !(issue_any && from_fifo)) begin
                next_valid <= 1'b1;
                next_marker <= arriving_marker;
                next_hit <= fifo_read_data[15:0];
                next_height <= fifo_height;
            end

            if (arriving)
                event_has_hits <= !arriving_marker;

            if (issue_marker && !(marker_release && markers_outstanding != 2'd0))
                markers_outstanding <= markers_outstanding + 2'd1;
            else if (!issue_marker && marker_release && markers_outstanding != 2'd0)
                markers_outstanding <= markers_outstanding - 2'd1;
        end
    end

    // Vote-cycle accounting. A window runs from the first hit read of an event to its last bank
    // write, so cycles are held as pending and committed by the next write of the event. Slot
    // "bank" belongs to the event in the banks, slot "ahead" to the next one.
    function [COUNTER_BITS-1:0] advance;
        input [COUNTER_BITS-1:0] value;
        input                    step;
        begin
            if (&value)
                advance = value;
            else
                advance = value + {{(COUNTER_BITS-1){1'b0}}, step};
        end
    endfunction

    reg  [1:0]              counting_history;
    reg  [COUNTER_BITS-1:0] since_write;
    reg  [COUNTER_BITS-1:0] bank_pending;
    reg  [COUNTER_BITS-1:0] ahead_pending;
    reg                     ahead_started;
    reg  [COUNTER_BITS-1:0] committed;
    reg  [COUNTER_BITS-1:0] debt;

    wire counting = !scan_running;
    wire any_write = |bank_write;
    wire start_window = hit_read && !event_has_hits;

    // the read cycle and the cycle after it are counted too
    wire [1:0] start_cycles = {1'b0, counting_history[1]} + {1'b0, counting_history[0]} + {1'b0, counting};
    wire [COUNTER_BITS-1:0] window_start = {{(COUNTER_BITS-2){1'b0}}, start_cycles};

    wire [1:0] markers_after_release = (marker_release && markers_outstanding != 2'd0)
                                     ? markers_outstanding - 2'd1 : markers_outstanding;
    wire [COUNTER_BITS-1:0] since_write_advanced = advance(since_write, counting);
    wire [COUNTER_BITS-1:0] bank_advanced = advance(bank_pending, counting);
    wire [COUNTER_BITS-1:0] ahead_advanced = advance(ahead_pending, counting);
    wire [COUNTER_BITS-1:0] closed = (since_write < bank_pending) ? since_write : bank_pending;
    wire [COUNTER_BITS-1:0] commit = any_write ? closed + {{(COUNTER_BITS-1){1'b0}}, 1'b1}
                                               : {COUNTER_BITS{1'b0}};

    assign vote_active = debt != {COUNTER_BITS{1'b0}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counting_history <= 2'b00;
            since_write <= {COUNTER_BITS{1'b1}};
            bank_pending <= {COUNTER_BITS{1'b0}};
            ahead_pending <= {COUNTER_BITS{1'b0}};
            ahead_started <= 1'b0;
            committed <= {COUNTER_BITS{1'b0}};
            debt <= {COUNTER_BITS{1'b0}};
        end else begin
            counting_history <= {counting_history[0], counting};

            if (any_write)
                since_write <= {COUNTER_BITS{1'b0}};
            else
                since_write <= since_write_advanced;

            if (start_window && markers_after_release == 2'd0)
                bank_pending <= window_start;
            else if (marker_release)
                bank_pending <= ahead_started ? ahead_advanced : {COUNTER_BITS{1'b0}};
            else
                bank_pending <= bank_advanced;

            if (start_window && markers_after_release == 2'd1) begin
                ahead_pending <= window_start;
                ahead_started <= 1'b1;
            end else begin
                ahead_pending <= ahead_advanced;
                if (marker_release)
                    ahead_started <= 1'b0;
            end

            // registered once to keep the compare and both adds out of one cycle
            committed <= commit;
            debt <= debt + committed - {{(COUNTER_BITS-1){1'b0}}, vote_active};
        end
    end

endmodule

`default_nettype wire
