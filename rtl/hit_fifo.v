// Asynchronous hit FIFO on a 256x32 two-port SRAM.
// The link side writes through port A and the core side reads through
// port B. Both pointers are 9 bits and cross as Gray code through two-flop
// synchronizers, so the free count on the write side and the empty flag on
// the read side are pessimistic by the synchronizer delay and never wrong.
`default_nettype none

module hit_fifo (
    input  wire        write_clk,
    input  wire        write_rst_n,
    input  wire        write_en,
    input  wire [31:0] write_data,
    output wire [8:0]  free,
    input  wire        read_clk,
    input  wire        read_rst_n,
    input  wire        read_en,
    output wire        empty,
    output wire [31:0] read_data,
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

    function [8:0] binary_to_gray;
        input [8:0] value;
        binary_to_gray = value ^ (value >> 1);
    endfunction

    function [8:0] gray_to_binary;
        input [8:0] value;
        integer i;
        begin
            gray_to_binary[8] = value[8];
            for (i = 7; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ value[i];
        end
    endfunction

    // Write side
    reg  [8:0] write_pointer;
    reg  [8:0] write_pointer_gray;
    reg  [8:0] free_q;
    wire [8:0] read_pointer_gray_synced;

    wire       write_accept = write_en && (free_q != 9'd0);
    wire [8:0] write_pointer_next = write_pointer + {8'd0, write_accept};
    wire [8:0] write_pointer_gray_next = binary_to_gray(write_pointer_next);
    wire [8:0] write_used = write_pointer_next - gray_to_binary(read_pointer_gray_synced);

    // The free count resets to zero and shows the real count one cycle
    // after reset, so the receiver stays busy until then
    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer      <= 9'd0;
            write_pointer_gray <= 9'd0;
            free_q             <= 9'd0;
        end else begin
            write_pointer      <= write_pointer_next;
            write_pointer_gray <= write_pointer_gray_next;
            free_q             <= 9'd256 - write_used;
        end
    end

    assign free = free_q;

    // Read side
    reg  [8:0] read_pointer;
    reg  [8:0] read_pointer_gray;
    reg        empty_q;
    wire [8:0] write_pointer_gray_synced;

    wire       read_accept = read_en && !empty_q;
    wire [8:0] read_pointer_next = read_pointer + {8'd0, read_accept};
    wire [8:0] read_pointer_gray_next = binary_to_gray(read_pointer_next);

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer      <= 9'd0;
            read_pointer_gray <= 9'd0;
            empty_q           <= 1'b1;
        end else begin
            read_pointer      <= read_pointer_next;
            read_pointer_gray <= read_pointer_gray_next;
            empty_q           <= (read_pointer_gray_next == write_pointer_gray_synced);
        end
    end

    assign empty = empty_q;

    // Pointer synchronizers
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_pointer_sync
            sync_2ff u_read_pointer_sync (
                .clk   (write_clk),
                .rst_n (write_rst_n),
                .d     (read_pointer_gray[bit_index]),
                .q     (read_pointer_gray_synced[bit_index])
            );

            sync_2ff u_write_pointer_sync (
                .clk   (read_clk),
                .rst_n (read_rst_n),
                .d     (write_pointer_gray[bit_index]),
                .q     (write_pointer_gray_synced[bit_index])
            );
        end
    endgenerate

    // Storage
    sram_2p_256x32 u_sram (
        .write_clk    (write_clk),
        .write_en     (write_accept),
        .write_addr   (write_pointer[7:0]),
        .write_data   (write_data),
        .read_clk     (read_clk),
        .read_en      (read_accept),
        .read_addr    (read_pointer[7:0]),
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
