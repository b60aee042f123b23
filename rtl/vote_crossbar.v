`default_nettype none

// Lane votes to bank queues, with the view stall
module vote_crossbar (
    input  wire [3:0]  lane_valid,
    input  wire [3:0]  lane_marker,
    input  wire [15:0] lane_slope,
    input  wire [23:0] lane_bin,
    input  wire [19:0] lane_layer,
    input  wire [3:0]  room_low,
    output wire        stall,
    output wire [15:0] bank_vote_valid,
    output wire [31:0] vote_address,
    output wire [19:0] vote_layer,
    output wire        marker_push
);

    // A queue flags low room one cycle ahead, and up to four votes can reach it in one cycle.
    assign stall = |room_low;

    assign marker_push = |lane_marker && !stall;
    assign vote_layer = lane_layer;

    genvar lane;
    genvar bank;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [3:0] slope = lane_slope[4*lane +: 4];
            wire [5:0] bin = lane_bin[6*lane +: 6];
            wire [1:0] rotation = slope[1:0] + {slope[2], 1'b0};
            wire [1:0] target = bin[1:0] + rotation;

            assign vote_address[8*lane +: 8] = {slope, bin[5:2]};

            for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
                localparam [1:0] BANK_INDEX = bank;
                assign bank_vote_valid[4*bank + lane] = lane_valid[lane] && !stall && target == BANK_INDEX;
            end
        end
    endgenerate

endmodule

`default_nettype wire
