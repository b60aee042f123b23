// Chip-level testbench of partridge
`timescale 1ns/1ps

module partridge_tb;

    localparam int MAX_HITS = 65536;
    localparam int MAX_SEEDS = 65536;
    localparam int MAX_REGS = 512;

    localparam logic [19:0] HITS_END = 20'h40000;
    localparam logic [19:0] SEEDS_END = 20'h80000;
    localparam logic [23:0] REGS_END = 24'hFFFFFF;

    localparam logic [6:0] ID = 7'h00;
    localparam logic [6:0] CONTROL = 7'h01;
    localparam logic [6:0] STATUS = 7'h02;
    localparam logic [6:0] BIST_FAIL = 7'h03;
    localparam logic [6:0] THRESHOLD_X = 7'h04;
    localparam logic [6:0] THRESHOLD_Y = 7'h05;
    localparam logic [6:0] MIN_OVERLAP = 7'h06;
    localparam logic [6:0] EVENT_COUNT = 7'h08;
    localparam logic [6:0] HIT_COUNT_X = 7'h09;
    localparam logic [6:0] HIT_COUNT_Y = 7'h0A;
    localparam logic [6:0] SEED_COUNT = 7'h0B;
    localparam logic [6:0] PEAK_COUNT_X = 7'h0C;
    localparam logic [6:0] PEAK_COUNT_Y = 7'h0D;
    localparam logic [6:0] VOTE_CYCLES_X_LO = 7'h10;
    localparam logic [6:0] VOTE_CYCLES_X_HI = 7'h11;
    localparam logic [6:0] VOTE_CYCLES_Y_LO = 7'h12;
    localparam logic [6:0] VOTE_CYCLES_Y_HI = 7'h13;
    localparam logic [6:0] HEIGHT_X = 7'h40;
    localparam logic [6:0] HEIGHT_Y = 7'h60;

    localparam logic [15:0] CHIP_ID = 16'h5048;
    localparam string REPLAY_CASE = "directed";

    // Pins
    logic core_clk;
    logic rst_n;
    logic test_mode;
    logic scan_en;
    wire hit_clk;
    wire [17:0] hit_data;
    wire hit_valid;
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

    hit_link link (
        .hit_clk   (hit_clk),
        .hit_data  (hit_data),
        .hit_valid (hit_valid),
        .hit_busy  (hit_busy)
    );

    spi_master spi (
        .spi_sclk (spi_sclk),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    string test;
    real core_period;
    real period_scale;
    real watchdog_ns;

    // Core clock
    initial begin
        core_clk = 0;
        #1.13;
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    task automatic fail(input string reason);
        $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
        $fatal(1);
    endtask

    task automatic note(input string text);
        $display("[%0.1f us] %s", $realtime / 1000.0, text);
    endtask

    // Case files

    string case_name;
    logic [19:0] hit_words [MAX_HITS];
    logic [19:0] seed_words [MAX_SEEDS];
    logic [23:0] reg_writes [MAX_REGS];
    logic [23:0] reg_expect [MAX_REGS];
    int hit_total;
    int seed_total;
    int write_total;
    int expect_total;
    int event_total;

    // Event prefix replayed after resets
    int prefix_events;
    int prefix_hits;
    int prefix_words;
    int prefix_seeds;

    function automatic bit file_present(input string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0)
            return 0;
        $fclose(fd);
        return 1;
    endfunction

    task automatic load_case(input string name);
        string folder;
        folder = {"tests/cases/", name, "/"};
        foreach (hit_words[i]) hit_words[i] = '1;
        foreach (seed_words[i]) seed_words[i] = '1;
        foreach (reg_writes[i]) reg_writes[i] = '0;
        foreach (reg_expect[i]) reg_expect[i] = '0;
        if (!file_present({folder, "hits.hex"}) || !file_present({folder, "seeds.hex"}) ||
            !file_present({folder, "regs.hex"}) || !file_present({folder, "expect.hex"}))
            fail($sformatf("case %s is missing one of hits.hex, seeds.hex, regs.hex, expect.hex", name));
        $readmemh({folder, "hits.hex"}, hit_words);
        $readmemh({folder, "seeds.hex"}, seed_words);
        $readmemh({folder, "regs.hex"}, reg_writes);
        $readmemh({folder, "expect.hex"}, reg_expect);
        case_name = name;

        hit_total = 0;
        event_total = 0;
        while (hit_total < MAX_HITS && hit_words[hit_total] !== HITS_END) begin
            if (hit_words[hit_total][19:18] != 2'b00 && hit_words[hit_total][19:18] != 2'b10)
                fail($sformatf("%s/hits.hex line %0d is not a hit or gap (%h)", name, hit_total, hit_words[hit_total]));
            if (!hit_words[hit_total][19] && hit_words[hit_total][16])
                event_total++;
            hit_total++;
        end
        seed_total = 0;
        while (seed_total < MAX_SEEDS && seed_words[seed_total] !== SEEDS_END) begin
            if (seed_words[seed_total][19:17] != 3'b000)
                fail($sformatf("%s/seeds.hex line %0d is not a seed word (%h)", name, seed_total, seed_words[seed_total]));
            seed_total++;
        end
        write_total = 0;
        while (write_total < MAX_REGS && reg_writes[write_total] !== REGS_END)
            write_total++;
        expect_total = 0;
        while (expect_total < MAX_REGS && reg_expect[expect_total] !== REGS_END)
            expect_total++;
        if (hit_total == MAX_HITS || seed_total == MAX_SEEDS || write_total == MAX_REGS || expect_total == MAX_REGS)
            fail($sformatf("a file of case %s has no end line", name));
        if (seed_total % 2 != 0)
            fail($sformatf("%s/seeds.hex holds an odd number of seed words", name));
        note($sformatf("case %s: %0d link words, %0d events, %0d seeds, %0d register writes",
                       name, hit_total, event_total, seed_total / 2, write_total));
    endtask

    function automatic bit expected_register(input logic [6:0] address, output logic [15:0] value);
        for (int i = 0; i < expect_total; i++)
            if (reg_expect[i][22:16] == address) begin
                value = reg_expect[i][15:0];
                return 1;
            end
        return 0;
    endfunction

    // Counters may be preset by regs.hex
    function automatic logic [15:0] written_value(input logic [6:0] address);
        logic [15:0] value;
        value = 16'h0000;
        for (int i = 0; i < write_total; i++)
            if (reg_writes[i][22:16] == address)
                value = reg_writes[i][15:0];
        return value;
    endfunction

    // The replay set ends with the first event that has seeds. Its number is taken as the
    // smallest that the 2-bit event field allows. Were it larger, the first replay would come
    // out short of seeds and fail, so this guess cannot hide a fault.
    task automatic choose_prefix();
        int ends;
        prefix_seeds = 0;
        while (prefix_seeds < seed_total && !seed_words[prefix_seeds + 1][16])
            prefix_seeds += 2;
        if (prefix_seeds >= seed_total)
            fail($sformatf("case %s has no seed with trigger_accept", case_name));
        prefix_seeds += 2;
        prefix_events = int'(seed_words[prefix_seeds - 1][1:0]) + 1;
        if (prefix_events > event_total)
            fail($sformatf("case %s has seeds of event %0d but %0d events", case_name, prefix_events - 1, event_total));

        prefix_hits = 0;
        prefix_words = 0;
        ends = 0;
        while (ends < prefix_events) begin
            if (!hit_words[prefix_hits][19]) begin
                prefix_words++;
                if (hit_words[prefix_hits][16])
                    ends++;
            end
            prefix_hits++;
        end
        note($sformatf("replay set: first %0d events of %s, %0d link words, %0d seeds",
                       prefix_events, case_name, prefix_words, prefix_seeds / 2));
    endtask

    // Seed monitor
    // Words are taken at the falling edge of seed_clk. They were launched at the rising edge
    // before and are held until the next one, so this is the value the receiver gets.

    typedef enum int {SEEDS_IGNORE, SEEDS_CHECK} seed_mode_t;

    seed_mode_t seed_mode = SEEDS_IGNORE;
    int seed_index;
    int seed_limit;
    bit seed_second;
    realtime last_seed_time;
    realtime first_seed_time;
    event seed_word;

    always @(negedge seed_clk) begin
        if (seed_valid === 1'b1) begin
            if (first_seed_time < 0)
                first_seed_time = $realtime;
            last_seed_time = $realtime;
            -> seed_word;
        end

        if (seed_mode == SEEDS_CHECK) begin
            if (seed_valid === 1'b1) begin
                logic [16:0] got;
                got = {trigger_accept, seed_data};
                if (seed_index >= seed_limit)
                    fail($sformatf("extra seed word %h (trigger_accept %b) after the %0d expected of %s",
                                   seed_data, trigger_accept, seed_limit / 2, case_name));
                if (got !== seed_words[seed_index][16:0])
                    fail($sformatf("seed word %0d of %s: got %h trigger_accept %b, expected %h trigger_accept %b",
                                   seed_index, case_name, seed_data, trigger_accept,
                                   seed_words[seed_index][15:0], seed_words[seed_index][16]));
                seed_index++;
                seed_second = !seed_second;
            end else if (seed_valid !== 1'b0) begin
                fail($sformatf("seed_valid is %b", seed_valid));
            end else begin
                if (seed_second)
                    fail($sformatf("seed %0d of %s stopped after word 0", seed_index / 2, case_name));
                if (trigger_accept !== 1'b0)
                    fail("trigger_accept high without seed_valid");
            end
        end
    end

    task automatic arm_seeds(input int limit);
        seed_index = 0;
        seed_limit = limit;
        seed_second = 0;
        first_seed_time = -1;
        seed_mode = SEEDS_CHECK;
    endtask

    // Resets

    bit in_reset;
    realtime reset_fell;

    task automatic check_held(input string where);
        if (hit_busy !== 1'b1)
            fail($sformatf("hit_busy is %b in reset (%s)", hit_busy, where));
        if (seed_clk !== 1'b0 || seed_valid !== 1'b0 || trigger_accept !== 1'b0 || seed_data !== 16'h0)
            fail($sformatf("seed port not low in reset (%s): seed_clk %b seed_valid %b trigger_accept %b seed_data %h",
                           where, seed_clk, seed_valid, trigger_accept, seed_data));
    endtask

    always @(negedge core_clk)
        if (in_reset && $realtime - reset_fell > 0.5)
            check_held("core clock edge");

    always @(posedge hit_clk)
        if (in_reset && link.busy_seen !== 1'b1)
            fail($sformatf("hit_busy %b at a link clock edge in reset", link.busy_seen));

    // rst_n is released while spi_cs_n is high, as the chip requires. The link is cleared just
    // before the release so that the readout starts the event again.
    task automatic pulse_reset(input real low_ns);
        seed_mode = SEEDS_IGNORE;
        rst_n = 0;
        reset_fell = $realtime;
        in_reset = 1;
        #1.0;
        check_held("1 ns after rst_n fell");
        #(low_ns - 2.0);
        check_held("1 ns before rst_n rose");
        link.flush();
        #1.0;
        if (spi_cs_n !== 1'b1)
            fail("bench error: reset released inside an SPI frame");
        in_reset = 0;
        rst_n = 1;
    endtask

    // Register access

    task automatic expect_register(input logic [6:0] address, input logic [15:0] value, input string what);
        logic [15:0] got;
        spi.read(address, got);
        if (got !== value)
            fail($sformatf("register 0x%02h %s: read %h, expected %h", address, what, got, value));
    endtask

    task automatic read_vote_cycles(input bit view_y, output logic [31:0] cycles);
        logic [15:0] low;
        logic [15:0] high;
        spi.read(view_y ? VOTE_CYCLES_Y_LO : VOTE_CYCLES_X_LO, low);
        spi.read(view_y ? VOTE_CYCLES_Y_HI : VOTE_CYCLES_X_HI, high);
        cycles = {high, low};
    endtask

    task automatic apply_registers();
        for (int i = 0; i < write_total; i++)
            spi.write(reg_writes[i][22:16], reg_writes[i][15:0]);
    endtask

    // The high halves of the vote-cycle counters come from the shadow, so their low half is
    // read first.
    task automatic check_registers();
        for (int i = 0; i < expect_total; i++) begin
            logic [6:0] address;
            logic [15:0] dummy;
            address = reg_expect[i][22:16];
            if (address == VOTE_CYCLES_X_HI || address == VOTE_CYCLES_Y_HI)
                spi.read(address - 7'd1, dummy);
            expect_register(address, reg_expect[i][15:0], {"after case ", case_name});
        end
    endtask

    task automatic check_hit_counts(input logic [15:0] base_x, input logic [15:0] base_y);
        expect_register(HIT_COUNT_X, base_x + 16'(link.transfers_x), "against the X hits sent");
        expect_register(HIT_COUNT_Y, base_y + 16'(link.transfers_y), "against the Y hits sent");
    endtask

    task automatic wait_status_idle(input real limit_ns);
        logic [15:0] status;
        realtime start;
        start = $realtime;
        forever begin
            spi.read(STATUS, status);
            if ((status & 16'h0009) == 16'h0)
                return;
            if ($realtime - start > limit_ns)
                fail($sformatf("STATUS still %h after %0.0f us", status, limit_ns / 1000.0));
        end
    endtask

    // Traffic

    task automatic send_hits(input int first, input int last);
        for (int i = first; i < last; i++)
            link.push(hit_words[i]);
    endtask

    task automatic wait_transfers(input int count);
        while (link.transfers_x + link.transfers_y + link.transfers_end < count)
            @(link.transferred);
    endtask

    // The case has drained when EVENT_COUNT has reached its end value, every expected seed is
    // out, the seed port has been quiet for a while, the link is free and nothing is clearing.
    task automatic drain(input logic [15:0] events_target, input int seeds_target);
        logic [15:0] count;
        logic [15:0] status;
        logic [15:0] last_count;
        int last_index;
        realtime progress;
        real quiet_ns;
        real stall_ns;
        quiet_ns = 400.0 * core_period;
        stall_ns = 150000.0 * period_scale;
        progress = $realtime;
        last_count = 16'hxxxx;
        last_index = seed_index;
        forever begin
            spi.read(EVENT_COUNT, count);
            if (count !== last_count || seed_index != last_index) begin
                progress = $realtime;
                last_count = count;
                last_index = seed_index;
            end
            if (count === events_target && seed_index >= seeds_target && hit_busy === 1'b0 &&
                $realtime - last_seed_time > quiet_ns) begin
                spi.read(STATUS, status);
                if ((status & 16'h0009) == 16'h0)
                    return;
            end
            if ($realtime - progress > stall_ns)
                fail($sformatf("%s did not drain: EVENT_COUNT %h of %h, %0d of %0d seed words, hit_busy %b",
                               case_name, count, events_target, seed_index, seeds_target, hit_busy));
        end
    endtask

    realtime traffic_from;
    realtime traffic_to;

    task automatic start_case();
        arm_seeds(seed_total);
        apply_registers();
        link.clear_counts();
        #200;
        traffic_from = $realtime;
        send_hits(0, hit_total);
    endtask

    task automatic finish_case();
        logic [15:0] events_target;
        if (!expected_register(EVENT_COUNT, events_target))
            events_target = written_value(EVENT_COUNT) + 16'(event_total);
        note($sformatf("%s sent: %0d X hits, %0d Y hits, %0d events", case_name,
                       link.transfers_x, link.transfers_y, link.transfers_end));
        drain(events_target, seed_total);
        check_registers();
        check_hit_counts(written_value(HIT_COUNT_X), written_value(HIT_COUNT_Y));
        note($sformatf("%s: %0d seeds and %0d registers as expected", case_name, seed_total / 2, expect_total));
    endtask

    task automatic play_case(input string name);
        load_case(name);
        start_case();
        link.wait_sent();
        traffic_to = $realtime;
        finish_case();
    endtask

    // Replay of the leading events, with the seed monitor armed by the caller
    task automatic play_prefix(input string label);
        link.clear_counts();
        apply_registers();
        send_hits(0, prefix_hits);
        link.wait_sent();
        drain(written_value(EVENT_COUNT) + 16'(prefix_events), prefix_seeds);
        expect_register(SEED_COUNT, written_value(SEED_COUNT) + 16'(prefix_seeds / 2), label);
        check_hit_counts(written_value(HIT_COUNT_X), written_value(HIT_COUNT_Y));
    endtask

    // Traffic that a reset will cut. Its events are numbered on from the last replay, so its
    // seeds are not compared.
    task automatic restart_traffic();
        seed_mode = SEEDS_IGNORE;
        link.clear_counts();
        send_hits(0, prefix_hits);
    endtask

    // The seed monitor is armed at once to catch a stray seed. The first frame starts half a
    // nanosecond after the release of rst_n, so that spi_cs_n is still high at the release.
    task automatic recover(input string label);
        arm_seeds(prefix_seeds);
        #0.5;
        expect_register(ID, CHIP_ID, {"in the first frame after ", label});
        play_prefix(label);
    endtask

    // Runs

    task automatic run_reference();
        logic [31:0] cycles_x;
        logic [31:0] cycles_y;
        logic [15:0] low;
        logic [15:0] high;
        real per_hit_x;
        real per_hit_y;
        real figure;
        string text;

        play_case("reference");
        read_vote_cycles(0, cycles_x);
        read_vote_cycles(1, cycles_y);
        if (link.transfers_x == 0 || link.transfers_y == 0)
            fail("reference case has a view without hits");
        per_hit_x = real'(cycles_x) / real'(link.transfers_x);
        per_hit_y = real'(cycles_y) / real'(link.transfers_y);
        figure = per_hit_x > per_hit_y ? per_hit_x : per_hit_y;
        text = $sformatf("%0.3f", figure);
        note($sformatf("vote cycles per hit: X %0.3f, Y %0.3f", per_hit_x, per_hit_y));

        if (expected_register(VOTE_CYCLES_X_LO, low) && expected_register(VOTE_CYCLES_X_HI, high)) begin
            real model_x;
            real model_y;
            real model;
            model_x = real'({high, low}) / real'(link.transfers_x);
            if (expected_register(VOTE_CYCLES_Y_LO, low) && expected_register(VOTE_CYCLES_Y_HI, high)) begin
                model_y = real'({high, low}) / real'(link.transfers_y);
                model = model_x > model_y ? model_x : model_y;
                if ($sformatf("%0.3f", model) != text)
                    fail($sformatf("vote_cycles_per_hit %s, the case expects %0.3f", text, model));
            end
        end
        $display("FIGURE vote_cycles_per_hit %s", text);
    endtask

    // Power virus

    localparam real VIRUS_BUSY_MIN = 0.50;
    localparam int VIRUS_FILL_MIN = 240;
    localparam real VIRUS_VOTE_MIN = 0.60;

    function automatic logic [11:0] layer_height(input bit view_y, input logic [4:0] layer);
        logic [6:0] address;
        logic [15:0] value;
        address = (view_y ? HEIGHT_Y : HEIGHT_X) + 7'(layer);
        value = reset_value(address);
        for (int i = 0; i < write_total; i++)
            if (reg_writes[i][22:16] == address)
                value = reg_writes[i][15:0];
        return value[11:0];
    endfunction

    // Valid votes of a hit word, added to the counts of the four banks of its view
    task automatic add_bank_votes(input logic [17:0] word, inout longint votes[4]);
        int height;
        int position;
        int bin;
        int rotation;
        height = int'(layer_height(word[17], word[15:11]));
        for (int slope = 0; slope < 16; slope++) begin
            position = 16 * int'(word[10:0]) - (2 * slope - 15) * height;
            if (position >= 0 && position < 32768) begin
                bin = (position >> 9) & 63;
                rotation = ((slope & 3) + 2 * (slope >> 2)) & 3;
                votes[(bin + rotation) & 3]++;
            end
        end
    endtask

    // The FIFO fill is sampled by reading HIT_COUNT_X and HIT_COUNT_Y in turn while the traffic
    // runs. The words sent to a FIFO are counted a few core cycles after the address of the read
    // is complete, when the register file takes the request. The end-of-event words already read
    // are not counted by the chip, so every end word up to the next unread hit is taken as read,
    // which gives the lower bound of the fill.
    task automatic run_virus();
        string name;
        real busy_min;
        int fill_min;
        real vote_min;
        logic [17:0] view_hits[2][$];
        int ends_before[2][$];
        realtime sample_time[2][$];
        int sample_hits[2][$];
        int sample_fill[2][$];
        int lowest[2];
        int ends;
        bit view_y;
        bit sent;
        real busy_fraction;
        real vote_fraction[8];
        bit failed;

        if (!$value$plusargs("virus_case=%s", name))
            name = "virus";
        if (!$value$plusargs("virus_busy_min=%f", busy_min))
            busy_min = VIRUS_BUSY_MIN;
        if (!$value$plusargs("virus_fill_min=%d", fill_min))
            fill_min = VIRUS_FILL_MIN;
        if (!$value$plusargs("virus_vote_min=%f", vote_min))
            vote_min = VIRUS_VOTE_MIN;

        load_case(name);
        ends = 0;
        for (int i = 0; i < hit_total; i++) begin
            if (hit_words[i][19])
                continue;
            if (hit_words[i][16]) begin
                ends++;
            end else begin
                view_hits[hit_words[i][17]].push_back(hit_words[i][17:0]);
                ends_before[hit_words[i][17]].push_back(ends);
            end
        end

        start_case();
        link.measuring = 1;
        sent = 0;
        fork
            begin
                link.wait_sent();
                traffic_to = $realtime;
                sent = 1;
            end
        join_none

        view_y = 0;
        while (!sent) begin
            logic [15:0] count;
            realtime taken;
            int words;
            int hits;
            fork
                begin
                    @(spi.address_sent);
                    #(3.0 * core_period);
                    taken = $realtime;
                    words = int'(view_y ? link.transfers_y : link.transfers_x) + int'(link.transfers_end);
                end
                spi.read(view_y ? HIT_COUNT_Y : HIT_COUNT_X, count);
            join
            hits = int'(16'(count - written_value(view_y ? HIT_COUNT_Y : HIT_COUNT_X)));
            if (hits > view_hits[view_y].size())
                fail($sformatf("HIT_COUNT_%s gives %0d hits read, more than the %0d sent",
                               view_y ? "Y" : "X", hits, view_hits[view_y].size()));
            sample_time[view_y].push_back(taken);
            sample_hits[view_y].push_back(hits);
            sample_fill[view_y].push_back(words - hits -
                                          (hits < view_hits[view_y].size() ? ends_before[view_y][hits] : ends));
            view_y = !view_y;
        end
        link.measuring = 0;
        finish_case();

        // Measures over the window from the first edge with hit_busy high to the last transfer
        if (!link.filled)
            fail($sformatf("%s never raised hit_busy", name));
        busy_fraction = real'(link.window_busy_edges) / real'(link.window_edges);
        for (int view = 0; view < 2; view++) begin
            int first;
            int last;
            longint votes[4];
            real cycles;
            first = -1;
            last = -1;
            lowest[view] = 256;
            foreach (sample_time[view][i])
                if (sample_time[view][i] >= link.filled_time && sample_time[view][i] <= link.last_transfer_time) begin
                    if (first < 0)
                        first = i;
                    last = i;
                    if (sample_fill[view][i] < lowest[view])
                        lowest[view] = sample_fill[view][i];
                end
            if (first < 0 || last <= first)
                fail($sformatf("fewer than two HIT_COUNT_%s samples in the traffic window of %s",
                               view ? "Y" : "X", name));
            votes = '{0, 0, 0, 0};
            for (int k = sample_hits[view][first]; k < sample_hits[view][last]; k++)
                add_bank_votes(view_hits[view][k], votes);
            cycles = (sample_time[view][last] - sample_time[view][first]) / core_period;
            for (int bank = 0; bank < 4; bank++)
                vote_fraction[4 * view + bank] = real'(votes[bank]) / cycles;
            note($sformatf("%s view %s: %0d samples, fill %0d to %0d words, %0.0f core cycles between the first and last",
                           name, view ? "Y" : "X", last - first + 1, lowest[view],
                           sample_fill[view].max()[0], cycles));
        end

        $display("FIGURE virus_busy_fraction %0.3f", busy_fraction);
        $display("FIGURE virus_fifo_fill_min %0d", lowest[0] < lowest[1] ? lowest[0] : lowest[1]);
        for (int bank = 0; bank < 8; bank++)
            $display("FIGURE virus_vote_fraction_%s%0d %0.3f", bank < 4 ? "x" : "y", bank % 4, vote_fraction[bank]);
        $display("FIGURE virus_from_ns %0.0f", traffic_from);
        $display("FIGURE virus_to_ns %0.0f", traffic_to);

        failed = 0;
        if (busy_fraction < busy_min) begin
            note($sformatf("hit_busy high at %0.3f of the link edges, below %0.3f", busy_fraction, busy_min));
            failed = 1;
        end
        for (int view = 0; view < 2; view++)
            if (lowest[view] < fill_min) begin
                note($sformatf("FIFO %s down to %0d words, below %0d", view ? "Y" : "X", lowest[view], fill_min));
                failed = 1;
            end
        for (int bank = 0; bank < 8; bank++)
            if (vote_fraction[bank] < vote_min) begin
                note($sformatf("bank %s%0d writes a vote in %0.3f of the core cycles, below %0.3f",
                               bank < 4 ? "X" : "Y", bank % 4, vote_fraction[bank], vote_min));
                failed = 1;
            end
        if (failed)
            fail($sformatf("%s does not meet the power virus definition", name));
        note($sformatf("%s meets the virus definition: busy at least %0.2f, fill at least %0d, votes at least %0.2f",
                       name, busy_min, fill_min, vote_min));
    endtask

    // FIFO fill level
    // hit_busy rises at the edge after the receiver takes the word that leaves fewer than
    // BUSY_MARGIN entries free, and the word offered at that edge still transfers, so a FIFO that
    // is not read takes FIFO_WORDS - BUSY_MARGIN + 2 words. The case stalls the reads with a long
    // pairing and starts every burst of that many words or more on an empty FIFO after a gap.
    // A shorter burst must end with hit_busy low.
    localparam int FIFO_WORDS = 256;
    localparam int BUSY_MARGIN = 4;

    task automatic run_fifo_full();
        int level;
        int expected[$];
        int words;
        int filled;
        level = FIFO_WORDS - BUSY_MARGIN + 2;
        load_case("fifo_full");
        words = -1;
        for (int i = 0; i <= hit_total; i++)
            if (i == hit_total || hit_words[i][19]) begin
                if (words > 0)
                    expected.push_back(words >= level ? level : -1);
                words = 0;
            end else if (words >= 0) begin
                words++;
            end

        link.decoy = 1;
        start_case();
        link.wait_sent();
        traffic_to = $realtime;
        link.decoy = 0;
        finish_case();

        if (link.burst_words.size() != expected.size())
            fail($sformatf("%0d bursts after the %0d gaps of %s", link.burst_words.size(), expected.size(), case_name));
        filled = 0;
        foreach (expected[i]) begin
            if (link.burst_words[i] != expected[i])
                fail($sformatf("burst %0d of %s: %0d words taken before hit_busy was high, expected %0d",
                               i, case_name, link.burst_words[i], expected[i]));
            if (expected[i] == level)
                filled++;
        end
        if (filled == 0 || link.decoys == 0)
            fail($sformatf("%s filled %0d FIFOs and offered %0d words while busy", case_name, filled, link.decoys));
        note($sformatf("%0d bursts filled a FIFO with exactly %0d words, and none of %0d words offered while busy was taken",
                       filled, level, link.decoys));
    endtask

    task automatic run_no_conflict();
        longint sum_x;
        longint sum_y;
        int count_x;
        int count_y;
        logic [31:0] cycles;
        logic [15:0] low;
        logic [15:0] high;

        play_case("no_conflict");

        sum_x = 0;
        sum_y = 0;
        count_x = 0;
        count_y = 0;
        for (int i = 0; i < hit_total; i++) begin
            if (hit_words[i][19])
                continue;
            if (hit_words[i][16]) begin
                if (count_x > 0)
                    sum_x += 4 * (count_x - 1) + 11;
                if (count_y > 0)
                    sum_y += 4 * (count_y - 1) + 11;
                count_x = 0;
                count_y = 0;
            end else if (hit_words[i][17]) begin
                count_y++;
            end else begin
                count_x++;
            end
        end
        if (count_x > 0 || count_y > 0)
            fail("no_conflict ends with hits after the last end-of-event word");

        read_vote_cycles(0, cycles);
        if (cycles != 32'(sum_x))
            fail($sformatf("VOTE_CYCLES_X %0d, but 4(n-1)+11 over the events gives %0d", cycles, sum_x));
        read_vote_cycles(1, cycles);
        if (cycles != 32'(sum_y))
            fail($sformatf("VOTE_CYCLES_Y %0d, but 4(n-1)+11 over the events gives %0d", cycles, sum_y));
        if (expected_register(VOTE_CYCLES_X_LO, low) && expected_register(VOTE_CYCLES_X_HI, high) &&
            {high, low} != 32'(sum_x))
            fail($sformatf("no_conflict/expect.hex gives VOTE_CYCLES_X %0d, 4(n-1)+11 gives %0d", {high, low}, sum_x));
        if (expected_register(VOTE_CYCLES_Y_LO, low) && expected_register(VOTE_CYCLES_Y_HI, high) &&
            {high, low} != 32'(sum_y))
            fail($sformatf("no_conflict/expect.hex gives VOTE_CYCLES_Y %0d, 4(n-1)+11 gives %0d", {high, low}, sum_y));
        note($sformatf("vote cycles exactly 4(n-1)+11: X %0d, Y %0d", sum_x, sum_y));
    endtask

    task automatic run_resets();
        real delay;
        realtime scan_lead;
        logic [15:0] value;

        load_case(REPLAY_CASE);
        choose_prefix();
        arm_seeds(prefix_seeds);
        play_prefix("first replay");
        scan_lead = first_seed_time - link.first_end_time;

        // Mid-traffic resets of rst_n alone
        restart_traffic();
        wait_transfers(prefix_words / 2);
        #3.3;
        pulse_reset(40.0);
        recover("a reset while hits stream");

        // The first seed came scan_lead after the first end-of-event word, so 120 core cycles
        // before that the first scan is still running.
        restart_traffic();
        while (link.transfers_end < 1)
            @(link.transferred);
        delay = scan_lead - 120.0 * core_period;
        if (delay < 10.0 * core_period)
            delay = 10.0 * core_period;
        note($sformatf("first seed %0.0f ns after the end-of-event word, reset after %0.0f ns", scan_lead, delay));
        #(delay);
        pulse_reset(40.0);
        recover("a reset during a scan");

        restart_traffic();
        @(seed_word);
        #2.1;
        pulse_reset(40.0);
        recover("a reset after seed word 0");

        restart_traffic();
        fork
            spi.frame({1'b0, THRESHOLD_X, 8'h00, 16'h0021}, 21, 30.0);
            begin
                #2105.0;
                pulse_reset(40.0);
            end
        join
        expect_register(THRESHOLD_X, 16'h0006, "after a write cut by rst_n");
        recover("a reset during an SPI write");
        note("rst_n in traffic, scan, seed output and SPI frame: recovered");

        // spi_cs_n alone
        spi.read(THRESHOLD_Y, value);
        spi.frame({1'b0, THRESHOLD_Y, 8'h00, 16'h0015}, 31);
        expect_register(THRESHOLD_Y, value, "after a write cut at bit 31");
        spi.frame({1'b0, THRESHOLD_Y, 8'h00, 16'h0016}, 9);
        expect_register(THRESHOLD_Y, value, "after a write cut at bit 9");
        spi.frame({1'b1, THRESHOLD_Y, 8'h00, 16'h0000}, 20);
        expect_register(THRESHOLD_Y, value, "after a read cut at bit 20");
        spi.cs_high = 50.0;
        spi.frame({1'b0, THRESHOLD_Y, 8'h00, 16'h002A}, 32, 5.0);
        expect_register(THRESHOLD_Y, 16'h002A, "after a write ended 5 ns after the last clock edge");
        spi.cs_high = 60.0;

        // Both resets at once
        fork
            spi.frame({1'b0, MIN_OVERLAP, 8'h00, 16'h0011}, 25, 10.0);
            begin
                #2510.0;
                pulse_reset(40.0);
            end
        join
        expect_register(MIN_OVERLAP, 16'h0003, "after a write cut by both resets");
        arm_seeds(prefix_seeds);
        play_prefix("both resets");
        note("spi_cs_n alone and with rst_n: as expected");

        // Assertion swept over the link clock and the core clock
        for (int step = 0; step < 10; step++) begin
            restart_traffic();
            wait_transfers(prefix_words / 3);
            #(step + 0.29);
            pulse_reset(40.0);
            recover($sformatf("a reset %0.2f ns after a word transfer", step + 0.29));
        end
        for (int step = 0; step < $ceil(core_period); step++) begin
            restart_traffic();
            wait_transfers(prefix_words / 3);
            @(posedge core_clk);
            #(step + 0.53);
            pulse_reset(40.0);
            recover($sformatf("a reset %0.2f ns after a core clock edge", step + 0.53));
        end
        note("reset sweeps over both clock periods: recovered");
    endtask

    function automatic logic [15:0] reset_value(input logic [6:0] address);
        if (address >= HEIGHT_X && address < HEIGHT_X + 18)
            return 16'(64 + 144 * (address - HEIGHT_X));
        if (address >= HEIGHT_Y && address < HEIGHT_Y + 18)
            return 16'(72 + 144 * (address - HEIGHT_Y));
        case (address)
            ID: return CHIP_ID;
            THRESHOLD_X, THRESHOLD_Y: return 16'h0006;
            MIN_OVERLAP: return 16'h0003;
            default: return 16'h0000;
        endcase
    endfunction

    // Bits that an RW register keeps. The vote-cycle low halves are RW but a write clears them.
    function automatic logic [15:0] kept_bits(input logic [6:0] address);
        if (address >= HEIGHT_X)
            return 16'h0FFF;
        case (address)
            THRESHOLD_X, THRESHOLD_Y: return 16'h003F;
            MIN_OVERLAP: return 16'h001F;
            EVENT_COUNT, HIT_COUNT_X, HIT_COUNT_Y, SEED_COUNT: return 16'hFFFF;
            default: return 16'h0000;
        endcase
    endfunction

    function automatic bit defined(input logic [6:0] address);
        return address <= MIN_OVERLAP || (address >= EVENT_COUNT && address <= PEAK_COUNT_Y) ||
               (address >= VOTE_CYCLES_X_LO && address <= VOTE_CYCLES_Y_HI) || address >= HEIGHT_X;
    endfunction

    function automatic logic [15:0] pattern_for(input logic [6:0] address);
        return {address[0] ? 8'hA5 : 8'h5A, 1'b0, address};
    endfunction

    function automatic bit read_only(input logic [6:0] address);
        return address == ID || address == STATUS || address == BIST_FAIL || address == PEAK_COUNT_X ||
               address == PEAK_COUNT_Y;
    endfunction

    task automatic run_spi();
        logic [15:0] value;
        logic [31:0] cycles;
        int sent_x;

        expect_register(ID, CHIP_ID, "in the first frame after reset");
        wait_status_idle(50000.0 * period_scale);

        // Reset values of the defined registers
        for (int address = 0; address < 128; address++)
            if (defined(7'(address)))
                expect_register(7'(address), reset_value(7'(address)), "at reset");
        note("reset values read back");

        // Back-to-back write and read of every address with all ones, bist_start excepted
        spi.cs_high = 50.0;
        for (int address = 0; address < 128; address++) begin
            spi.write(7'(address), address == CONTROL ? 16'hFFFE : 16'hFFFF);
            expect_register(7'(address), read_only(7'(address)) ? reset_value(7'(address)) : kept_bits(7'(address)),
                            "just after writing all ones");
        end
        spi.cs_high = 60.0;

        // A distinct value in each RW register, all written before any is read, to catch aliases
        for (int address = 0; address < 128; address++)
            if (kept_bits(7'(address)) != 0)
                spi.write(7'(address), pattern_for(7'(address)));
        for (int address = 0; address < 128; address++)
            if (kept_bits(7'(address)) != 0)
                expect_register(7'(address), pattern_for(7'(address)) & kept_bits(7'(address)),
                                "after writing distinct values");
        note("RW registers written and read back");

        // Frames cut by spi_cs_n
        spi.write(THRESHOLD_X, 16'h0012);
        spi.frame({1'b0, THRESHOLD_X, 8'h00, 16'h0025}, 31);
        expect_register(THRESHOLD_X, 16'h0012, "after a write cut at bit 31");
        spi.frame({1'b0, THRESHOLD_X, 8'h00, 16'h0025}, 1);
        spi.frame({1'b1, THRESHOLD_X, 8'h00, 16'h0000}, 12);
        expect_register(THRESHOLD_X, 16'h0012, "after cut frames");

        // Counters: written values plus increments, and wrapping
        pulse_reset(40.0);
        #0.5;
        expect_register(ID, CHIP_ID, "in the first frame after rst_n");
        load_case(REPLAY_CASE);
        choose_prefix();
        apply_registers();
        spi.write(EVENT_COUNT, 16'h0100);
        spi.write(HIT_COUNT_X, 16'h8000);
        spi.write(HIT_COUNT_Y, 16'hFFFF);
        spi.write(SEED_COUNT, 16'h1234);
        link.clear_counts();
        arm_seeds(prefix_seeds);
        send_hits(0, prefix_hits);
        link.wait_sent();
        drain(16'h0100 + 16'(prefix_events), prefix_seeds);
        check_hit_counts(16'h8000, 16'hFFFF);
        expect_register(SEED_COUNT, 16'h1234 + 16'(prefix_seeds / 2), "after 0x1234 was written");
        read_vote_cycles(0, cycles);
        if (cycles == 0)
            fail("VOTE_CYCLES_X did not count");
        spi.write(VOTE_CYCLES_X_LO, 16'h0000);
        read_vote_cycles(0, cycles);
        if (cycles != 0)
            fail($sformatf("VOTE_CYCLES_X %0d after a write", cycles));

        // Counter write while the counter runs
        restart_traffic();
        wait_transfers(prefix_words / 3);
        spi.write(HIT_COUNT_X, 16'h4000);
        link.wait_sent();
        sent_x = link.transfers_x;
        drain(16'h0100 + 16'(2 * prefix_events), 0);
        spi.read(HIT_COUNT_X, value);
        if (value < 16'h4000 || value > 16'h4000 + 16'(sent_x))
            fail($sformatf("HIT_COUNT_X %h after 0x4000 was written during %0d X hits", value, sent_x));
        note("counters take written values and count on from them");
    endtask

    // BIST has no exact start or end time at the pins, so the link and seed port are logged
    // from bist_start on and judged between the first and last STATUS samples with bist_busy.
    bit bist_watch;
    realtime busy_low_times[$];
    realtime seed_active_times[$];

    always @(posedge hit_clk)
        if (bist_watch && link.busy_seen !== 1'b1)
            busy_low_times.push_back($realtime);

    always @(negedge seed_clk)
        if (bist_watch && (seed_valid !== 1'b0 || trigger_accept !== 1'b0))
            seed_active_times.push_back($realtime);

    task automatic run_bist_once(input bit link_offers, input logic [11:0] failing);
        logic [15:0] status;
        realtime busy_from;
        realtime busy_until;
        int polls;

        wait_status_idle(50000.0 * period_scale);
        seed_mode = SEEDS_IGNORE;
        busy_low_times.delete();
        seed_active_times.delete();
        bist_watch = 1;
        spi.write(CONTROL, 16'h0001);
        if (link_offers)
            send_hits(0, hit_total);

        polls = 0;
        busy_from = -1;
        busy_until = -1;
        forever begin
            spi.read(STATUS, status);
            polls++;
            if (status[0]) begin
                if (busy_from < 0)
                    busy_from = spi.address_time;
                busy_until = spi.address_time;
            end
            if (polls == 2) begin
                spi.write(CONTROL, 16'h0001);
                expect_register(ID, CHIP_ID, "during BIST");
            end
            if (status[1])
                break;
            if (polls > 200)
                fail($sformatf("BIST not done after %0d polls of STATUS (%h)", polls, status));
        end
        bist_watch = 0;

        if (busy_from < 0)
            fail($sformatf("STATUS never showed bist_busy (first read %h)", status));
        if (status[0] || status[2] !== (failing == 0))
            fail($sformatf("STATUS %h at the end of BIST, expected done and %s", status, failing == 0 ? "pass" : "no pass"));
        foreach (busy_low_times[i])
            if (busy_low_times[i] >= busy_from && busy_low_times[i] <= busy_until)
                fail($sformatf("hit_busy low at the link edge at %0.3f ns, during BIST", busy_low_times[i]));
        foreach (seed_active_times[i])
            if (seed_active_times[i] >= busy_from && seed_active_times[i] <= busy_until)
                fail($sformatf("seed_valid or trigger_accept high at %0.3f ns, during BIST", seed_active_times[i]));
        expect_register(BIST_FAIL, {4'h0, failing}, "after BIST");
        if (failing != 0)
            note($sformatf("BIST named the failing macros, BIST_FAIL %h", failing));
        else if (link_offers)
            note($sformatf("BIST passed with the link offering words, %0d STATUS polls", polls));
        else
            note($sformatf("BIST passed, %0d STATUS polls", polls));

        link.flush();
        wait_status_idle(50000.0 * period_scale);
        #1000.37;
        pulse_reset(40.0);
        recover("BIST");
    endtask

    // A bench that plants faults in macros gives their BIST_FAIL bits for the first march
    task automatic run_bist();
        logic [11:0] failing;
        if (!$value$plusargs("bist_fail=%h", failing))
            failing = '0;
        load_case(REPLAY_CASE);
        choose_prefix();
        run_bist_once(0, failing);
        run_bist_once(1, '0);
    endtask

    // Main

    initial begin
        rst_n = 1;
        test_mode = 0;
        scan_en = 0;
        in_reset = 0;
        bist_watch = 0;
        seed_mode = SEEDS_IGNORE;
        last_seed_time = 0;
        first_seed_time = -1;
        seed_index = 0;
        seed_limit = 0;
        seed_second = 0;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 7.5;
        if (!$value$plusargs("test=%s", test))
            test = "reference";
        period_scale = core_period > 7.5 ? core_period / 7.5 : 1.0;

        case (test)
            "reference":   watchdog_ns = 6.0e6;
            "virus":       watchdog_ns = 2.0e6;
            "resets":      watchdog_ns = 4.0e6;
            "spi":         watchdog_ns = 4.0e6;
            "bist":        watchdog_ns = 1.0e6;
            default:       watchdog_ns = 3.0e6;
        endcase
        watchdog_ns = watchdog_ns * period_scale;
        fork
            begin
                #(watchdog_ns);
                fail($sformatf("watchdog: test %s still running after %0.0f us", test, watchdog_ns / 1000.0));
            end
        join_none

        // Power-up reset. rst_n is held high for a few cycles of every clock first, so that the
        // reset synchronizers leave their start state and the fall of rst_n is an edge inside
        // the chip too. From a random two-state start it would otherwise not reach flip-flops
        // whose reset net already started low.
        #(core_period * 8.0 > 60.0 ? core_period * 8.0 : 60.0);
        rst_n = 0;
        reset_fell = $realtime;
        in_reset = 1;
        #100.0;
        check_held("power-up");
        #1.71;
        in_reset = 0;
        rst_n = 1;
        #0.5;

        case (test)
            "reference":   run_reference();
            "virus":       run_virus();
            "no_conflict": run_no_conflict();
            "fifo_full":   run_fifo_full();
            "back_to_back": play_case("back_to_back");
            "directed":    play_case("directed");
            "pairing":     play_case("pairing");
            "random":      play_case("random");
            "resets":      run_resets();
            "spi":         run_spi();
            "bist":        run_bist();
            default:       fail($sformatf("unknown test %s", test));
        endcase

        $display("BENCH PASS");
        $finish;
    end

endmodule
