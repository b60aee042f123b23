// Divide-by-two clock with a buffer cell as the generated clock source
`default_nettype none

module clock_divider (
    input  wire clk,
    input  wire rst_n,
    output wire clk_div,
    output wire phase
);

    reg divided;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            divided <= 1'b0;
        else
            divided <= ~divided;
    end

    // Keep this cell and its instance name. The generated clock is defined
    // on its output pin.
    sg13g2_buf_4 u_clock_buffer (
        .A (divided),
        .X (clk_div)
    );

    // Phase is high in the core cycle that ends with the fall of clk_div.
    // Registers that feed the divided domain change only at that edge, so
    // they never change at an edge that clocks the divided domain.
    assign phase = divided;

endmodule

`default_nettype wire
