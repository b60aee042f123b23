// March C- controller for all SRAM macros at once.
// The elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0)
// and down(r0), one operation per cycle on the shared BIST bus. Each wrapper
// compares its registered read data two cycles after the read and keeps a
// sticky fail bit, which is collected here once the last compare is done.
`default_nettype none

module mbist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    output wire        active,
    output wire        done,
    output wire        pass,
    output wire [11:0] fail_mask,
    input  wire [11:0] fail_in,
    output wire        bist_en,
    output wire        bist_write,
    output wire        bist_read,
    output wire [7:0]  bist_addr,
    output wire        bist_data,
    output wire        bist_compare,
    output wire        bist_expect,
    output wire        bist_clear
);

    localparam [2:0] LAST_ELEMENT = 3'd5;

    reg        active_q;
    reg        done_q;
    reg        pass_q;
    reg [11:0] fail_mask_q;
    reg        clear_q;
    reg        marching;
    reg        draining;
    reg [1:0]  drain_count;
    reg [2:0]  element;
    reg        second_op;
    reg [7:0]  address;

    // Current operation
    wire descending  = (element >= 3'd3);
    wire single_op   = (element == 3'd0) || (element == LAST_ELEMENT);
    wire op_read     = (element != 3'd0) && !second_op;
    wire op_value    = (element == 3'd1 || element == 3'd3) ? second_op :
                       (element == 3'd2 || element == 3'd4) ? !second_op :
                       1'b0;
    wire element_end = single_op || second_op;
    wire address_end = descending ? (address == 8'd0) : (address == 8'd255);
    wire march_end   = element_end && address_end && (element == LAST_ELEMENT);

    // Sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q    <= 1'b0;
            done_q      <= 1'b0;
            pass_q      <= 1'b0;
            fail_mask_q <= 12'd0;
            clear_q     <= 1'b0;
            marching    <= 1'b0;
            draining    <= 1'b0;
            drain_count <= 2'd0;
            element     <= 3'd0;
            second_op   <= 1'b0;
            address     <= 8'd0;
        end else begin
            clear_q <= 1'b0;

            if (start && !active_q && !done_q) begin
                active_q  <= 1'b1;
                clear_q   <= 1'b1;
                marching  <= 1'b1;
                element   <= 3'd0;
                second_op <= 1'b0;
                address   <= 8'd0;
            end

            if (marching) begin
                if (march_end) begin
                    marching    <= 1'b0;
                    draining    <= 1'b1;
                    drain_count <= 2'd0;
                end else if (!element_end) begin
                    second_op <= 1'b1;
                end else begin
                    second_op <= 1'b0;
                    if (address_end) begin
                        element <= element + 3'd1;
                        address <= (element + 3'd1 >= 3'd3) ? 8'd255 : 8'd0;
                    end else if (descending) begin
                        address <= address - 8'd1;
                    end else begin
                        address <= address + 8'd1;
                    end
                end
            end

            // Collect the fail bits once the last compare has reached them
            if (draining) begin
                drain_count <= drain_count + 2'd1;
                if (drain_count == 2'd3) begin
                    draining    <= 1'b0;
                    active_q    <= 1'b0;
                    done_q      <= 1'b1;
                    fail_mask_q <= fail_in;
                    pass_q      <= (fail_in == 12'd0);
                end
            end
        end
    end

    // BIST bus
    reg       write_q;
    reg       read_q;
    reg [7:0] address_q;
    reg       data_q;
    reg       compare_stage1;
    reg       expect_stage1;
    reg       compare_q;
    reg       expect_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q        <= 1'b0;
            read_q         <= 1'b0;
            address_q      <= 8'd0;
            data_q         <= 1'b0;
            compare_stage1 <= 1'b0;
            expect_stage1  <= 1'b0;
            compare_q      <= 1'b0;
            expect_q       <= 1'b0;
        end else begin
            write_q <= marching && !op_read;
            read_q  <= marching && op_read;
            if (marching) begin
                address_q <= address;
                data_q    <= op_value;
            end

            compare_stage1 <= read_q;
            expect_stage1  <= data_q;
            compare_q      <= compare_stage1;
            expect_q       <= expect_stage1;
        end
    end

    assign active       = active_q;
    assign done         = done_q;
    assign pass         = pass_q;
    assign fail_mask    = fail_mask_q;
    assign bist_en      = active_q;
    assign bist_write   = write_q;
    assign bist_read    = read_q;
    assign bist_addr    = address_q;
    assign bist_data    = data_q;
    assign bist_compare = compare_q;
    assign bist_expect  = expect_q;
    assign bist_clear   = clear_q;

endmodule

`default_nettype wire
