// Readout side of the hit link: clock, word driver and transfer monitor
`timescale 1ns/1ps

module hit_link #(
    parameter real PHASE_NS = 2.37,
    parameter real DRIVE_NS = 1.1
) (
    output logic        hit_clk,
    output logic [17:0] hit_data,
    output logic        hit_valid,
    input  logic        hit_busy
);

    // Queue entries use the hits.hex coding, so gap markers (bit 19) pass through
    logic [19:0] queue[$];
    int idle_left;

    logic busy_seen;
    logic valid_seen;
    logic [17:0] data_seen;
    realtime first_end_time;
    event transferred;

    int unsigned transfers_x;
    int unsigned transfers_y;
    int unsigned transfers_end;
    int unsigned offered_edges;
    int unsigned busy_edges;

    // Clock. The pins are sampled in the same step as the rising edge but before it, which gives
    // the pre-edge value of hit_busy even though the chip updates it on this very edge.
    initial begin
        hit_clk = 0;
        hit_valid = 0;
        hit_data = '0;
        idle_left = 0;
        clear_counts();
        #(PHASE_NS);
        forever begin
            #5.0;
            busy_seen = hit_busy;
            valid_seen = hit_valid;
            data_seen = hit_data;
            hit_clk = 1;
            #5.0;
            hit_clk = 0;
        end
    end

    // Monitor
    always @(posedge hit_clk) begin
        if (valid_seen === 1'b1) begin
            offered_edges++;
            if (busy_seen !== 1'b0)
                busy_edges++;
        end
        if (valid_seen === 1'b1 && busy_seen === 1'b0) begin
            if (data_seen[16]) begin
                if (transfers_end == 0)
                    first_end_time = $realtime;
                transfers_end++;
            end else if (data_seen[17]) begin
                transfers_y++;
            end else begin
                transfers_x++;
            end
            -> transferred;
        end
    end

    // Driver
    always @(posedge hit_clk) begin
        logic held;
        held = valid_seen === 1'b1 && busy_seen !== 1'b0;
        #(DRIVE_NS);
        if (!(held && hit_valid)) begin
            hit_valid = 0;
            if (idle_left > 0)
                idle_left--;
            else
                next_word();
        end
    end

    task automatic next_word();
        while (queue.size() > 0) begin
            logic [19:0] entry;
            entry = queue.pop_front();
            if (entry[19]) begin
                if (entry[15:0] != 0) begin
                    idle_left = entry[15:0] - 1;
                    return;
                end
            end else begin
                hit_data = entry[17:0];
                hit_valid = 1;
                return;
            end
        end
    endtask

    task automatic push(input logic [19:0] entry);
        queue.push_back(entry);
    endtask

    task automatic flush();
        queue.delete();
        idle_left = 0;
        hit_valid = 0;
    endtask

    task automatic clear_counts();
        transfers_x = 0;
        transfers_y = 0;
        transfers_end = 0;
        offered_edges = 0;
        busy_edges = 0;
    endtask

    task automatic wait_sent();
        do
            @(posedge hit_clk);
        while (queue.size() != 0 || idle_left != 0 || hit_valid);
    endtask

endmodule
