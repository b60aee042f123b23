// 256x32 single-port SRAM with registered read data and BIST compare
`default_nettype none

module sram_1p_256x32 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write_en,
    input  wire [7:0]  addr,
    input  wire [31:0] write_data,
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

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write_en),
        .A_REN       (~write_en),
        .A_ADDR      (addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (bist_clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_write | bist_read),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({WIDTH{bist_data}}),
        .A_BIST_BM   ({WIDTH{1'b1}})
    );

    // Register the read data right at the macro pins. The macro takes over
    // 5 ns from clock to data at the slow corner, so nothing may sit between.
    reg [WIDTH-1:0] read_data_q;

    always @(posedge clk) begin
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
