`default_nettype none

// One slope bin of a hit per cycle, in two stages
module vote_lane #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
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

    // first multiply stage
    wire [13:0] low_product = {2'b00, issue_height}
                            + (half_magnitude[0] ? {1'b0, issue_height, 1'b0} : 14'd0);
    wire [15:0] high_product = (half_magnitude[1] ? {2'b00, issue_height, 2'b00} : 16'd0)
                             + (half_magnitude[2] ? {1'b0, issue_height, 3'b000} : 16'd0);

    reg        first_valid;
    reg        first_marker;
    reg [3:0]  first_slope;
    reg [4:0]  first_layer;
    reg [10:0] first_strip;
    reg [13:0] first_low;
    reg [15:0] first_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
            first_marker <= 1'b0;
            first_slope <= 4'd0;
            first_layer <= 5'd0;
            first_strip <= 11'd0;
            first_low <= 14'd0;
            first_high <= 16'd0;
        end else if (!stall) begin
            first_valid <= issue_valid;
            first_marker <= issue_marker;
            first_slope <= slope;
            first_layer <= issue_layer;
            first_strip <= issue_strip;
            first_low <= low_product;
            first_high <= high_product;
        end
    end

    // last multiply stage, subtraction and range
    wire [16:0] product = {3'b000, first_low} + {1'b0, first_high};
    wire [18:0] scaled_strip = {4'b0000, first_strip, 4'b0000};
    wire [18:0] offset = first_slope[3] ? scaled_strip - {2'b00, product}
                                        : scaled_strip + {2'b00, product};
    wire in_range = offset[18:15] == 4'b0000;
    wire unused_offset_low = ^offset[8:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vote_valid <= 1'b0;
            vote_marker <= 1'b0;
            vote_slope <= 4'd0;
            vote_bin <= 6'd0;
            vote_layer <= 5'd0;
        end else if (!stall) begin
            vote_valid <= first_valid && in_range;
            vote_marker <= first_marker;
            vote_slope <= first_slope;
            vote_bin <= offset[14:9];
            vote_layer <= first_layer;
        end
    end

endmodule

`default_nettype wire
