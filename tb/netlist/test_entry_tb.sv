// Test mode entry and scan shift through all 16 chains of the chip netlist,
// driven as the specification's test timing asks (Modes, Test timing):
// test_mode rises while rst_n is low and every clock is stopped, and rst_n
// rises with the test clock stopped, at least one period after its last rising
// edge and before its next. A monitor checks both rules for the whole run.
// +early_clock starts the clock half a period after rst_n rises,
// which the monitor must report.
`timescale 1ns/1ps

module test_entry_tb;

    localparam int CHAINS = 16;
    localparam real PERIOD = 50.0;
    localparam int CYCLES = 1700;
    localparam int MIN_LENGTH = 500;
    localparam int MAX_LENGTH = 560;

    logic core_clk = 0;
    logic rst_n = 0;
    logic test_mode = 0;
    logic scan_en = 1;
    logic hit_clk = 0;
    logic [17:0] hit_data = '0;
    logic hit_valid = 0;
    logic spi_sclk = 0;
    logic spi_cs_n = 1;
    logic spi_mosi = 0;
    wire hit_busy;
    wire seed_clk;
    wire [15:0] seed_data;
    wire seed_valid;
    wire trigger_accept;
    wire spi_miso;

    partridge dut (
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .hit_clk        (hit_clk),
        .hit_data       (hit_data),
        .hit_valid      (hit_valid),
        .hit_busy       (hit_busy),
        .seed_clk       (seed_clk),
        .seed_data      (seed_data),
        .seed_valid     (seed_valid),
        .trigger_accept (trigger_accept),
        .spi_sclk       (spi_sclk),
        .spi_cs_n       (spi_cs_n),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso),
        .test_mode      (test_mode),
        .scan_en        (scan_en)
    );

    logic [CHAINS-1:0] sent [CYCLES];
    logic [CHAINS-1:0] seen [CYCLES];
    int length [CHAINS];
    bit inverted [CHAINS];
    int flops;
    int total;
    int failures;
    int rule_misses;
    bit clock_on = 0;
    realtime last_rise = -1.0e9;
    realtime last_reset_change = -1.0e9;

    always begin
        wait (clock_on);
        #(PERIOD / 2) core_clk = 1;
        #(PERIOD / 2) core_clk = 0;
    end

    // The test timing rules of rst_n and test_mode
    always @(posedge core_clk) begin
        last_rise = $realtime;
        if ($realtime - last_reset_change < PERIOD) begin
            $display("ENTRY rule: core_clk rose %0.1f ns after rst_n changed, under one period",
                     $realtime - last_reset_change);
            rule_misses++;
        end
    end
    always @(rst_n) begin
        last_reset_change = $realtime;
        if ($realtime - last_rise < PERIOD) begin
            $display("ENTRY rule: rst_n changed %0.1f ns after core_clk rose, under one period",
                     $realtime - last_rise);
            rule_misses++;
        end
    end
    always @(test_mode) begin
        if (rst_n !== 1'b0 || core_clk !== 1'b0 || hit_clk !== 1'b0 || spi_sclk !== 1'b0
            || $realtime - last_rise < PERIOD) begin
            $display("ENTRY rule: test_mode changed with rst_n %b, core_clk %b, hit_clk %b, spi_sclk %b",
                     rst_n, core_clk, hit_clk, spi_sclk);
            rule_misses++;
        end
    end

    initial begin
        if (!$value$plusargs("flops=%d", flops))
            flops = 0;
        failures = 0;
        rule_misses = 0;

        // Test mode entered in reset with the clocks stopped, then the reset
        // released with the test clock stopped
        #(PERIOD);
        test_mode = 1;
        #(2 * PERIOD);
        rst_n = 1;
        // The first rising edge comes half a period after clock_on.
        if (!$test$plusargs("early_clock"))
            #(PERIOD / 2);
        clock_on = 1;

        // Shift
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge core_clk);
            hit_data[CHAINS-1:0] = CHAINS'($urandom);
            sent[cycle] = hit_data[CHAINS-1:0];
            #(PERIOD / 2 - 1.0);
            seen[cycle] = seed_data;
        end

        // Match each output stream to its input
        total = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = 0;
            for (int delay = MIN_LENGTH; delay <= MAX_LENGTH && length[chain] == 0; delay++) begin
                for (int polarity = 0; polarity < 2; polarity++) begin
                    int mismatches;
                    mismatches = 0;
                    for (int cycle = delay; cycle < CYCLES; cycle++)
                        if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ polarity[0]))
                            mismatches++;
                    if (mismatches == 0) begin
                        length[chain] = delay;
                        inverted[chain] = polarity[0];
                        break;
                    end
                end
            end
            if (length[chain] == 0) begin
                int unknown;
                unknown = 0;
                for (int cycle = MAX_LENGTH; cycle < CYCLES; cycle++)
                    if ($isunknown(seen[cycle][chain]))
                        unknown++;
                $display("ENTRY chain %0d: no length from %0d to %0d matches (%0d unknown bits after %0d cycles)",
                         chain, MIN_LENGTH, MAX_LENGTH, unknown, MAX_LENGTH);
                failures++;
            end else begin
                $display("ENTRY chain %0d: %0d flops, %s", chain, length[chain],
                         inverted[chain] ? "inverted" : "true polarity");
                total += length[chain];
            end
        end

        if (rule_misses != 0) begin
            $display("ENTRY %0d test timing rule misses", rule_misses);
            failures++;
        end
        if (flops != 0 && total != flops) begin
            $display("ENTRY chains hold %0d flops, the netlist has %0d scan flops", total, flops);
            failures++;
        end
        $display("ENTRY %0d chains, %0d flops, %0d cycles", CHAINS, total, CYCLES);
        if (failures != 0) begin
            $display("ENTRY FAIL");
            $fatal(1);
        end
        $display("ENTRY PASS");
        $finish;
    end

endmodule
