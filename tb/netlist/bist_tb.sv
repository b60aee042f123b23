// Memory BIST of all 12 macros on the chip netlist, started and read over SPI
`timescale 1ns/1ps

module bist_tb;

    localparam logic [6:0] ID = 7'h00;
    localparam logic [6:0] CONTROL = 7'h01;
    localparam logic [6:0] STATUS = 7'h02;
    localparam logic [6:0] BIST_FAIL = 7'h03;
    localparam logic [15:0] CHIP_ID = 16'h5048;
    localparam real CORE_PERIOD = 7.5;
    localparam real HIT_PERIOD = 10.0;
    localparam real TIMEOUT = 400_000.0;

    logic core_clk = 0;
    logic hit_clk = 0;
    logic rst_n = 0;
    logic test_mode = 0;
    logic scan_en = 0;
    logic [17:0] hit_data = '0;
    logic hit_valid = 0;
    wire hit_busy;
    wire seed_clk;
    wire [15:0] seed_data;
    wire seed_valid;
    wire trigger_accept;
    wire spi_sclk;
    wire spi_cs_n;
    wire spi_mosi;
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

    spi_master spi (
        .spi_sclk (spi_sclk),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(HIT_PERIOD / 2) hit_clk = ~hit_clk;

    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] fail_mask;
    logic busy_before;
    int polls;
    int failures;
    realtime start;

    task automatic check(input bit ok, input string what);
        if (!ok) begin
            $display("BIST FAIL %s (at %0.1f ns)", what, $realtime);
            failures++;
        end
    endtask

    task automatic give_up(input string what);
        $display("BIST FAIL %s (at %0.1f ns)", what, $realtime);
        $fatal(1);
    endtask

    initial begin
        failures = 0;

        // Reset
        #200.0;
        rst_n = 1;

        // Clear-only scan after reset
        do begin
            spi.read(STATUS, status);
            if ($realtime > TIMEOUT)
                give_up("clear-only scan after reset never ends");
        end while (status[3] !== 1'b0);
        spi.read(ID, value);
        check(value === CHIP_ID, $sformatf("ID reads 0x%04h", value));
        check(status === 16'h0000, $sformatf("STATUS reads 0x%04h after reset", status));

        // Run
        spi.write(CONTROL, 16'h0001);
        start = $realtime;
        polls = 0;
        // hit_busy is taken ahead of each read, since BIST may end before the frame does.
        do begin
            busy_before = hit_busy;
            spi.read(STATUS, status);
            polls++;
            if (status[0] === 1'b1)
                check(busy_before === 1'b1, "hit_busy low while BIST runs");
            if ($isunknown(status))
                give_up($sformatf("STATUS reads %b", status));
            if ($realtime > TIMEOUT)
                give_up($sformatf("no bist_done, STATUS 0x%04h", status));
        end while (status[1] !== 1'b1);
        $display("BIST bist_done seen %0.1f us after the start, %0d polls, STATUS 0x%04h",
                 ($realtime - start) / 1000.0, polls, status);

        // Result
        spi.read(BIST_FAIL, fail_mask);
        $display("BIST_FAIL 0x%03h", fail_mask);
        for (int macro = 0; macro < 12; macro++)
            if (fail_mask[macro])
                $display("BIST macro %0d failed", macro);
        check(fail_mask === 16'h0000, $sformatf("fail mask 0x%03h", fail_mask));
        check(status[2] === 1'b1, $sformatf("bist_pass %b", status[2]));
        check(status[0] === 1'b0, "bist_busy still set with bist_done");

        if (failures != 0) begin
            $display("BIST FAIL");
            $fatal(1);
        end
        $display("BIST PASS");
        $finish;
    end

endmodule
