// Reset synchronizer, asynchronous assert and synchronous release
`default_nettype none

module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    // The stages hold 1 in reset and the output is their complement. A
    // two-state simulation starts them at 0, so the first fall of rst_n_in
    // is also a falling edge on rst_n_out and resets every flop behind it.
    reg in_reset_stage1;
    reg in_reset_stage2;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            in_reset_stage1 <= 1'b1;
            in_reset_stage2 <= 1'b1;
        end else begin
            in_reset_stage1 <= 1'b0;
            in_reset_stage2 <= in_reset_stage1;
        end
    end

    // In test mode the pad reset reaches the flops directly, so scan controls it
    sg13g2_mux2_2 u_bypass (
        .A0 (~in_reset_stage2),
        .A1 (rst_n_in),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule

`default_nettype wire
