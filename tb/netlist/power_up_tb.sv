// Four-state power-up of the chip netlist: every flop and SRAM starts unknown
`timescale 1ns/1ps

module power_up_tb;

    localparam logic [6:0] ID = 7'h00;
    localparam logic [6:0] STATUS = 7'h02;
    localparam logic [15:0] CHIP_ID = 16'h5048;
    localparam real CORE_PERIOD = 7.5;
    localparam real HIT_PERIOD = 10.0;
    localparam real RESET_LOW = 40.0;
    localparam real AFTER_SCAN = 2_000.0;
    localparam real TIMEOUT = 100_000.0;
    localparam int OUTPUTS = 6;
    localparam int SPANS_SHOWN = 4;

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

    // Unknown outputs
    string names [OUTPUTS] = '{"hit_busy", "seed_clk", "seed_valid", "trigger_accept", "spi_miso",
                               "seed_data"};
    wire [OUTPUTS-1:0] unknown = {
        $isunknown(seed_data) && seed_valid !== 1'b1,
        $isunknown(spi_miso),
        $isunknown(trigger_accept),
        $isunknown(seed_valid),
        $isunknown(seed_clk),
        $isunknown(hit_busy)
    };

    realtime span_start [OUTPUTS];
    bit open_span [OUTPUTS];
    bit after_reset [OUTPUTS];
    int spans [OUTPUTS];
    realtime released;
    int late;

    task automatic close_span(input int output_index);
        spans[output_index]++;
        if (spans[output_index] <= SPANS_SHOWN)
            $display("XSIM %s unknown from %0.3f to %0.3f ns", names[output_index], span_start[output_index],
                     $realtime);
        if ($realtime > released)
            after_reset[output_index] = 1;
        open_span[output_index] = 0;
    endtask

    initial begin
        for (int i = 0; i < OUTPUTS; i++) begin
            open_span[i] = 1;
            after_reset[i] = 0;
            span_start[i] = 0.0;
            spans[i] = 0;
        end
    end

    always @(unknown)
        for (int i = 0; i < OUTPUTS; i++)
            if (unknown[i] === 1'b1 && !open_span[i]) begin
                open_span[i] = 1;
                span_start[i] = $realtime;
            end else if (unknown[i] === 1'b0 && open_span[i]) begin
                close_span(i);
            end

    logic [15:0] value;

    // No span counts as after reset until rst_n rises.
    initial begin
        released = TIMEOUT * 10;

        // Reset for the specification's minimum
        #(RESET_LOW);
        rst_n = 1;
        released = $realtime;
        $display("XSIM rst_n released at %0.3f ns", released);

        // Clear-only scan
        do begin
            spi.read(STATUS, value);
            if ($realtime > TIMEOUT) begin
                $display("XSIM FAIL clear-only scan never ends, STATUS %b", value);
                $fatal(1);
            end
        end while (value[3] !== 1'b0);
        $display("XSIM clear-only scan over by %0.3f ns, STATUS 0x%04h", $realtime, value);
        spi.read(ID, value);
        $display("XSIM ID 0x%04h", value);
        #(AFTER_SCAN);

        // Report
        late = 0;
        for (int i = 0; i < OUTPUTS; i++) begin
            if (open_span[i]) begin
                $display("XSIM %s unknown from %0.3f ns to the end", names[i], span_start[i]);
                after_reset[i] = 1;
            end else if (spans[i] > SPANS_SHOWN) begin
                $display("XSIM %s unknown in %0d spans", names[i], spans[i]);
            end
            if (after_reset[i]) begin
                $display("XSIM %s unknown after reset", names[i]);
                late++;
            end
        end
        if (value !== CHIP_ID) begin
            $display("XSIM ID reads %b", value);
            late++;
        end
        if (late != 0) begin
            $display("XSIM FAIL");
            $fatal(1);
        end
        $display("XSIM PASS");
        $finish;
    end

endmodule
