// 256x32 two-port SRAM, port A writes and port B reads, with BIST compare
`default_nettype none

module sram_2p_256x32 (
    input  wire        write_clk,
    input  wire        write_en,
    input  wire [7:0]  write_addr,
    input  wire [31:0] write_data,
    input  wire        read_clk,
    input  wire        read_en,
    input  wire [7:0]  read_addr,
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

    localparam WIDTH = 32;

    wire [WIDTH-1:0] macro_read_data;
    wire [WIDTH-1:0] unused_port_a_data;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (write_clk),
        .A_MEN       (write_en),
        .A_WEN       (write_en),
        .A_REN       (1'b0),
        .A_ADDR      (write_addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_port_a_data),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (bist_clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_write),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({WIDTH{bist_data}}),
        .A_BIST_BM   ({WIDTH{1'b1}}),
        .B_CLK       (read_clk),
        .B_MEN       (read_en),
        .B_WEN       (1'b0),
        .B_REN       (read_en),
        .B_ADDR      (read_addr),
        .B_DIN       ({WIDTH{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_read_data),
        .B_BM        ({WIDTH{1'b0}}),
        .B_BIST_CLK  (bist_clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_read),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_read),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  ({WIDTH{1'b0}}),
        .B_BIST_BM   ({WIDTH{1'b0}})
    );

    // Register the read data right at the macro pins. The macro takes over
    // 5 ns from clock to data at the slow corner, so nothing may sit between.
    reg [WIDTH-1:0] read_data_q;

    always @(posedge read_clk) begin
        read_data_q <= macro_read_data;
    end

    assign read_data = read_data_q;

    // BIST compare. The wrapper has no reset, so the controller clears the
    // fail bit before the march and samples it only after the last compare.
    reg fail;

    always @(posedge bist_clk) begin
        if (bist_clear)
            fail <= 1'b0;
        else if (bist_compare && (read_data_q != {WIDTH{bist_expect}}))
            fail <= 1'b1;
    end

    assign bist_fail = fail;

endmodule

`default_nettype wire
