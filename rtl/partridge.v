// partridge chip top: pad ring and core
`default_nettype none

module partridge (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        hit_clk,
    input  wire [17:0] hit_data,
    input  wire        hit_valid,
    output wire        hit_busy,
    output wire        seed_clk,
    output wire [15:0] seed_data,
    output wire        seed_valid,
    output wire        trigger_accept,
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    input  wire        test_mode,
    input  wire        scan_en
);

    // Every input reaches its pad through a net of its own. A module input
    // tied straight to the inout pin of a pad model fails to build in Verilator.
    wire        core_clk_pad  = core_clk;
    wire        rst_n_pad     = rst_n;
    wire        test_mode_pad = test_mode;
    wire        scan_en_pad   = scan_en;
    wire        hit_clk_pad   = hit_clk;
    wire        hit_valid_pad = hit_valid;
    wire        spi_sclk_pad  = spi_sclk;
    wire        spi_cs_n_pad  = spi_cs_n;
    wire        spi_mosi_pad  = spi_mosi;

    // Lint does not count bus bits on inout pins as used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] hit_data_pad  = hit_data;
    /* verilator lint_on UNUSEDSIGNAL */

    wire        core_clk_core;
    wire        rst_n_core;
    wire        hit_clk_core;
    wire [17:0] hit_data_core;
    wire        hit_valid_core;
    wire        hit_busy_core;
    wire        seed_clk_core;
    wire [15:0] seed_data_core;
    wire        seed_valid_core;
    wire        trigger_accept_core;
    wire        spi_sclk_core;
    wire        spi_cs_n_core;
    wire        spi_mosi_core;
    wire        spi_miso_core;
    wire        test_mode_core;
    wire        scan_en_core;

    // The supply pins of the pads are joined by the layout
    /* verilator lint_off PINMISSING */

    // Clock, reset and mode inputs
    sg13g2_IOPadIn      u_pad_core_clk (.pad(core_clk_pad), .p2c(core_clk_core));
    sg13g2_IOPadIn      u_pad_rst_n (.pad(rst_n_pad), .p2c(rst_n_core));
    sg13g2_IOPadIn      u_pad_test_mode (.pad(test_mode_pad), .p2c(test_mode_core));
    sg13g2_IOPadIn      u_pad_scan_en (.pad(scan_en_pad), .p2c(scan_en_core));

    // Link
    sg13g2_IOPadIn      u_pad_hit_clk (.pad(hit_clk_pad), .p2c(hit_clk_core));
    sg13g2_IOPadIn      u_pad_hit_valid (.pad(hit_valid_pad), .p2c(hit_valid_core));
    sg13g2_IOPadIn      u_pad_hit_data_0 (.pad(hit_data_pad[0]), .p2c(hit_data_core[0]));
    sg13g2_IOPadIn      u_pad_hit_data_1 (.pad(hit_data_pad[1]), .p2c(hit_data_core[1]));
    sg13g2_IOPadIn      u_pad_hit_data_2 (.pad(hit_data_pad[2]), .p2c(hit_data_core[2]));
    sg13g2_IOPadIn      u_pad_hit_data_3 (.pad(hit_data_pad[3]), .p2c(hit_data_core[3]));
    sg13g2_IOPadIn      u_pad_hit_data_4 (.pad(hit_data_pad[4]), .p2c(hit_data_core[4]));
    sg13g2_IOPadIn      u_pad_hit_data_5 (.pad(hit_data_pad[5]), .p2c(hit_data_core[5]));
    sg13g2_IOPadIn      u_pad_hit_data_6 (.pad(hit_data_pad[6]), .p2c(hit_data_core[6]));
    sg13g2_IOPadIn      u_pad_hit_data_7 (.pad(hit_data_pad[7]), .p2c(hit_data_core[7]));
    sg13g2_IOPadIn      u_pad_hit_data_8 (.pad(hit_data_pad[8]), .p2c(hit_data_core[8]));
    sg13g2_IOPadIn      u_pad_hit_data_9 (.pad(hit_data_pad[9]), .p2c(hit_data_core[9]));
    sg13g2_IOPadIn      u_pad_hit_data_10 (.pad(hit_data_pad[10]), .p2c(hit_data_core[10]));
    sg13g2_IOPadIn      u_pad_hit_data_11 (.pad(hit_data_pad[11]), .p2c(hit_data_core[11]));
    sg13g2_IOPadIn      u_pad_hit_data_12 (.pad(hit_data_pad[12]), .p2c(hit_data_core[12]));
    sg13g2_IOPadIn      u_pad_hit_data_13 (.pad(hit_data_pad[13]), .p2c(hit_data_core[13]));
    sg13g2_IOPadIn      u_pad_hit_data_14 (.pad(hit_data_pad[14]), .p2c(hit_data_core[14]));
    sg13g2_IOPadIn      u_pad_hit_data_15 (.pad(hit_data_pad[15]), .p2c(hit_data_core[15]));
    sg13g2_IOPadIn      u_pad_hit_data_16 (.pad(hit_data_pad[16]), .p2c(hit_data_core[16]));
    sg13g2_IOPadIn      u_pad_hit_data_17 (.pad(hit_data_pad[17]), .p2c(hit_data_core[17]));
    sg13g2_IOPadOut16mA u_pad_hit_busy (.c2p(hit_busy_core), .pad(hit_busy));

    // Seed port
    sg13g2_IOPadOut16mA u_pad_seed_clk (.c2p(seed_clk_core), .pad(seed_clk));
    sg13g2_IOPadOut16mA u_pad_seed_valid (.c2p(seed_valid_core), .pad(seed_valid));
    sg13g2_IOPadOut16mA u_pad_trigger_accept (.c2p(trigger_accept_core), .pad(trigger_accept));
    sg13g2_IOPadOut16mA u_pad_seed_data_0 (.c2p(seed_data_core[0]), .pad(seed_data[0]));
    sg13g2_IOPadOut16mA u_pad_seed_data_1 (.c2p(seed_data_core[1]), .pad(seed_data[1]));
    sg13g2_IOPadOut16mA u_pad_seed_data_2 (.c2p(seed_data_core[2]), .pad(seed_data[2]));
    sg13g2_IOPadOut16mA u_pad_seed_data_3 (.c2p(seed_data_core[3]), .pad(seed_data[3]));
    sg13g2_IOPadOut16mA u_pad_seed_data_4 (.c2p(seed_data_core[4]), .pad(seed_data[4]));
    sg13g2_IOPadOut16mA u_pad_seed_data_5 (.c2p(seed_data_core[5]), .pad(seed_data[5]));
    sg13g2_IOPadOut16mA u_pad_seed_data_6 (.c2p(seed_data_core[6]), .pad(seed_data[6]));
    sg13g2_IOPadOut16mA u_pad_seed_data_7 (.c2p(seed_data_core[7]), .pad(seed_data[7]));
    sg13g2_IOPadOut16mA u_pad_seed_data_8 (.c2p(seed_data_core[8]), .pad(seed_data[8]));
    sg13g2_IOPadOut16mA u_pad_seed_data_9 (.c2p(seed_data_core[9]), .pad(seed_data[9]));
    sg13g2_IOPadOut16mA u_pad_seed_data_10 (.c2p(seed_data_core[10]), .pad(seed_data[10]));
    sg13g2_IOPadOut16mA u_pad_seed_data_11 (.c2p(seed_data_core[11]), .pad(seed_data[11]));
    sg13g2_IOPadOut16mA u_pad_seed_data_12 (.c2p(seed_data_core[12]), .pad(seed_data[12]));
    sg13g2_IOPadOut16mA u_pad_seed_data_13 (.c2p(seed_data_core[13]), .pad(seed_data[13]));
    sg13g2_IOPadOut16mA u_pad_seed_data_14 (.c2p(seed_data_core[14]), .pad(seed_data[14]));
    sg13g2_IOPadOut16mA u_pad_seed_data_15 (.c2p(seed_data_core[15]), .pad(seed_data[15]));

    // SPI
    sg13g2_IOPadIn      u_pad_spi_sclk (.pad(spi_sclk_pad), .p2c(spi_sclk_core));
    sg13g2_IOPadIn      u_pad_spi_cs_n (.pad(spi_cs_n_pad), .p2c(spi_cs_n_core));
    sg13g2_IOPadIn      u_pad_spi_mosi (.pad(spi_mosi_pad), .p2c(spi_mosi_core));
    sg13g2_IOPadOut16mA u_pad_spi_miso (.c2p(spi_miso_core), .pad(spi_miso));

    // Supply pads
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_5 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_5 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();

    /* verilator lint_on PINMISSING */

    // Core
    partridge_core u_core (
        .core_clk       (core_clk_core),
        .rst_n          (rst_n_core),
        .hit_clk        (hit_clk_core),
        .hit_data       (hit_data_core),
        .hit_valid      (hit_valid_core),
        .hit_busy       (hit_busy_core),
        .seed_clk       (seed_clk_core),
        .seed_data      (seed_data_core),
        .seed_valid     (seed_valid_core),
        .trigger_accept (trigger_accept_core),
        .spi_sclk       (spi_sclk_core),
        .spi_cs_n       (spi_cs_n_core),
        .spi_mosi       (spi_mosi_core),
        .spi_miso       (spi_miso_core),
        .test_mode      (test_mode_core),
        .scan_en        (scan_en_core)
    );

endmodule

`default_nettype wire
