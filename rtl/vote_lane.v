`default_nettype none

// One slope bin of a hit per cycle, in two stages
module vote_lane #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        stall,
    input  wire        issue_valid,
    input  wire        issue_marker,
    input  wire [1:0]  issue_group,
    input  wire [4:0]  issue_layer,
    input  wire [10:0] issue_strip,
    input  wire [11:0] issue_height,
    output reg         vote_valid,
    output reg         vote_marker,
    output reg  [3:0]  vote_slope,
    output reg  [5:0]  vote_bin,
    output reg  [4:0]  vote_layer
);

    localparam [1:0] LANE_BITS = LANE;

    wire [3:0] slope = {issue_group, LANE_BITS};

    // |c(s)| = 2m + 1, and c(s) is negative below s = 8
    wire [2:0] half_magnitude = slope[3] ? slope[2:0] : ~slope[2:0];

    // first multiply stage: the four partial products of |c(s)| * height, reduced to a sum and a
    // carry word by two carry-save levels, so no carry runs the length of the word in this stage
    wire [15:0] partial0 = {4'b0000, issue_height};
    wire [15:0] partial1 = half_magnitude[0] ? {3'b000, issue_height, 1'b0} : 16'd0;
    wire [15:0] partial2 = half_magnitude[1] ? {2'b00, issue_height, 2'b00} : 16'd0;
    wire [15:0] partial3 = half_magnitude[2] ? {1'b0, issue_height, 3'b000} : 16'd0;

    wire [15:0] level1_sum = partial0 ^ partial1 ^ partial2;
    wire [15:0] level1_carry = (partial0 & partial1) | (partial0 & partial2) | (partial1 & partial2);
    wire [15:0] level1_carry_shifted = {level1_carry[14:0], 1'b0};

    wire [15:0] level2_sum = level1_sum ^ level1_carry_shifted ^ partial3;
    wire [15:0] level2_carry = (level1_sum & level1_carry_shifted) | (level1_sum & partial3)
                             | (level1_carry_shifted & partial3);

    reg        first_valid;
    reg        first_marker;
    reg [3:0]  first_slope;
    reg [4:0]  first_layer;
    reg [10:0] first_strip;
    reg [15:0] first_sum;
    reg [15:0] first_carry;

    // A stage is clocked while it or the stage ahead of it holds a vote or a marker. Its slope,
    // layer and sums are read only behind the valid bit.
    wire first_clk;
    wire vote_clk;

    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (!stall && (issue_valid || issue_marker || first_valid || first_marker)),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    clock_gate u_vote_gate (
        .clk         (clk),
        .enable      (!stall && (first_valid || first_marker || vote_valid || vote_marker)),
        .test_enable (scan_en),
        .gated_clk   (vote_clk)
    );

    always @(posedge first_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
            first_marker <= 1'b0;
            first_slope <= 4'd0;
            first_layer <= 5'd0;
            first_strip <= 11'd0;
            first_sum <= 16'd0;
            first_carry <= 16'd0;
        end else begin
            first_valid <= issue_valid;
            first_marker <= issue_marker;
            first_slope <= slope;
            first_layer <= issue_layer;
            first_strip <= issue_strip;
            first_sum <= level2_sum;
            first_carry <= level2_carry;
        end
    end

    // last multiply stage, subtraction and range
    // The product |c| * height is first_sum + 2 * first_carry and stays below 2^16. For a positive
    // c(s) it is subtracted as the inverted words plus two, one in the free low bit of the carry
    // word and one as the adder's carry in.
    wire        subtract = first_slope[3];
    wire [18:0] scaled_strip = {4'b0000, first_strip, 4'b0000};
    wire [18:0] term_sum = {3'b000, first_sum} ^ {19{subtract}};
    wire [18:0] term_carry = {2'b00, first_carry, 1'b0} ^ {19{subtract}};

    wire [18:0] level3_sum = scaled_strip ^ term_sum ^ term_carry;
    wire [18:0] level3_carry = (scaled_strip & term_sum) | (scaled_strip & term_carry) | (term_sum & term_carry);
    wire [18:0] offset = level3_sum + {level3_carry[17:0], subtract} + {18'd0, subtract};

    wire in_range = offset[18:15] == 4'b0000;
    wire unused_offset_low = ^offset[8:0];

    always @(posedge vote_clk or negedge rst_n) begin
        if (!rst_n) begin
            vote_valid <= 1'b0;
            vote_marker <= 1'b0;
            vote_slope <= 4'd0;
            vote_bin <= 6'd0;
            vote_layer <= 5'd0;
        end else begin
            vote_valid <= first_valid && in_range;
            vote_marker <= first_marker;
            vote_slope <= first_slope;
            vote_bin <= offset[14:9];
            vote_layer <= first_layer;
        end
    end

endmodule

`default_nettype wire
