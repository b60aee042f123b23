`default_nettype none

// Scans the four banks of a view from address 0 to 255, writes the empty value one address behind
// the read, and finds the 3x3 peaks. We test each cell of the current row against its left, right
// and upper neighbours and keep the result in a one-row line buffer. A row is decided when the row
// below it arrives, which is why a 17th row of empty steps follows to flush row 15. The scan never
// stalls, so the window and the line buffer simply advance every cycle.
module peak_finder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire        clear_only,
    input  wire [5:0]  threshold,
    input  wire [63:0] bank_read_data,
    output reg         scan_own,
    output wire        scan_read_en,
    output wire [7:0]  scan_read_address,
    output reg         scan_write_en,
    output reg  [7:0]  scan_write_address,
    output reg         cleared,
    output reg         done,
    output reg  [8:0]  peak_count,
    output reg         list_write_en,
    output reg  [7:0]  list_write_address,
    output reg  [31:0] list_write_data
);

    // Read of address a in step a, its group reaches the center in step a + 4. Centers run to
    // index 271, the flush row.
    localparam [8:0] FIRST_CENTER_STEP = 9'd4;
    localparam [8:0] LAST_CENTER_STEP = 9'd275;
    localparam ENTRY_BITS = 68;
    localparam WORD_BITS = 26;

    // A row with a peak in every other bin gives two peaks a step for 16 steps while the list
    // takes one, and the row below it can hold none, so 17 entries never overflow.
    localparam BUFFER_DEPTH = 17;

    reg        running;
    reg        writing_peaks;
    reg [8:0]  step;
    reg [3:0]  slope_delay1;
    reg [3:0]  slope_delay2;
    reg [63:0] right_cells;
    reg [63:0] center_cells;
    reg [5:0]  left_count;
    reg [5:0]  above_left_count;
    wire [ENTRY_BITS*16-1:0] line_buffer;

    assign scan_read_en = running && !step[8];
    assign scan_read_address = step[7:0];

    // un-rotate the bank order of the row
    wire [1:0] data_rotation = slope_delay2[1:0] + {slope_delay2[2], 1'b0};
    wire [63:0] arriving_cells;

    genvar bin;
    generate
        for (bin = 0; bin < 4; bin = bin + 1) begin : g_unrotate
            localparam [1:0] BIN_INDEX = bin;
            wire [1:0] bank = BIN_INDEX + data_rotation;
            assign arriving_cells[16*bin +: 16] = bank_read_data[16*bank +: 16];
        end
    endgenerate

    // center position
    wire [8:0] center_index = step - FIRST_CENTER_STEP;
    wire       center_active = running && step >= FIRST_CENTER_STEP && step <= LAST_CENTER_STEP;
    wire [4:0] center_row = center_index[8:4];
    wire [3:0] center_group = center_index[3:0];
    wire       first_row = center_row == 5'd0;
    wire       flush_row = center_row == 5'd16;
    wire       left_edge = center_group == 4'd0;
    wire       right_edge = center_group == 4'd15;

    // neighbour counts, bins 4q-1 to 4q+4
    wire [ENTRY_BITS-1:0] above_entry = line_buffer[ENTRY_BITS*15 +: ENTRY_BITS];
    wire [5:0] above_next_count = line_buffer[ENTRY_BITS*14+10 +: 6];
    wire [3:0] above_candidate = above_entry[67:64];

    wire [35:0] row_counts = {right_cells[15:10],
                              center_cells[63:58], center_cells[47:42], center_cells[31:26], center_cells[15:10],
                              left_count};
    wire [35:0] above_counts = {above_next_count,
                                above_entry[63:58], above_entry[47:42], above_entry[31:26], above_entry[15:10],
                                above_left_count};

    wire [3:0] candidate;
    wire [3:0] peak;

    genvar position;
    generate
        for (position = 0; position < 4; position = position + 1) begin : g_cell
            wire has_left = !(position == 0 && left_edge);
            wire has_right = !(position == 3 && right_edge);

            // current row against left, right and the row above
            wire [5:0] count = row_counts[6*(position+1) +: 6];
            wire [5:0] left = row_counts[6*position +: 6];
            wire [5:0] right = row_counts[6*(position+2) +: 6];
            wire [5:0] above_left = above_counts[6*position +: 6];
            wire [5:0] above = above_counts[6*(position+1) +: 6];
            wire [5:0] above_right = above_counts[6*(position+2) +: 6];

            wire above_ok = first_row || ((!has_left || count > above_left) && count > above
                                          && (!has_right || count > above_right));
            assign candidate[position] = count >= threshold && (!has_left || count > left)
                                     && (!has_right || count >= right) && above_ok;

            // row above against the current row
            wire below_ok = flush_row || ((!has_left || above >= left) && above >= count
                                          && (!has_right || above >= right));
            assign peak[position] = center_active && writing_peaks && !first_row
                                && above_candidate[position] && below_ok;
        end
    endgenerate

    // peak words of the finished group, at most two and never adjacent
    wire [3:0] above_row = center_row[3:0] - 4'd1;
    wire [WORD_BITS*4-1:0] words = {above_entry[63:48], above_row, center_group, 2'd3,
                                    above_entry[47:32], above_row, center_group, 2'd2,
                                    above_entry[31:16], above_row, center_group, 2'd1,
                                    above_entry[15:0],  above_row, center_group, 2'd0};

    reg [WORD_BITS-1:0] first_word;
    reg [WORD_BITS-1:0] second_word;
    reg [1:0]           push_count;
    always @* begin
        first_word = words[WORD_BITS*3 +: WORD_BITS];
        second_word = words[WORD_BITS*3 +: WORD_BITS];
        push_count = 2'd0;
        case (peak)
            4'b0001: begin first_word = words[0 +: WORD_BITS];           push_count = 2'd1; end
            4'b0010: begin first_word = words[WORD_BITS +: WORD_BITS];   push_count = 2'd1; end
            4'b0100: begin first_word = words[WORD_BITS*2 +: WORD_BITS]; push_count = 2'd1; end
            4'b1000: begin                                               push_count = 2'd1; end
            4'b0101: begin first_word = words[0 +: WORD_BITS];
                           second_word = words[WORD_BITS*2 +: WORD_BITS];  push_count = 2'd2; end
            4'b1001: begin first_word = words[0 +: WORD_BITS];           push_count = 2'd2; end
            4'b1010: begin first_word = words[WORD_BITS +: WORD_BITS];   push_count = 2'd2; end
            default: begin                                               push_count = 2'd0; end
        endcase
    end

    // peak buffer, head at entry 0
    wire [WORD_BITS*BUFFER_DEPTH-1:0] buffer;
    reg [4:0]                        buffer_count;

    wire       buffer_pop = buffer_count != 5'd0;
    wire [4:0] buffer_base = buffer_count - {4'd0, buffer_pop};

    wire [WORD_BITS*BUFFER_DEPTH-1:0] buffer_next;

    genvar entry;
    generate
        for (entry = 0; entry < BUFFER_DEPTH; entry = entry + 1) begin : g_entry
            localparam [4:0] INDEX = entry;
            wire [WORD_BITS-1:0] kept;
            if (entry < BUFFER_DEPTH - 1) begin : g_shift
                assign kept = buffer_pop ? buffer[WORD_BITS*(entry+1) +: WORD_BITS] : buffer[WORD_BITS*entry +: WORD_BITS];
            end else begin : g_last
                assign kept = buffer[WORD_BITS*entry +: WORD_BITS];
            end
            assign buffer_next[WORD_BITS*entry +: WORD_BITS] =
                  (push_count != 2'd0 && buffer_base == INDEX)        ? first_word
                : (push_count == 2'd2 && buffer_base + 5'd1 == INDEX) ? second_word
                : kept;
        end
    endgenerate

    // Clock gates. The finder's registers change only between a start and the end of its
    // list writes, so they are clocked only then. The window and the line buffer are gated by
    // the same enable, although they would follow the bank data while idle, because the first
    // row of a scan refills them before any peak is decided.
    wire active = start || running || buffer_count != 5'd0 || list_write_en || done || cleared
                  || scan_write_en;

    wire control_clk;
    wire window_clk;
    wire list_clk;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    clock_gate u_list_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (list_clk)
    );

    // scan sequence and clearing
    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            writing_peaks <= 1'b0;
            step <= 9'd0;
            scan_own <= 1'b0;
            scan_write_en <= 1'b0;
            scan_write_address <= 8'd0;
            cleared <= 1'b0;
            done <= 1'b0;
        end else begin
            cleared <= 1'b0;
            done <= 1'b0;
            scan_write_en <= scan_read_en;
            scan_write_address <= step[7:0];

            if (start) begin
                running <= 1'b1;
                writing_peaks <= !clear_only;
                step <= 9'd0;
                scan_own <= 1'b1;
            end else if (running) begin
                step <= step + 9'd1;
                if (step == 9'd256) begin
                    scan_own <= 1'b0;
                    cleared <= 1'b1;
                end
                if (step > LAST_CENTER_STEP && buffer_count == 5'd0) begin
                    running <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // window
    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            slope_delay1 <= 4'd0;
            slope_delay2 <= 4'd0;
            right_cells <= 64'd0;
            center_cells <= 64'd0;
            left_count <= 6'd0;
            above_left_count <= 6'd0;
        end else begin
            slope_delay1 <= step[7:4];
            slope_delay2 <= slope_delay1;
            right_cells <= arriving_cells;
            center_cells <= right_cells;
            left_count <= center_cells[63:58];
            above_left_count <= above_entry[63:58];
        end
    end

    // line buffer, four entries a gate
    wire [ENTRY_BITS*16-1:0] line_buffer_next = {line_buffer[ENTRY_BITS*15-1:0], candidate, center_cells};

    genvar segment;
    generate
        for (segment = 0; segment < 4; segment = segment + 1) begin : g_line
            reg [ENTRY_BITS*4-1:0] entries;
            wire                   line_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (active),
                .test_enable (scan_en),
                .gated_clk   (line_clk)
            );

            always @(posedge line_clk or negedge rst_n) begin
                if (!rst_n)
                    entries <= {(ENTRY_BITS*4){1'b0}};
                else
                    entries <= line_buffer_next[ENTRY_BITS*4*segment +: ENTRY_BITS*4];
            end

            assign line_buffer[ENTRY_BITS*4*segment +: ENTRY_BITS*4] = entries;
        end
    endgenerate

    // peak buffer, entries 0 to 8 and 9 to 16 on gates of their own
    localparam LOW_ENTRIES = 9;
    localparam HIGH_ENTRIES = BUFFER_DEPTH - LOW_ENTRIES;

    reg  [WORD_BITS*LOW_ENTRIES-1:0]  buffer_low;
    reg  [WORD_BITS*HIGH_ENTRIES-1:0] buffer_high;
    wire                              buffer_low_clk;
    wire                              buffer_high_clk;

    assign buffer = {buffer_high, buffer_low};

    clock_gate u_buffer_low_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (buffer_low_clk)
    );

    clock_gate u_buffer_high_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (buffer_high_clk)
    );

    always @(posedge buffer_low_clk or negedge rst_n) begin
        if (!rst_n)
            buffer_low <= {(WORD_BITS*LOW_ENTRIES){1'b0}};
        else
            buffer_low <= buffer_next[0 +: WORD_BITS*LOW_ENTRIES];
    end

    always @(posedge buffer_high_clk or negedge rst_n) begin
        if (!rst_n)
            buffer_high <= {(WORD_BITS*HIGH_ENTRIES){1'b0}};
        else
            buffer_high <= buffer_next[WORD_BITS*LOW_ENTRIES +: WORD_BITS*HIGH_ENTRIES];
    end

    // peak list writes
    always @(posedge list_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_count <= 5'd0;
            peak_count <= 9'd0;
            list_write_en <= 1'b0;
            list_write_address <= 8'd0;
            list_write_data <= 32'd0;
        end else begin
            buffer_count <= buffer_base + {3'd0, push_count};
            list_write_en <= buffer_pop;
            if (buffer_pop) begin
                list_write_address <= peak_count[7:0];
                list_write_data <= {6'd0, buffer[WORD_BITS-1:0]};
                peak_count <= peak_count + 9'd1;
            end
            if (start)
                peak_count <= 9'd0;
        end
    end

endmodule

`default_nettype wire
