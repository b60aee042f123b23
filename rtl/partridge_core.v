`default_nettype none

// Core of partridge, everything inside the pad ring
module partridge_core (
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

    // clocks and resets
    wire link_clk;
    wire spi_clk;
    wire core_rst_n;
    wire link_rst_n;

    clock_mux u_link_clock_mux (
        .clk_func    (hit_clk),
        .clk_test    (core_clk),
        .select_test (test_mode),
        .clk_out     (link_clk)
    );

    clock_mux u_spi_clock_mux (
        .clk_func    (spi_sclk),
        .clk_test    (core_clk),
        .select_test (test_mode),
        .clk_out     (spi_clk)
    );

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_link_reset (
        .clk       (link_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (link_rst_n)
    );

    // memory BIST bus
    wire        bist_active;
    wire        bist_done;
    wire        bist_pass;
    wire [11:0] bist_fail_mask;
    wire [11:0] bist_fail;
    wire        bist_start;
    wire        bist_en;
    wire        bist_write;
    wire        bist_read;
    wire [7:0]  bist_addr;
    wire        bist_data;
    wire        bist_compare;
    wire        bist_expect;
    wire        bist_clear;

    mbist u_mbist (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .start        (bist_start),
        .active       (bist_active),
        .done         (bist_done),
        .pass         (bist_pass),
        .fail_mask    (bist_fail_mask),
        .fail_in      (bist_fail),
        .bist_en      (bist_en),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear)
    );

    // link input and hit FIFOs
    wire        fifo_x_write_en;
    wire        fifo_y_write_en;
    wire [31:0] fifo_write_data;
    wire [8:0]  fifo_x_free;
    wire [8:0]  fifo_y_free;
    wire        fifo_x_read_en;
    wire        fifo_y_read_en;
    wire        fifo_x_empty;
    wire        fifo_y_empty;
    wire [31:0] fifo_x_read_data;
    wire [31:0] fifo_y_read_data;
    wire        unused_fifo_bits = ^{fifo_x_read_data[31:17], fifo_y_read_data[31:17]};

    hit_receiver u_receiver (
        .hit_clk         (link_clk),
        .rst_n           (link_rst_n),
        .hit_data        (hit_data),
        .hit_valid       (hit_valid),
        .hit_busy        (hit_busy),
        .bist_active     (bist_active),
        .fifo_x_write_en (fifo_x_write_en),
        .fifo_y_write_en (fifo_y_write_en),
        .fifo_write_data (fifo_write_data),
        .fifo_x_free     (fifo_x_free),
        .fifo_y_free     (fifo_y_free)
    );

    hit_fifo u_fifo_x (
        .write_clk    (link_clk),
        .write_rst_n  (link_rst_n),
        .write_en     (fifo_x_write_en),
        .write_data   (fifo_write_data),
        .free         (fifo_x_free),
        .read_clk     (core_clk),
        .read_rst_n   (core_rst_n),
        .read_en      (fifo_x_read_en),
        .empty        (fifo_x_empty),
        .read_data    (fifo_x_read_data),
        .bist_clk     (core_clk),
        .bist_en      (bist_en),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[8])
    );

    hit_fifo u_fifo_y (
        .write_clk    (link_clk),
        .write_rst_n  (link_rst_n),
        .write_en     (fifo_y_write_en),
        .write_data   (fifo_write_data),
        .free         (fifo_y_free),
        .read_clk     (core_clk),
        .read_rst_n   (core_rst_n),
        .read_en      (fifo_y_read_en),
        .empty        (fifo_y_empty),
        .read_data    (fifo_y_read_data),
        .bist_clk     (core_clk),
        .bist_en      (bist_en),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[9])
    );

    // registers
    wire         request_toggle;
    wire         request_read;
    wire [6:0]   request_addr;
    wire [15:0]  request_write_data;
    wire         ack_toggle;
    wire [15:0]  ack_read_data;
    wire [383:0] height_x;
    wire [383:0] height_y;
    wire [5:0]   threshold_x;
    wire [5:0]   threshold_y;
    wire [4:0]   min_overlap;
    wire         event_done;
    wire         hit_read_x;
    wire         hit_read_y;
    wire         seed_sent;
    wire [17:0]  peak_count;
    wire         vote_active_x;
    wire         vote_active_y;
    wire         clearing;

    spi_slave u_spi (
        .spi_sclk           (spi_clk),
        .spi_cs_n           (spi_cs_n),
        .spi_mosi           (spi_mosi),
        .spi_miso           (spi_miso),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .request_toggle     (request_toggle),
        .request_read       (request_read),
        .request_addr       (request_addr),
        .request_write_data (request_write_data),
        .ack_toggle         (ack_toggle),
        .ack_read_data      (ack_read_data)
    );

    register_file u_regs (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .request_toggle     (request_toggle),
        .request_read       (request_read),
        .request_addr       (request_addr),
        .request_write_data (request_write_data),
        .ack_toggle         (ack_toggle),
        .ack_read_data      (ack_read_data),
        .height_x           (height_x),
        .height_y           (height_y),
        .threshold_x        (threshold_x),
        .threshold_y        (threshold_y),
        .min_overlap        (min_overlap),
        .bist_start         (bist_start),
        .event_done         (event_done),
        .hit_read_x         (hit_read_x),
        .hit_read_y         (hit_read_y),
        .seed_sent          (seed_sent),
        .peak_count         (peak_count),
        .vote_active_x      (vote_active_x),
        .vote_active_y      (vote_active_y),
        .bist_busy          (bist_active),
        .bist_done          (bist_done),
        .bist_pass          (bist_pass),
        .bist_fail          (bist_fail_mask),
        .clearing           (clearing)
    );

    // scan sequencing
    wire       scan_start;
    wire       clear_only;
    wire       marker_release_x;
    wire       marker_release_y;
    wire       pairing_start;
    wire [1:0] pairing_event;
    wire [7:0] bank_stopped;
    wire       cleared_x;
    wire       cleared_y;
    wire       scan_done_x;
    wire       scan_done_y;
    wire       hold = bist_active || clearing;

    scan_control u_scan (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .bist_active      (bist_active),
        .bank_stopped     (bank_stopped),
        .cleared_x        (cleared_x),
        .cleared_y        (cleared_y),
        .done_x           (scan_done_x),
        .done_y           (scan_done_y),
        .pairing_done     (event_done),
        .scan_start       (scan_start),
        .clear_only       (clear_only),
        .marker_release_x (marker_release_x),
        .marker_release_y (marker_release_y),
        .clearing         (clearing),
        .pairing_start    (pairing_start),
        .pairing_event    (pairing_event)
    );

    // view X
    wire        issue_x_valid;
    wire        issue_x_marker;
    wire [1:0]  issue_x_group;
    wire [4:0]  issue_x_layer;
    wire [10:0] issue_x_strip;
    wire [11:0] issue_x_height;
    wire        stall_x;
    wire [3:0]  bank_x_write;
    wire        scan_x_own;
    wire [3:0]  lane_x_valid;
    wire [3:0]  lane_x_marker;
    wire [15:0] lane_x_slope;
    wire [23:0] lane_x_bin;
    wire [19:0] lane_x_layer;
    wire [3:0]  bank_x_room_low;
    wire [15:0] bank_x_vote_valid;
    wire [31:0] vote_x_address;
    wire [19:0] vote_x_layer;
    wire        marker_x_push;
    wire        scan_x_read_en;
    wire [7:0]  scan_x_read_address;
    wire        scan_x_write_en;
    wire [7:0]  scan_x_write_address;
    wire [63:0] bank_x_read_data;
    wire [8:0]  peak_count_x;
    wire        list_x_write_en;
    wire [7:0]  list_x_write_address;
    wire [31:0] list_x_write_data;
    wire        list_x_read_en;
    wire [7:0]  list_x_read_address;
    wire [31:0] list_x_read_data;

    vote_generator u_gen_x (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .hold           (hold),
        .stall          (stall_x),
        .fifo_empty     (fifo_x_empty),
        .fifo_read_data (fifo_x_read_data[16:0]),
        .fifo_read_en   (fifo_x_read_en),
        .height_table   (height_x),
        .issue_valid    (issue_x_valid),
        .issue_marker   (issue_x_marker),
        .issue_group    (issue_x_group),
        .issue_layer    (issue_x_layer),
        .issue_strip    (issue_x_strip),
        .issue_height   (issue_x_height),
        .hit_read       (hit_read_x),
        .bank_write     (bank_x_write),
        .scan_running   (scan_x_own),
        .marker_release (marker_release_x),
        .vote_active    (vote_active_x)
    );

    genvar lane;
    genvar bank;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_x
            vote_lane #(
                .LANE (lane)
            ) u_lane (
                .clk          (core_clk),
                .rst_n        (core_rst_n),
                .scan_en      (scan_en),
                .stall        (stall_x),
                .issue_valid  (issue_x_valid),
                .issue_marker (issue_x_marker),
                .issue_group  (issue_x_group),
                .issue_layer  (issue_x_layer),
                .issue_strip  (issue_x_strip),
                .issue_height (issue_x_height),
                .vote_valid   (lane_x_valid[lane]),
                .vote_marker  (lane_x_marker[lane]),
                .vote_slope   (lane_x_slope[4*lane +: 4]),
                .vote_bin     (lane_x_bin[6*lane +: 6]),
                .vote_layer   (lane_x_layer[5*lane +: 5])
            );
        end
    endgenerate

    vote_crossbar u_xbar_x (
        .lane_valid      (lane_x_valid),
        .lane_marker     (lane_x_marker),
        .lane_slope      (lane_x_slope),
        .lane_bin        (lane_x_bin),
        .lane_layer      (lane_x_layer),
        .room_low        (bank_x_room_low),
        .stall           (stall_x),
        .bank_vote_valid (bank_x_vote_valid),
        .vote_address    (vote_x_address),
        .vote_layer      (vote_x_layer),
        .marker_push     (marker_x_push)
    );

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank_x
            accumulator_bank u_bank (
                .clk                (core_clk),
                .rst_n              (core_rst_n),
                .scan_en            (scan_en),
                .vote_valid         (bank_x_vote_valid[4*bank +: 4]),
                .vote_address       (vote_x_address),
                .vote_layer         (vote_x_layer),
                .marker_push        (marker_x_push),
                .marker_release     (marker_release_x),
                .room_low           (bank_x_room_low[bank]),
                .stopped            (bank_stopped[bank]),
                .vote_write         (bank_x_write[bank]),
                .scan_own           (scan_x_own),
                .scan_read_en       (scan_x_read_en),
                .scan_read_address  (scan_x_read_address),
                .scan_write_en      (scan_x_write_en),
                .scan_write_address (scan_x_write_address),
                .read_data          (bank_x_read_data[16*bank +: 16]),
                .bist_clk           (core_clk),
                .bist_en            (bist_en),
                .bist_write         (bist_write),
                .bist_read          (bist_read),
                .bist_addr          (bist_addr),
                .bist_data          (bist_data),
                .bist_compare       (bist_compare),
                .bist_expect        (bist_expect),
                .bist_clear         (bist_clear),
                .bist_fail          (bist_fail[bank])
            );
        end
    endgenerate

    peak_finder u_peak_x (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .start              (scan_start),
        .clear_only         (clear_only),
        .threshold          (threshold_x),
        .bank_read_data     (bank_x_read_data),
        .scan_own           (scan_x_own),
        .scan_read_en       (scan_x_read_en),
        .scan_read_address  (scan_x_read_address),
        .scan_write_en      (scan_x_write_en),
        .scan_write_address (scan_x_write_address),
        .cleared            (cleared_x),
        .done               (scan_done_x),
        .peak_count         (peak_count_x),
        .list_write_en      (list_x_write_en),
        .list_write_address (list_x_write_address),
        .list_write_data    (list_x_write_data)
    );

    peak_list u_list_x (
        .clk           (core_clk),
        .write_en      (list_x_write_en),
        .write_address (list_x_write_address),
        .write_data    (list_x_write_data),
        .read_en       (list_x_read_en),
        .read_address  (list_x_read_address),
        .read_data     (list_x_read_data),
        .bist_clk      (core_clk),
        .bist_en       (bist_en),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_compare  (bist_compare),
        .bist_expect   (bist_expect),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail[10])
    );

    // view Y
    wire        issue_y_valid;
    wire        issue_y_marker;
    wire [1:0]  issue_y_group;
    wire [4:0]  issue_y_layer;
    wire [10:0] issue_y_strip;
    wire [11:0] issue_y_height;
    wire        stall_y;
    wire [3:0]  bank_y_write;
    wire        scan_y_own;
    wire [3:0]  lane_y_valid;
    wire [3:0]  lane_y_marker;
    wire [15:0] lane_y_slope;
    wire [23:0] lane_y_bin;
    wire [19:0] lane_y_layer;
    wire [3:0]  bank_y_room_low;
    wire [15:0] bank_y_vote_valid;
    wire [31:0] vote_y_address;
    wire [19:0] vote_y_layer;
    wire        marker_y_push;
    wire        scan_y_read_en;
    wire [7:0]  scan_y_read_address;
    wire        scan_y_write_en;
    wire [7:0]  scan_y_write_address;
    wire [63:0] bank_y_read_data;
    wire [8:0]  peak_count_y;
    wire        list_y_write_en;
    wire [7:0]  list_y_write_address;
    wire [31:0] list_y_write_data;
    wire        list_y_read_en;
    wire [7:0]  list_y_read_address;
    wire [31:0] list_y_read_data;

    vote_generator u_gen_y (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .hold           (hold),
        .stall          (stall_y),
        .fifo_empty     (fifo_y_empty),
        .fifo_read_data (fifo_y_read_data[16:0]),
        .fifo_read_en   (fifo_y_read_en),
        .height_table   (height_y),
        .issue_valid    (issue_y_valid),
        .issue_marker   (issue_y_marker),
        .issue_group    (issue_y_group),
        .issue_layer    (issue_y_layer),
        .issue_strip    (issue_y_strip),
        .issue_height   (issue_y_height),
        .hit_read       (hit_read_y),
        .bank_write     (bank_y_write),
        .scan_running   (scan_y_own),
        .marker_release (marker_release_y),
        .vote_active    (vote_active_y)
    );

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_y
            vote_lane #(
                .LANE (lane)
            ) u_lane (
                .clk          (core_clk),
                .rst_n        (core_rst_n),
                .scan_en      (scan_en),
                .stall        (stall_y),
                .issue_valid  (issue_y_valid),
                .issue_marker (issue_y_marker),
                .issue_group  (issue_y_group),
                .issue_layer  (issue_y_layer),
                .issue_strip  (issue_y_strip),
                .issue_height (issue_y_height),
                .vote_valid   (lane_y_valid[lane]),
                .vote_marker  (lane_y_marker[lane]),
                .vote_slope   (lane_y_slope[4*lane +: 4]),
                .vote_bin     (lane_y_bin[6*lane +: 6]),
                .vote_layer   (lane_y_layer[5*lane +: 5])
            );
        end
    endgenerate

    vote_crossbar u_xbar_y (
        .lane_valid      (lane_y_valid),
        .lane_marker     (lane_y_marker),
        .lane_slope      (lane_y_slope),
        .lane_bin        (lane_y_bin),
        .lane_layer      (lane_y_layer),
        .room_low        (bank_y_room_low),
        .stall           (stall_y),
        .bank_vote_valid (bank_y_vote_valid),
        .vote_address    (vote_y_address),
        .vote_layer      (vote_y_layer),
        .marker_push     (marker_y_push)
    );

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank_y
            accumulator_bank u_bank (
                .clk                (core_clk),
                .rst_n              (core_rst_n),
                .scan_en            (scan_en),
                .vote_valid         (bank_y_vote_valid[4*bank +: 4]),
                .vote_address       (vote_y_address),
                .vote_layer         (vote_y_layer),
                .marker_push        (marker_y_push),
                .marker_release     (marker_release_y),
                .room_low           (bank_y_room_low[bank]),
                .stopped            (bank_stopped[4 + bank]),
                .vote_write         (bank_y_write[bank]),
                .scan_own           (scan_y_own),
                .scan_read_en       (scan_y_read_en),
                .scan_read_address  (scan_y_read_address),
                .scan_write_en      (scan_y_write_en),
                .scan_write_address (scan_y_write_address),
                .read_data          (bank_y_read_data[16*bank +: 16]),
                .bist_clk           (core_clk),
                .bist_en            (bist_en),
                .bist_write         (bist_write),
                .bist_read          (bist_read),
                .bist_addr          (bist_addr),
                .bist_data          (bist_data),
                .bist_compare       (bist_compare),
                .bist_expect        (bist_expect),
                .bist_clear         (bist_clear),
                .bist_fail          (bist_fail[4 + bank])
            );
        end
    endgenerate

    peak_finder u_peak_y (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .start              (scan_start),
        .clear_only         (clear_only),
        .threshold          (threshold_y),
        .bank_read_data     (bank_y_read_data),
        .scan_own           (scan_y_own),
        .scan_read_en       (scan_y_read_en),
        .scan_read_address  (scan_y_read_address),
        .scan_write_en      (scan_y_write_en),
        .scan_write_address (scan_y_write_address),
        .cleared            (cleared_y),
        .done               (scan_done_y),
        .peak_count         (peak_count_y),
        .list_write_en      (list_y_write_en),
        .list_write_address (list_y_write_address),
        .list_write_data    (list_y_write_data)
    );

    peak_list u_list_y (
        .clk           (core_clk),
        .write_en      (list_y_write_en),
        .write_address (list_y_write_address),
        .write_data    (list_y_write_data),
        .read_en       (list_y_read_en),
        .read_address  (list_y_read_address),
        .read_data     (list_y_read_data),
        .bist_clk      (core_clk),
        .bist_en       (bist_en),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_compare  (bist_compare),
        .bist_expect   (bist_expect),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail[11])
    );

    // pairing and seed port
    wire        seed_almost_full;
    wire        seed_push;
    wire [31:0] seed;
    wire        seed_last;

    pairing u_pairing (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .start               (pairing_start),
        .count_x             (peak_count_x),
        .count_y             (peak_count_y),
        .event_number        (pairing_event),
        .min_overlap         (min_overlap),
        .list_x_read_en      (list_x_read_en),
        .list_x_read_address (list_x_read_address),
        .list_x_read_data    (list_x_read_data),
        .list_y_read_en      (list_y_read_en),
        .list_y_read_address (list_y_read_address),
        .list_y_read_data    (list_y_read_data),
        .seed_almost_full    (seed_almost_full),
        .seed_push           (seed_push),
        .seed                (seed),
        .seed_last           (seed_last),
        .event_done          (event_done),
        .peak_count          (peak_count)
    );

    seed_output u_seed (
        .core_clk       (core_clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .push           (seed_push),
        .seed           (seed),
        .last_of_event  (seed_last),
        .almost_full    (seed_almost_full),
        .seed_sent      (seed_sent),
        .seed_clk_out   (seed_clk),
        .seed_data      (seed_data),
        .seed_valid     (seed_valid),
        .trigger_accept (trigger_accept)
    );

endmodule

`default_nettype wire
