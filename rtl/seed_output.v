// Seed FIFO and seed port.
// Seeds wait in an eight-entry register FIFO. A stage register in the core
// domain holds the next port word and changes only at the core edge where the
// divided clock falls, so the port registers always find it settled at the
// rising edge of seed_div_clk. A seed goes out as word 0 then word 1 on two
// seed_clk cycles, and trigger_accept comes with word 1 of the last seed of
// an event.
`default_nettype none

module seed_output (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        push,
    input  wire [31:0] seed,
    input  wire        last_of_event,
    output wire        almost_full,
    output wire        seed_sent,
    output wire        seed_clk_out,
    output wire [15:0] seed_data,
    output wire        seed_valid,
    output wire        trigger_accept
);

    localparam       DEPTH          = 8;
    localparam [3:0] ALMOST_FULL_AT = 4'd4;

    // Seed clock
    wire divided_clock;
    wire phase;
    wire seed_clock;

    clock_divider u_divider (
        .clk     (core_clk),
        .rst_n   (rst_n),
        .clk_div (divided_clock),
        .phase   (phase)
    );

    clock_mux u_clock_mux (
        .clk_func    (divided_clock),
        .clk_test    (core_clk),
        .select_test (test_mode),
        .clk_out     (seed_clock)
    );

    assign seed_clk_out = seed_clock;

    // Seed FIFO
    wire [32*DEPTH-1:0] entry_seed;
    wire [DEPTH-1:0]    entry_last;
    reg [3:0]  write_pointer;
    reg [3:0]  read_pointer;
    reg        almost_full_q;

    wire [3:0] used      = write_pointer - read_pointer;
    wire       full      = used[3];
    wire       empty     = (used == 4'd0);
    wire       push_take = push && !full;

    reg        second_word;
    reg [15:0] stage_data;
    reg        stage_valid;
    reg        stage_accept;
    reg        sent_q;

    wire       pop       = phase && second_word;
    wire [3:0] used_next = used + {3'd0, push_take} - {3'd0, pop};

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            almost_full_q <= 1'b0;
        end else begin
            if (push_take)
                write_pointer <= write_pointer + 4'd1;
            if (pop)
                read_pointer <= read_pointer + 4'd1;
            // Raised while four entries are still free, so the pairing may
            // push up to four more seeds after it rises
            almost_full_q <= (used_next >= ALMOST_FULL_AT);
        end
    end

    // Entries, each on a gate that opens when the entry is written
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            reg [31:0] entry_seed_q;
            reg        entry_last_q;
            wire       entry_clk;

            clock_gate u_gate (
                .clk         (core_clk),
                .enable      (push_take && write_pointer[2:0] == entry),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_seed_q <= 32'd0;
                    entry_last_q <= 1'b0;
                end else begin
                    entry_seed_q <= seed;
                    entry_last_q <= last_of_event;
                end
            end

            assign entry_seed[32*entry +: 32] = entry_seed_q;
            assign entry_last[entry] = entry_last_q;
        end
    endgenerate

    assign almost_full = almost_full_q;

    // Port stage in the core domain
    reg  [31:0] head_seed;
    reg         head_last;
    integer     select;

    always @* begin
        head_seed = 32'd0;
        head_last = 1'b0;
        for (select = 0; select < DEPTH; select = select + 1) begin
            if (read_pointer[2:0] == select) begin
                head_seed = entry_seed[32*select +: 32];
                head_last = entry_last[select];
            end
        end
    end

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            second_word  <= 1'b0;
            stage_data   <= 16'd0;
            stage_valid  <= 1'b0;
            stage_accept <= 1'b0;
            sent_q       <= 1'b0;
        end else begin
            sent_q <= pop;
            if (phase) begin
                if (second_word) begin
                    second_word  <= 1'b0;
                    stage_data   <= head_seed[15:0];
                    stage_valid  <= 1'b1;
                    stage_accept <= head_last;
                end else if (!empty) begin
                    second_word  <= 1'b1;
                    stage_data   <= head_seed[31:16];
                    stage_valid  <= 1'b1;
                    stage_accept <= 1'b0;
                end else begin
                    stage_data   <= 16'd0;
                    stage_valid  <= 1'b0;
                    stage_accept <= 1'b0;
                end
            end
        end
    end

    assign seed_sent = sent_q;

    // Port registers on the seed clock
    reg [15:0] port_data;
    reg        port_valid;
    reg        port_accept;

    always @(posedge seed_clock or negedge rst_n) begin
        if (!rst_n) begin
            port_data   <= 16'd0;
            port_valid  <= 1'b0;
            port_accept <= 1'b0;
        end else begin
            port_data   <= stage_data;
            port_valid  <= stage_valid;
            port_accept <= stage_accept;
        end
    end

    assign seed_data      = port_data;
    assign seed_valid     = port_valid;
    assign trigger_accept = port_accept;

endmodule

`default_nettype wire
