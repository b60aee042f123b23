`default_nettype none

// Pairs the X and Y peaks of an event. Each pass loads up to PAIR_ENTRIES Y peaks into registers
// and streams the X list past them. An X peak stays in the match stage while its matches are
// issued lowest Y index first, one a cycle. We hold every seed back by one, so the last seed of
// the event can still be flagged when pairing finds nothing after it.
module pairing #(
    parameter PAIR_ENTRIES = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire [8:0]  count_x,
    input  wire [8:0]  count_y,
    input  wire [1:0]  event_number,
    input  wire [4:0]  min_overlap,
    output wire        list_x_read_en,
    output wire [7:0]  list_x_read_address,
    input  wire [31:0] list_x_read_data,
    output wire        list_y_read_en,
    output wire [7:0]  list_y_read_address,
    input  wire [31:0] list_y_read_data,
    input  wire        seed_almost_full,
    output reg         seed_push,
    output reg  [31:0] seed,
    output reg         seed_last,
    output reg         event_done,
    output reg  [17:0] peak_count
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_LOAD = 2'd1;
    localparam [1:0] STATE_STREAM = 2'd2;
    localparam [1:0] STATE_FINISH = 2'd3;

    localparam INDEX_BITS = $clog2(PAIR_ENTRIES + 1);
    localparam SLOT_BITS = $clog2(PAIR_ENTRIES);
    localparam [8:0] PASS_SIZE = PAIR_ENTRIES;

    // peak fields kept here: {first[4:0], last[4:0], slope[3:0], bin[5:0]}
    localparam PEAK_BITS = 20;
    localparam X_DEPTH = 4;

    reg [1:0] state;
    reg [8:0] total_x;
    reg [8:0] total_y;
    reg [1:0] event_tag;
    reg [8:0] pass_base;

    // Y load
    reg [INDEX_BITS-1:0]             y_issue;
    reg [1:0]                        y_pipe_valid;
    reg [SLOT_BITS-1:0]              y_pipe_slot0;
    reg [SLOT_BITS-1:0]              y_pipe_slot1;
    wire [PEAK_BITS*PAIR_ENTRIES-1:0] y_entries;
    reg [PAIR_ENTRIES-1:0]           y_valid;

    wire [8:0] y_index = pass_base + {{(9-INDEX_BITS){1'b0}}, y_issue};
    wire       load_issue = state == STATE_LOAD && y_issue < PAIR_ENTRIES && y_index < total_y;
    wire       load_done = state == STATE_LOAD && !load_issue && y_pipe_valid == 2'b00;

    assign list_y_read_en = load_issue;
    assign list_y_read_address = y_index[7:0];

    // X stream
    reg [8:0]               x_issue;
    reg [1:0]               x_pipe;
    reg [PEAK_BITS*X_DEPTH-1:0] x_fifo;
    reg [2:0]               x_fifo_count;
    reg                     x_valid;
    reg [PEAK_BITS-1:0]     x_current;
    reg [PAIR_ENTRIES-1:0]  pending;

    wire [2:0] x_claimed = x_fifo_count + {2'b00, x_pipe[0]} + {2'b00, x_pipe[1]};
    wire       stream_issue = state == STATE_STREAM && x_issue < total_x && x_claimed < X_DEPTH;

    assign list_x_read_en = stream_issue;
    assign list_x_read_address = x_issue[7:0];

    // match stage
    wire [PAIR_ENTRIES-1:0] lowest = pending & (~pending + {{(PAIR_ENTRIES-1){1'b0}}, 1'b1});
    wire                    issue_seed = state == STATE_STREAM && x_valid && pending != {PAIR_ENTRIES{1'b0}}
                                         && !seed_almost_full;
    wire [PAIR_ENTRIES-1:0] pending_after = issue_seed ? pending & ~lowest : pending;
    wire                    x_finished = !x_valid || pending_after == {PAIR_ENTRIES{1'b0}};
    wire                    x_load = state == STATE_STREAM && x_finished && x_fifo_count != 3'd0;
    wire                    stream_done = state == STATE_STREAM && x_issue == total_x && x_pipe == 2'b00
                                          && x_fifo_count == 3'd0 && x_finished;

    wire [PEAK_BITS-1:0] x_head = x_fifo[PEAK_BITS-1:0];
    wire [PAIR_ENTRIES-1:0] head_match;

    genvar slot;
    generate
        for (slot = 0; slot < PAIR_ENTRIES; slot = slot + 1) begin : g_match
            wire [9:0] y_layers = y_entries[PEAK_BITS*slot+10 +: 10];
            wire [4:0] shared_first = x_head[19:15] > y_layers[9:5] ? x_head[19:15] : y_layers[9:5];
            wire [4:0] shared_last = x_head[14:10] < y_layers[4:0] ? x_head[14:10] : y_layers[4:0];
            assign head_match[slot] = y_valid[slot]
                                      && {1'b0, shared_last} + 6'd1 >= {1'b0, shared_first} + {1'b0, min_overlap};
        end
    endgenerate

    // seed of the lowest pending match
    reg [PEAK_BITS-1:0] y_selected;
    integer select;
    always @* begin
        y_selected = {PEAK_BITS{1'b0}};
        for (select = 0; select < PAIR_ENTRIES; select = select + 1)
            y_selected = y_selected | ({PEAK_BITS{lowest[select]}} & y_entries[PEAK_BITS*select +: PEAK_BITS]);
    end

    wire [4:0]  overlap_first = x_current[19:15] > y_selected[19:15] ? x_current[19:15] : y_selected[19:15];
    wire [4:0]  overlap_last = x_current[14:10] < y_selected[14:10] ? x_current[14:10] : y_selected[14:10];
    wire [31:0] new_seed = {x_current[9:6], x_current[5:0], y_selected[9:6], y_selected[5:0],
                            overlap_first, overlap_last, event_tag};

    wire unused_list_bits = ^{list_x_read_data[31:PEAK_BITS], list_y_read_data[31:PEAK_BITS]};

    reg        held_valid;
    reg [31:0] held_seed;

    // Slots are written by a loop over constant indices, because a part-select at a variable
    // offset reads as a shift with unknown fill, which some simulators of the read netlist assign.
    integer load_slot;

    // Y slots, each on a gate that opens only when the slot is loaded
    generate
        for (slot = 0; slot < PAIR_ENTRIES; slot = slot + 1) begin : g_slot
            reg [PEAK_BITS-1:0] entry;
            wire                slot_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (y_pipe_valid[1] && y_pipe_slot1 == slot),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk or negedge rst_n) begin
                if (!rst_n)
                    entry <= {PEAK_BITS{1'b0}};
                else
                    entry <= list_y_read_data[PEAK_BITS-1:0];
            end

            assign y_entries[PEAK_BITS*slot +: PEAK_BITS] = entry;
        end
    endgenerate

    // The rest of the pairing holds while it is idle, apart from the Y load slot numbers, which
    // are read only behind their valid bits.
    wire active = start || state != STATE_IDLE || y_pipe_valid != 2'b00 || x_pipe != 2'b00
                  || seed_push || event_done;
    wire active_clk;

    clock_gate u_active_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    // X fifo, head at entry 0
    wire [2:0] x_base = x_fifo_count - {2'b00, x_load};
    wire [PEAK_BITS*X_DEPTH-1:0] x_fifo_next;

    genvar entry;
    generate
        for (entry = 0; entry < X_DEPTH; entry = entry + 1) begin : g_x_entry
            localparam [2:0] INDEX = entry;
            wire [PEAK_BITS-1:0] kept;
            if (entry < X_DEPTH - 1) begin : g_shift
                assign kept = x_load ? x_fifo[PEAK_BITS*(entry+1) +: PEAK_BITS] : x_fifo[PEAK_BITS*entry +: PEAK_BITS];
            end else begin : g_last
                assign kept = x_fifo[PEAK_BITS*entry +: PEAK_BITS];
            end
            assign x_fifo_next[PEAK_BITS*entry +: PEAK_BITS] =
                (x_pipe[1] && x_base == INDEX) ? list_x_read_data[PEAK_BITS-1:0] : kept;
        end
    endgenerate

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            total_x <= 9'd0;
            total_y <= 9'd0;
            event_tag <= 2'd0;
            pass_base <= 9'd0;
            peak_count <= 18'd0;
            y_issue <= {INDEX_BITS{1'b0}};
            y_pipe_valid <= 2'b00;
            y_pipe_slot0 <= {SLOT_BITS{1'b0}};
            y_pipe_slot1 <= {SLOT_BITS{1'b0}};
            y_valid <= {PAIR_ENTRIES{1'b0}};
            x_issue <= 9'd0;
            x_pipe <= 2'b00;
            x_fifo <= {(PEAK_BITS*X_DEPTH){1'b0}};
            x_fifo_count <= 3'd0;
            x_valid <= 1'b0;
            x_current <= {PEAK_BITS{1'b0}};
            pending <= {PAIR_ENTRIES{1'b0}};
            held_valid <= 1'b0;
            held_seed <= 32'd0;
            seed_push <= 1'b0;
            seed <= 32'd0;
            seed_last <= 1'b0;
            event_done <= 1'b0;
        end else begin
            seed_push <= 1'b0;
            event_done <= 1'b0;

            // Y load pipeline
            y_pipe_valid <= {y_pipe_valid[0], load_issue};
            y_pipe_slot0 <= y_issue[SLOT_BITS-1:0];
            y_pipe_slot1 <= y_pipe_slot0;
            if (load_issue)
                y_issue <= y_issue + {{(INDEX_BITS-1){1'b0}}, 1'b1};
            for (load_slot = 0; load_slot < PAIR_ENTRIES; load_slot = load_slot + 1) begin
                if (y_pipe_valid[1] && y_pipe_slot1 == load_slot)
                    y_valid[load_slot] <= 1'b1;
            end

            // X stream pipeline
            x_pipe <= {x_pipe[0], stream_issue};
            if (stream_issue)
                x_issue <= x_issue + 9'd1;
            x_fifo <= x_fifo_next;
            x_fifo_count <= x_base + {2'b00, x_pipe[1]};
            if (x_load) begin
                x_valid <= 1'b1;
                x_current <= x_head;
                pending <= head_match;
            end else begin
                if (x_finished)
                    x_valid <= 1'b0;
                pending <= pending_after;
            end

            // seeds
            if (issue_seed) begin
                held_valid <= 1'b1;
                held_seed <= new_seed;
                if (held_valid) begin
                    seed_push <= 1'b1;
                    seed <= held_seed;
                    seed_last <= 1'b0;
                end
            end

            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        total_x <= count_x;
                        total_y <= count_y;
                        event_tag <= event_number;
                        peak_count <= {count_y, count_x};
                        pass_base <= 9'd0;
                        y_issue <= {INDEX_BITS{1'b0}};
                        y_valid <= {PAIR_ENTRIES{1'b0}};
                        x_issue <= 9'd0;
                        if (count_x == 9'd0 || count_y == 9'd0)
                            state <= STATE_FINISH;
                        else
                            state <= STATE_LOAD;
                    end
                end
                STATE_LOAD: begin
                    if (load_done)
                        state <= STATE_STREAM;
                end
                STATE_STREAM: begin
                    if (stream_done) begin
                        x_valid <= 1'b0;
                        pass_base <= pass_base + PASS_SIZE;
                        y_issue <= {INDEX_BITS{1'b0}};
                        y_valid <= {PAIR_ENTRIES{1'b0}};
                        x_issue <= 9'd0;
                        if (pass_base + PASS_SIZE < total_y)
                            state <= STATE_LOAD;
                        else
                            state <= STATE_FINISH;
                    end
                end
                default: begin
                    if (held_valid) begin
                        if (!seed_almost_full) begin
                            seed_push <= 1'b1;
                            seed <= held_seed;
                            seed_last <= 1'b1;
                            held_valid <= 1'b0;
                        end
                    end else begin
                        event_done <= 1'b1;
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
