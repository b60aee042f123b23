`default_nettype none

// Peak list of one view, written by the scan and read by pairing, never both at once
module peak_list (
    input  wire        clk,
    input  wire        write_en,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        read_en,
    input  wire [7:0]  read_address,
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

    sram_1p_256x32 u_sram (
        .clk          (clk),
        .enable       (write_en || read_en),
        .write_en     (write_en),
        .addr         (write_en ? write_address : read_address),
        .write_data   (write_data),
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
