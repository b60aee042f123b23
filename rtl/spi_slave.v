// SPI mode 0 slave.
// A read request toggles once the address is in, and the register value is
// loaded for the last 16 bits if the acknowledge has come back by then (zeros
// go out otherwise). A write request toggles only after the 32nd bit, so a
// frame cut short by spi_cs_n writes nothing.
`default_nettype none

module spi_slave (
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    input  wire        rst_n,
    input  wire        test_mode,
    output wire        request_toggle,
    output wire        request_read,
    output wire [6:0]  request_addr,
    output wire [15:0] request_write_data,
    input  wire        ack_toggle,
    input  wire [15:0] ack_read_data
);

    // Frame reset. Chip select is ignored in test mode so that scan controls
    // every flop through rst_n.
    wire frame_rst_n = rst_n && (test_mode || !spi_cs_n);

    reg [5:0]  bit_count;
    reg [15:0] shift;
    reg        sending;
    reg        toggle_q;
    reg        read_q;
    reg [6:0]  address_q;
    reg [15:0] write_data_q;
    wire       ack_synced;

    wire address_done = (bit_count == 6'd7);
    wire data_start   = (bit_count == 6'd15);
    wire frame_done   = (bit_count == 6'd31);
    wire frame_read   = shift[6];

    wire ack_arrived = (ack_synced == toggle_q);

    // Bit counter and shift register
    always @(posedge spi_sclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count <= 6'd0;
            shift     <= 16'd0;
            sending   <= 1'b0;
        end else begin
            if (bit_count != 6'd32)
                bit_count <= bit_count + 6'd1;

            if (data_start && read_q) begin
                shift   <= ack_arrived ? ack_read_data : 16'd0;
                sending <= 1'b1;
            end else begin
                shift <= {shift[14:0], spi_mosi};
            end
        end
    end

    // Data bits leave from the top of the shift register after each rising
    // edge. Chip select gates the pin as well, so it is low between frames
    // even before the first frame reset.
    assign spi_miso = sending && shift[15] && !spi_cs_n;

    // Request registers, reset by the chip reset alone
    always @(posedge spi_sclk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_q     <= 1'b0;
            read_q       <= 1'b0;
            address_q    <= 7'd0;
            write_data_q <= 16'd0;
        end else begin
            if (address_done) begin
                read_q    <= frame_read;
                address_q <= {shift[5:0], spi_mosi};
                if (frame_read)
                    toggle_q <= ~toggle_q;
            end

            if (frame_done && !read_q) begin
                write_data_q <= {shift[14:0], spi_mosi};
                toggle_q     <= ~toggle_q;
            end
        end
    end

    assign request_toggle     = toggle_q;
    assign request_read       = read_q;
    assign request_addr       = address_q;
    assign request_write_data = write_data_q;

    // Acknowledge synchronizer
    sync_2ff u_ack_sync (
        .clk   (spi_sclk),
        .rst_n (rst_n),
        .d     (ack_toggle),
        .q     (ack_synced)
    );

endmodule

`default_nettype wire
