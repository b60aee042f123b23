// SPI master for the register port, mode 0, 32-bit frames
`timescale 1ns/1ps

module spi_master (
    output logic spi_sclk,
    output logic spi_cs_n,
    output logic spi_mosi,
    input  logic spi_miso
);

    real half_period;
    real mosi_delay;
    real cs_high;

    logic [31:0] received;
    realtime address_time;
    event address_sent;

    // spi_cs_n starts low for 1 ns, so that the slave's asynchronous reset on spi_cs_n sees
    // an edge in two-state simulation
    initial begin
        half_period = 50.0;
        mosi_delay = 20.0;
        cs_high = 60.0;
        spi_sclk = 0;
        spi_cs_n = 0;
        spi_mosi = 0;
        #1.0;
        spi_cs_n = 1;
    end

    task automatic fail(input string reason);
        $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
        $fatal(1);
    endtask

    // Send the first `bits` bits of a frame, then raise spi_cs_n `tail` ns after the last
    // falling edge. MISO is read just before each rising edge is driven, which is where the
    // master samples it in mode 0.
    task automatic frame(input logic [31:0] word, input int bits = 32, input real tail = 20.0);
        if (spi_miso !== 1'b0)
            fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
        received = '0;
        spi_cs_n = 0;
        spi_mosi = word[31];
        for (int i = 0; i < bits; i++) begin
            #(half_period);
            received = {received[30:0], spi_miso};
            spi_sclk = 1;
            if (i == 7) begin
                address_time = $realtime;
                -> address_sent;
            end
            #(mosi_delay);
            if (i < 31)
                spi_mosi = word[30 - i];
            #(half_period - mosi_delay);
            spi_sclk = 0;
        end
        #(tail);
        spi_cs_n = 1;
        spi_mosi = 0;
        #(cs_high);
    endtask

    task automatic write(input logic [6:0] address, input logic [15:0] data);
        frame({1'b0, address, 8'h00, data});
    endtask

    task automatic read(input logic [6:0] address, output logic [15:0] data);
        frame({1'b1, address, 8'h00, 16'h0000});
        if (received[23:16] !== 8'h00)
            fail($sformatf("spi_miso not low in the turnaround of a read of 0x%02h (%b)",
                           address, received[23:16]));
        data = received[15:0];
    endtask

endmodule
