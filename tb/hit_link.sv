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
    realtime last_transfer_time;

    // A held word is swapped for its complement at edges where hit_busy is high, so a word taken
    // while busy would show up as an extra hit or event
    bit decoy;
    logic [17:0] current_word;
    int unsigned decoys;

    // Words taken after each gap until hit_busy is first seen high
    bit after_gap;
    bit burst_open;
    int unsigned burst_start;
    int burst_words[$];

    // Edges with a word offered, from the first one with hit_busy high on
    bit measuring;
    bit filled;
    realtime filled_time;
    int unsigned window_edges;
    int unsigned window_busy_edges;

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

    task automatic fail(input string reason);
        $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
        $fatal(1);
    endtask

    function automatic int unsigned transfers();
        return transfers_x + transfers_y + transfers_end;
    endfunction

    // Monitor
    always @(posedge hit_clk) begin
        if (valid_seen === 1'b1) begin
            if (measuring && busy_seen === 1'b1 && !filled) begin
                filled = 1;
                filled_time = $realtime;
            end
            if (measuring && filled) begin
                window_edges++;
                if (busy_seen !== 1'b0)
                    window_busy_edges++;
            end
        end
        if (burst_open && busy_seen === 1'b1) begin
            burst_words.push_back(transfers() - burst_start);
            burst_open = 0;
        end
        if (valid_seen === 1'b1 && busy_seen === 1'b0) begin
            if (decoy && data_seen !== current_word)
                fail($sformatf("bench error: link word %h transferred in place of %h", data_seen, current_word));
            last_transfer_time = $realtime;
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
        if (held && hit_valid && decoy) begin
            hit_data = hit_busy === 1'b1 ? ~current_word : current_word;
            if (hit_busy === 1'b1)
                decoys++;
        end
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
                if (burst_open)
                    burst_words.push_back(-1);
                burst_open = 0;
                after_gap = 1;
                if (entry[15:0] != 0) begin
                    idle_left = entry[15:0] - 1;
                    return;
                end
            end else begin
                if (after_gap) begin
                    burst_start = transfers();
                    burst_open = 1;
                    after_gap = 0;
                end
                current_word = entry[17:0];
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
        decoys = 0;
        after_gap = 0;
        burst_open = 0;
        burst_start = 0;
        burst_words.delete();
        measuring = 0;
        filled = 0;
        window_edges = 0;
        window_busy_edges = 0;
    endtask

    function automatic bit sending();
        return queue.size() != 0 || idle_left != 0 || hit_valid;
    endfunction

    task automatic wait_sent();
        do
            @(posedge hit_clk);
        while (queue.size() != 0 || idle_left != 0 || hit_valid);
    endtask

endmodule
