`default_nettype none

// An accumulator bank holds a vote queue that takes up to four votes a cycle and a read-modify-write
// pipeline (R, D, M, W) on a two-port SRAM that updates one cell a cycle. A vote finds the results
// of the three votes ahead of it through forwarding, with the address compares done in D, so M
// holds only the mux and the update. At an end-of-event marker the bank stops, and the peak finder
// takes both SRAM ports until the scan has cleared the bank and the marker is released.
module accumulator_bank #(
    parameter QUEUE_DEPTH = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [3:0]  vote_valid,
    input  wire [31:0] vote_address,
    input  wire [19:0] vote_layer,
    input  wire        marker_push,
    input  wire        marker_release,
    output reg         room_low,
    output reg         stopped,
    output wire        vote_write,
    input  wire        scan_own,
    input  wire        scan_read_en,
    input  wire [7:0]  scan_read_address,
    input  wire        scan_write_en,
    input  wire [7:0]  scan_write_address,
    output wire [15:0] read_data,
    input  wire        bist_clk,
    input  wire        bist_en,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [7:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_compare,
    input  wire        bist_expect,
    input  wire        bist_clear,
    output wire        bist_fail
);

    localparam ENTRY_BITS = 14;
    localparam COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
    localparam [15:0] EMPTY_CELL = 16'h03E0;
    localparam [COUNT_BITS+2:0] ROOM_LIMIT = QUEUE_DEPTH - 4;

    // queue entry: {marker, address[7:0], layer[4:0]}, head at entry 0
    reg [ENTRY_BITS*QUEUE_DEPTH-1:0] queue;
    reg [COUNT_BITS-1:0]             queue_count;

    reg        d_valid;
    reg [7:0]  d_address;
    reg [4:0]  d_layer;
    reg        m_valid;
    reg [7:0]  m_address;
    reg [4:0]  m_layer;
    reg        m_from_write;
    reg        m_from_forward;
    reg [15:0] m_forward_data;
    reg        w_valid;
    reg [7:0]  w_address;
    reg [15:0] w_data;
    reg        x_valid;
    reg [7:0]  x_address;
    reg [15:0] x_data;

    // take from the queue head, or bypass when the queue is empty
    wire                  queue_empty = queue_count == {COUNT_BITS{1'b0}};
    wire [ENTRY_BITS-1:0] head = queue[ENTRY_BITS-1:0];
    wire                  head_marker = head[13];
    wire                  taking = !stopped && !scan_own;
    wire                  take_head = taking && !queue_empty && !head_marker;
    wire                  stop_now = taking && !queue_empty && head_marker && !d_valid && !m_valid && !w_valid;
    wire                  pop = take_head || stop_now;

    wire       bypass = taking && queue_empty && vote_valid != 4'b0000;
    wire [3:0] first_vote = vote_valid & (~vote_valid + 4'd1);
    wire [3:0] bypass_lane = bypass ? first_vote : 4'b0000;
    wire [3:0] push_lane = vote_valid & ~bypass_lane;

    reg [7:0] bypass_address;
    reg [4:0] bypass_layer;
    integer lane;
    always @* begin
        bypass_address = 8'd0;
        bypass_layer = 5'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (first_vote[lane]) begin
                bypass_address = vote_address[8*lane +: 8];
                bypass_layer = vote_layer[5*lane +: 5];
            end
        end
    end

    // R stage
    wire       r_valid = take_head || bypass;
    wire [7:0] r_address = take_head ? head[12:5] : bypass_address;
    wire [4:0] r_layer = take_head ? head[4:0] : bypass_layer;

    // The macro must never read and write one address in the same cycle, so such a read is
    // dropped and the value comes from X two cycles later.
    wire vote_read_en = r_valid && !(w_valid && w_address == r_address);

    // queue update
    wire [COUNT_BITS-1:0] base = queue_count - {{(COUNT_BITS-1){1'b0}}, pop};
    wire [2:0] rank1 = {2'b00, push_lane[0]};
    wire [2:0] rank2 = rank1 + {2'b00, push_lane[1]};
    wire [2:0] rank3 = rank2 + {2'b00, push_lane[2]};
    wire [2:0] push_total = rank3 + {2'b00, push_lane[3]};
    wire [COUNT_BITS+2:0] next_count = {3'b000, base} + {{COUNT_BITS{1'b0}}, push_total}
                                     + {{(COUNT_BITS+2){1'b0}}, marker_push};

    wire [COUNT_BITS:0] position0 = {1'b0, base};
    wire [COUNT_BITS:0] position1 = {1'b0, base} + {{(COUNT_BITS-2){1'b0}}, rank1};
    wire [COUNT_BITS:0] position2 = {1'b0, base} + {{(COUNT_BITS-2){1'b0}}, rank2};
    wire [COUNT_BITS:0] position3 = {1'b0, base} + {{(COUNT_BITS-2){1'b0}}, rank3};

    wire [ENTRY_BITS*QUEUE_DEPTH-1:0] queue_next;

    genvar entry;
    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_entry
            localparam [COUNT_BITS:0] INDEX = entry;
            wire [ENTRY_BITS-1:0] kept;
            if (entry < QUEUE_DEPTH - 1) begin : g_shift
                assign kept = pop ? queue[ENTRY_BITS*(entry+1) +: ENTRY_BITS] : queue[ENTRY_BITS*entry +: ENTRY_BITS];
            end else begin : g_last
                assign kept = queue[ENTRY_BITS*entry +: ENTRY_BITS];
            end
            assign queue_next[ENTRY_BITS*entry +: ENTRY_BITS] =
                  (marker_push && position0 == INDEX)    ? {1'b1, 13'd0}
                : (push_lane[0] && position0 == INDEX) ? {1'b0, vote_address[7:0], vote_layer[4:0]}
                : (push_lane[1] && position1 == INDEX) ? {1'b0, vote_address[15:8], vote_layer[9:5]}
                : (push_lane[2] && position2 == INDEX) ? {1'b0, vote_address[23:16], vote_layer[14:10]}
                : (push_lane[3] && position3 == INDEX) ? {1'b0, vote_address[31:24], vote_layer[19:15]}
                : kept;
        end
    endgenerate

    // The queue changes only on a vote, a marker or a pop.
    wire queue_clk;

    clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (vote_valid != 4'b0000 || marker_push || (taking && !queue_empty)),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue <= {(ENTRY_BITS*QUEUE_DEPTH){1'b0}};
            queue_count <= {COUNT_BITS{1'b0}};
        end else begin
            queue <= queue_next;
            queue_count <= next_count[COUNT_BITS-1:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            room_low <= 1'b0;
            stopped <= 1'b0;
        end else begin
            room_low <= next_count > ROOM_LIMIT;
            if (stop_now)
                stopped <= 1'b1;
            else if (marker_release)
                stopped <= 1'b0;
        end
    end

    // D stage compares, M stage update
    wire match_m = m_valid && m_address == d_address;
    wire match_w = w_valid && w_address == d_address;
    wire match_x = x_valid && x_address == d_address;

    wire [15:0] m_base = m_from_write ? w_data : (m_from_forward ? m_forward_data : read_data);
    wire [5:0]  m_count = m_base[15:10] == 6'd63 ? 6'd63 : m_base[15:10] + 6'd1;
    wire [4:0]  m_first = m_layer < m_base[9:5] ? m_layer : m_base[9:5];
    wire [4:0]  m_last = m_layer > m_base[4:0] ? m_layer : m_base[4:0];

    // Valid bits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_valid <= 1'b0;
            m_valid <= 1'b0;
            w_valid <= 1'b0;
            x_valid <= 1'b0;
        end else begin
            d_valid <= r_valid;
            m_valid <= d_valid;
            w_valid <= m_valid;
            x_valid <= w_valid;
        end
    end

    // Stage data is read only while its valid bit is set, so it is clocked only while a vote
    // is in the pipeline.
    wire pipeline_clk;

    clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (r_valid || d_valid || m_valid || w_valid),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    always @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            d_address <= 8'd0;
            d_layer <= 5'd0;
            m_address <= 8'd0;
            m_layer <= 5'd0;
            m_from_write <= 1'b0;
            m_from_forward <= 1'b0;
            m_forward_data <= 16'd0;
            w_address <= 8'd0;
            w_data <= 16'd0;
            x_address <= 8'd0;
            x_data <= 16'd0;
        end else begin
            d_address <= r_address;
            d_layer <= r_layer;

            m_address <= d_address;
            m_layer <= d_layer;
            m_from_write <= d_valid && match_m;
            m_from_forward <= d_valid && (match_w || match_x);
            m_forward_data <= match_w ? w_data : x_data;

            w_address <= m_address;
            w_data <= {m_count, m_first, m_last};

            x_address <= w_address;
            x_data <= w_data;
        end
    end

    assign vote_write = w_valid;

    sram_2p_256x16 u_sram (
        .write_clk    (clk),
        .write_en     (scan_own ? scan_write_en : w_valid),
        .write_addr   (scan_own ? scan_write_address : w_address),
        .write_data   (scan_own ? EMPTY_CELL : w_data),
        .read_clk     (clk),
        .read_en      (scan_own ? scan_read_en : vote_read_en),
        .read_addr    (scan_own ? scan_read_address : r_address),
        .read_data    (read_data),
        .bist_clk     (bist_clk),
        .bist_en      (bist_en),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail)
    );

endmodule

`default_nettype wire
