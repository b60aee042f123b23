// Scan shift through all 16 chains of the chip netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam real PERIOD = 50.0;
    localparam int CYCLES = 1700;
    localparam int MIN_LENGTH = 500;
    localparam int MAX_LENGTH = 560;

    logic core_clk = 0;
    logic rst_n = 1;
    logic test_mode = 1;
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

    always #(PERIOD / 2) core_clk = ~core_clk;

    initial begin
        if (!$value$plusargs("flops=%d", flops))
            flops = 0;
        failures = 0;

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
                $display("SCAN chain %0d: no length from %0d to %0d matches (%0d unknown bits after %0d cycles)",
                         chain, MIN_LENGTH, MAX_LENGTH, unknown, MAX_LENGTH);
                failures++;
            end else begin
                $display("SCAN chain %0d: %0d flops, %s", chain, length[chain],
                         inverted[chain] ? "inverted" : "true polarity");
                total += length[chain];
            end
        end

        if (flops != 0 && total != flops) begin
            $display("SCAN chains hold %0d flops, the netlist has %0d scan flops", total, flops);
            failures++;
        end
        $display("SCAN %0d chains, %0d flops, %0d cycles", CHAINS, total, CYCLES);
        if (failures != 0) begin
            $display("SCAN FAIL");
            $fatal(1);
        end
        $display("SCAN PASS");
        $finish;
    end

endmodule
