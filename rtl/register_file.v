// Core-clock registers behind the SPI slave.
// A request is taken when its toggle arrives through the synchronizer. The
// held address and data are copied in that cycle and the access is done in
// the next one, which also loads the read data and flips the acknowledge.
// Every request is acknowledged, writes included, so the slave can compare
// the two toggles.
`default_nettype none

module register_file (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         request_toggle,
    input  wire         request_read,
    input  wire [6:0]   request_addr,
    input  wire [15:0]  request_write_data,
    output wire         ack_toggle,
    output wire [15:0]  ack_read_data,
    output wire [383:0] height_x,
    output wire [383:0] height_y,
    output wire [5:0]   threshold_x,
    output wire [5:0]   threshold_y,
    output wire [4:0]   min_overlap,
    output wire         bist_start,
    input  wire         event_done,
    input  wire         hit_read_x,
    input  wire         hit_read_y,
    input  wire         seed_sent,
    input  wire [17:0]  peak_count,
    input  wire         vote_active_x,
    input  wire         vote_active_y,
    input  wire         bist_busy,
    input  wire         bist_done,
    input  wire         bist_pass,
    input  wire [11:0]  bist_fail,
    input  wire         clearing
);

    localparam [6:0] ADDR_ID             = 7'h00;
    localparam [6:0] ADDR_CONTROL        = 7'h01;
    localparam [6:0] ADDR_STATUS         = 7'h02;
    localparam [6:0] ADDR_BIST_FAIL      = 7'h03;
    localparam [6:0] ADDR_THRESHOLD_X    = 7'h04;
    localparam [6:0] ADDR_THRESHOLD_Y    = 7'h05;
    localparam [6:0] ADDR_MIN_OVERLAP    = 7'h06;
    localparam [6:0] ADDR_EVENT_COUNT    = 7'h08;
    localparam [6:0] ADDR_HIT_COUNT_X    = 7'h09;
    localparam [6:0] ADDR_HIT_COUNT_Y    = 7'h0A;
    localparam [6:0] ADDR_SEED_COUNT     = 7'h0B;
    localparam [6:0] ADDR_PEAK_COUNT_X   = 7'h0C;
    localparam [6:0] ADDR_PEAK_COUNT_Y   = 7'h0D;
    localparam [6:0] ADDR_VOTE_CYCLES_XL = 7'h10;
    localparam [6:0] ADDR_VOTE_CYCLES_XH = 7'h11;
    localparam [6:0] ADDR_VOTE_CYCLES_YL = 7'h12;
    localparam [6:0] ADDR_VOTE_CYCLES_YH = 7'h13;

    localparam [15:0] CHIP_ID = 16'h5048;

    // Request capture
    wire request_synced;

    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_synced)
    );

    reg        request_seen;
    reg        command_valid;
    reg        command_read;
    reg [6:0]  command_addr;
    reg [15:0] command_data;

    wire request_new = request_synced ^ request_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen  <= 1'b0;
            command_valid <= 1'b0;
        end else begin
            request_seen  <= request_synced;
            command_valid <= request_new;
        end
    end

    // Command capture
    wire command_clk;

    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (request_new),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            command_read <= 1'b0;
            command_addr <= 7'd0;
            command_data <= 16'd0;
        end else begin
            command_read <= request_read;
            command_addr <= request_addr;
            command_data <= request_write_data;
        end
    end

    wire write_strobe = command_valid && !command_read;
    wire read_strobe  = command_valid && command_read;

    wire write_control       = write_strobe && (command_addr == ADDR_CONTROL);
    wire write_threshold_x   = write_strobe && (command_addr == ADDR_THRESHOLD_X);
    wire write_threshold_y   = write_strobe && (command_addr == ADDR_THRESHOLD_Y);
    wire write_min_overlap   = write_strobe && (command_addr == ADDR_MIN_OVERLAP);
    wire write_event_count   = write_strobe && (command_addr == ADDR_EVENT_COUNT);
    wire write_hit_count_x   = write_strobe && (command_addr == ADDR_HIT_COUNT_X);
    wire write_hit_count_y   = write_strobe && (command_addr == ADDR_HIT_COUNT_Y);
    wire write_seed_count    = write_strobe && (command_addr == ADDR_SEED_COUNT);
    wire write_vote_cycles_x = write_strobe && (command_addr == ADDR_VOTE_CYCLES_XL);
    wire write_vote_cycles_y = write_strobe && (command_addr == ADDR_VOTE_CYCLES_YL);
    wire read_vote_cycles_x  = read_strobe && (command_addr == ADDR_VOTE_CYCLES_XL);
    wire read_vote_cycles_y  = read_strobe && (command_addr == ADDR_VOTE_CYCLES_YL);

    // Configuration
    reg [5:0] threshold_x_q;
    reg [5:0] threshold_y_q;
    reg [4:0] min_overlap_q;
    reg       bist_start_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_x_q <= 6'd6;
            threshold_y_q <= 6'd6;
            min_overlap_q <= 5'd3;
            bist_start_q  <= 1'b0;
        end else begin
            if (write_threshold_x)
                threshold_x_q <= command_data[5:0];
            if (write_threshold_y)
                threshold_y_q <= command_data[5:0];
            if (write_min_overlap)
                min_overlap_q <= command_data[4:0];
            bist_start_q <= write_control && command_data[0];
        end
    end

    assign threshold_x = threshold_x_q;
    assign threshold_y = threshold_y_q;
    assign min_overlap = min_overlap_q;
    assign bist_start  = bist_start_q;

    // Event counters. A write wins over an increment in the same cycle.
    reg [15:0] event_count;
    reg [15:0] hit_count_x;
    reg [15:0] hit_count_y;
    reg [15:0] seed_count;

    wire event_count_clk;
    wire hit_count_x_clk;
    wire hit_count_y_clk;
    wire seed_count_clk;

    clock_gate u_event_count_gate (
        .clk         (clk),
        .enable      (write_event_count || event_done),
        .test_enable (scan_en),
        .gated_clk   (event_count_clk)
    );

    clock_gate u_hit_count_x_gate (
        .clk         (clk),
        .enable      (write_hit_count_x || hit_read_x),
        .test_enable (scan_en),
        .gated_clk   (hit_count_x_clk)
    );

    clock_gate u_hit_count_y_gate (
        .clk         (clk),
        .enable      (write_hit_count_y || hit_read_y),
        .test_enable (scan_en),
        .gated_clk   (hit_count_y_clk)
    );

    clock_gate u_seed_count_gate (
        .clk         (clk),
        .enable      (write_seed_count || seed_sent),
        .test_enable (scan_en),
        .gated_clk   (seed_count_clk)
    );

    always @(posedge event_count_clk or negedge rst_n) begin
        if (!rst_n)
            event_count <= 16'd0;
        else
            event_count <= write_event_count ? command_data : event_count + 16'd1;
    end

    always @(posedge hit_count_x_clk or negedge rst_n) begin
        if (!rst_n)
            hit_count_x <= 16'd0;
        else
            hit_count_x <= write_hit_count_x ? command_data : hit_count_x + 16'd1;
    end

    always @(posedge hit_count_y_clk or negedge rst_n) begin
        if (!rst_n)
            hit_count_y <= 16'd0;
        else
            hit_count_y <= write_hit_count_y ? command_data : hit_count_y + 16'd1;
    end

    always @(posedge seed_count_clk or negedge rst_n) begin
        if (!rst_n)
            seed_count <= 16'd0;
        else
            seed_count <= write_seed_count ? command_data : seed_count + 16'd1;
    end

    // Vote cycle counters. Reading the low half copies the high half into a
    // shadow, so the two reads give one consistent 32-bit value.
    reg [31:0] vote_cycles_x;
    reg [31:0] vote_cycles_y;
    reg [15:0] vote_cycles_x_shadow;
    reg [15:0] vote_cycles_y_shadow;

    wire vote_cycles_x_clk;
    wire vote_cycles_y_clk;
    wire shadow_x_clk;
    wire shadow_y_clk;

    clock_gate u_vote_cycles_x_gate (
        .clk         (clk),
        .enable      (write_vote_cycles_x || vote_active_x),
        .test_enable (scan_en),
        .gated_clk   (vote_cycles_x_clk)
    );

    clock_gate u_vote_cycles_y_gate (
        .clk         (clk),
        .enable      (write_vote_cycles_y || vote_active_y),
        .test_enable (scan_en),
        .gated_clk   (vote_cycles_y_clk)
    );

    clock_gate u_shadow_x_gate (
        .clk         (clk),
        .enable      (read_vote_cycles_x),
        .test_enable (scan_en),
        .gated_clk   (shadow_x_clk)
    );

    clock_gate u_shadow_y_gate (
        .clk         (clk),
        .enable      (read_vote_cycles_y),
        .test_enable (scan_en),
        .gated_clk   (shadow_y_clk)
    );

    always @(posedge vote_cycles_x_clk or negedge rst_n) begin
        if (!rst_n)
            vote_cycles_x <= 32'd0;
        else
            vote_cycles_x <= write_vote_cycles_x ? 32'd0 : vote_cycles_x + 32'd1;
    end

    always @(posedge vote_cycles_y_clk or negedge rst_n) begin
        if (!rst_n)
            vote_cycles_y <= 32'd0;
        else
            vote_cycles_y <= write_vote_cycles_y ? 32'd0 : vote_cycles_y + 32'd1;
    end

    always @(posedge shadow_x_clk or negedge rst_n) begin
        if (!rst_n)
            vote_cycles_x_shadow <= 16'd0;
        else
            vote_cycles_x_shadow <= vote_cycles_x[31:16];
    end

    always @(posedge shadow_y_clk or negedge rst_n) begin
        if (!rst_n)
            vote_cycles_y_shadow <= 16'd0;
        else
            vote_cycles_y_shadow <= vote_cycles_y[31:16];
    end

    // Layer height tables, 0x40 to 0x5F for X and 0x60 to 0x7F for Y
    wire height_write   = write_strobe && command_addr[6];
    wire height_write_x = height_write && !command_addr[5];
    wire height_write_y = height_write && command_addr[5];

    genvar layer;
    generate
        for (layer = 0; layer < 32; layer = layer + 1) begin : g_height
            localparam [4:0]  INDEX   = layer;
            localparam [11:0] RESET_X = (layer < 18) ? 64 + 144 * layer : 0;
            localparam [11:0] RESET_Y = (layer < 18) ? 72 + 144 * layer : 0;

            reg [11:0] value_x;
            reg [11:0] value_y;
            wire       value_x_clk;
            wire       value_y_clk;

            clock_gate u_gate_x (
                .clk         (clk),
                .enable      (height_write_x && (command_addr[4:0] == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (value_x_clk)
            );

            clock_gate u_gate_y (
                .clk         (clk),
                .enable      (height_write_y && (command_addr[4:0] == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (value_y_clk)
            );

            always @(posedge value_x_clk or negedge rst_n) begin
                if (!rst_n)
                    value_x <= RESET_X;
                else
                    value_x <= command_data[11:0];
            end

            always @(posedge value_y_clk or negedge rst_n) begin
                if (!rst_n)
                    value_y <= RESET_Y;
                else
                    value_y <= command_data[11:0];
            end

            assign height_x[12 * layer +: 12] = value_x;
            assign height_y[12 * layer +: 12] = value_y;
        end
    endgenerate

    // Read multiplexer
    reg [15:0] read_value;

    always @(*) begin
        read_value = 16'd0;
        if (command_addr[6]) begin
            if (command_addr[5])
                read_value = {4'd0, height_y[12 * command_addr[4:0] +: 12]};
            else
                read_value = {4'd0, height_x[12 * command_addr[4:0] +: 12]};
        end else begin
            case (command_addr)
                ADDR_ID:             read_value = CHIP_ID;
                ADDR_STATUS:         read_value = {12'd0, clearing, bist_pass, bist_done, bist_busy};
                ADDR_BIST_FAIL:      read_value = {4'd0, bist_fail};
                ADDR_THRESHOLD_X:    read_value = {10'd0, threshold_x_q};
                ADDR_THRESHOLD_Y:    read_value = {10'd0, threshold_y_q};
                ADDR_MIN_OVERLAP:    read_value = {11'd0, min_overlap_q};
                ADDR_EVENT_COUNT:    read_value = event_count;
                ADDR_HIT_COUNT_X:    read_value = hit_count_x;
                ADDR_HIT_COUNT_Y:    read_value = hit_count_y;
                ADDR_SEED_COUNT:     read_value = seed_count;
                ADDR_PEAK_COUNT_X:   read_value = {7'd0, peak_count[8:0]};
                ADDR_PEAK_COUNT_Y:   read_value = {7'd0, peak_count[17:9]};
                ADDR_VOTE_CYCLES_XL: read_value = vote_cycles_x[15:0];
                ADDR_VOTE_CYCLES_XH: read_value = vote_cycles_x_shadow;
                ADDR_VOTE_CYCLES_YL: read_value = vote_cycles_y[15:0];
                ADDR_VOTE_CYCLES_YH: read_value = vote_cycles_y_shadow;
                default:             read_value = 16'd0;
            endcase
        end
    end

    // Acknowledge
    reg        ack_toggle_q;
    reg [15:0] ack_read_data_q;

    wire ack_read_clk;

    clock_gate u_ack_read_gate (
        .clk         (clk),
        .enable      (read_strobe),
        .test_enable (scan_en),
        .gated_clk   (ack_read_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ack_toggle_q <= 1'b0;
        else if (command_valid)
            ack_toggle_q <= ~ack_toggle_q;
    end

    always @(posedge ack_read_clk or negedge rst_n) begin
        if (!rst_n)
            ack_read_data_q <= 16'd0;
        else
            ack_read_data_q <= read_value;
    end

    assign ack_toggle    = ack_toggle_q;
    assign ack_read_data = ack_read_data_q;

endmodule

`default_nettype wire
