// Cull unit testbench
module hiz_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic         clk;
    logic         rst_n;
    logic         raster_valid;
    logic [255:0] raster_data;
    logic         raster_ready;
    logic         pixel_valid;
    logic [263:0] pixel_data;
    logic         pixel_ready;
    logic         depth0_valid;
    logic [65:0]  depth0_data;
    logic         depth0_credit;
    logic         depth1_valid;
    logic [65:0]  depth1_data;
    logic         depth1_credit;
    logic         alarm_droop;
    logic         scan_en;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    hiz dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .raster_valid  (raster_valid),
        .raster_data   (raster_data),
        .raster_ready  (raster_ready),
        .pixel_valid   (pixel_valid),
        .pixel_data    (pixel_data),
        .pixel_ready   (pixel_ready),
        .depth0_valid  (depth0_valid),
        .depth0_data   (depth0_data),
        .depth0_credit (depth0_credit),
        .depth1_valid  (depth1_valid),
        .depth1_data   (depth1_data),
        .depth1_credit (depth1_credit),
        .alarm_droop   (alarm_droop),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    localparam int LATENCY_LIMIT = 11;
    localparam int INGRESS_WORDS = 3;
    localparam int CLEAR_WALK = 256;

    real           period;
    string         test_name;
    int            seed;
    int            edge_limit;
    int            error_limit;
    int            trace_from;
    int            trace_to;

    hiz_random     random;
    hiz_ref_model  model;
    hiz_depth_unit depth;
    hiz_stimulus   stimulus;

    // Edge bookkeeping
    bit running;
    int edge_count;
    int release_edge;
    bit judging;
    int errors;

    // Outputs sampled for the coming edge
    bit           sample_raster_ready;
    bit           sample_pixel_valid;
    logic [263:0] sample_pixel_data;
    bit [1:0]     sample_credit;
    bit           sample_alarm;

    // Raster driver
    logic [255:0] planned [$];
    bit           offering;
    logic [255:0] offer_word;
    int           raster_gap_percent;
    bit           random_stream;
    int           stream_left;

    // Pixel ready driver
    int pixel_ready_percent;
    int pixel_low_cycles;
    int pixel_high_cycles;
    int pixel_phase;

    // Depth return driver
    bit [1:0]                 return_valid;
    hiz_depth_unit::return_t  return_entry [2];
    int                       first_return_edge [2];

    // Droop level driver
    int       level_mode;
    int       level_center;
    bit [5:0] level_history [256];
    int       alarm_skip_until;

    // Protocol state
    bit           pixel_waiting;
    logic [263:0] pixel_waiting_data;
    int           clears_accepted;
    int           last_clear_edge;
    bit           clear_ready_reported;
    int           last_clear_pixel_edge;
    int           first_ready_edge;
    int           sensor_free_edge;
    int           last_raster_edge;
    bit           returns_on_time;

    // Returns in the ingress when a clear was accepted, still to be credited
    bit           walk_open;
    int           walk_owed [2];
    int           walk_owed_start;
    int           walk_clear_edge;
    int           walk_credit_edge;
    int           walk_ready_edge;
    int           walk_checks;

    // Latency
    int latency;
    int latency_largest;
    int steady_from;
    int ingress_waits;
    bit ready_history [4096];
    bit transfer_history [4096];

    // Measurement window
    bit measuring;
    int window_first;
    int window_last;
    int window_tiles;
    int window_words;
    int window_stalls;

    // Totals
    int ingress_full_cycles;
    int raster_words;
    int pixel_words;
    int returns_sent;
    int raster_stalls;
    int credits_taken;

    // Blocks to probe
    int  probe_list [$];

    //------------------------------------------------------------------
    // Reporting

    function void fail(string text);
        errors++;
        if (errors <= 30)
            $display("ERROR edge %0d: %s", edge_count, text);
    endfunction

    function int total_errors();
        return errors + model.errors + depth.errors;
    endfunction

    function void phase(string text);
        $display("PHASE %s: %s (edge %0d, %0d words checked, %0d errors)", test_name, text, edge_count,
                 model.words_checked, total_errors());
    endfunction

    task automatic finish_run();
        $display("SUMMARY %s: %0d edges, %0d raster words, %0d pixel words, %0d returns sent, %0d raster stall cycles",
                 test_name, edge_count, raster_words, pixel_words, returns_sent, raster_stalls);
        $display("SUMMARY %s: verdicts cull %0d test %0d accept %0d skip %0d, %0d write-backs, %0d returns applied, %0d dropped, %0d open cases",
                 test_name, model.verdicts[0], model.verdicts[1], model.verdicts[2], model.verdicts[3], model.writebacks,
                 model.returns_applied, model.returns_dropped, model.open_cases);
        $display("SUMMARY %s: latency %0d, largest %0d, %0d words waited in the ingress", test_name, latency, latency_largest, ingress_waits);
        $display("SUMMARY %s: %0d clears accepted with returns in the ingress", test_name, walk_checks);
        if (model.sensor_latency_high > 0)
            $display("SUMMARY %s: sensor registers updated %0d to %0d cycles after acceptance, where the alarm narrowed it",
                     test_name, model.sensor_latency_low, model.sensor_latency_high);
        $display("FIGURE cycles %0d", edge_count);
        if (total_errors() == 0)
            $display("BENCH PASS");
        else begin
            $display("%s: %0d errors (bench %0d, model %0d, depth unit %0d)", test_name, total_errors(), errors, model.errors, depth.errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    function bit is_clear(logic [255:0] word);
        return word[0] && word[3:1] == 3'd2;
    endfunction

    function void send(logic [255:0] word);
        planned.push_back(word);
    endfunction

    // A word can wait in the ingress when issue stops at one of the edges
    // that it needs to pass through. In a stream without gaps the ingress
    // then fills and raster_ready falls by the edge after them. After a gap
    // nothing at the ports shows a stop, so such a word is excused too.
    function bit may_wait(int accepted_at);
        for (int k = 1; k < INGRESS_WORDS; k++)
            if (!transfer_history[(accepted_at + k) % 4096])
                return 1'b1;
        return !ready_history[(accepted_at + INGRESS_WORDS) % 4096];
    endfunction

    //------------------------------------------------------------------
    // Each cycle samples the outputs a quarter period after the falling
    // edge, drives the inputs for the coming rising edge, and accounts for
    // what that edge transferred

    function void sample();
        sample_raster_ready = raster_ready;
        sample_pixel_valid = pixel_valid;
        sample_pixel_data = pixel_data;
        sample_credit = {depth1_credit, depth0_credit};
        sample_alarm = alarm_droop;
    endfunction

    function void check_outputs();
        int coming;
        int sample_edge;
        coming = edge_count + 1;
        if (!judging)
            return;

        // Quiet ports in reset
        if (!rst_n && (sample_raster_ready || sample_pixel_valid || sample_credit != 2'b00))
            fail($sformatf("ports active while rst_n is low: raster_ready %0d pixel_valid %0d credits %b",
                           sample_raster_ready, sample_pixel_valid, sample_credit));

        // Offered pixel word held until taken
        if (rst_n && pixel_waiting) begin
            if (!sample_pixel_valid)
                fail("pixel_valid fell before the word was taken");
            else if (sample_pixel_data !== pixel_waiting_data)
                fail($sformatf("pixel_data changed before the word was taken: %066x to %066x", pixel_waiting_data, sample_pixel_data));
        end

        // Raster input closed for the clear walk
        if (rst_n && last_clear_edge >= 0 && coming <= last_clear_edge + CLEAR_WALK && sample_raster_ready && !clear_ready_reported) begin
            fail($sformatf("raster_ready high %0d edges after the clear accepted at edge %0d", coming - last_clear_edge, last_clear_edge));
            clear_ready_reported = 1'b1;
        end

        // Alarm after the droop sample two cycles earlier
        sample_edge = edge_count - 2;
        if (edge_count >= alarm_skip_until && sample_edge > 0)
            model.alarm(sample_edge, level_history[sample_edge % 256], sample_alarm);
    endfunction

    function void drive_pixel_ready();
        if (pixel_low_cycles > 0) begin
            pixel_ready = pixel_phase >= pixel_low_cycles;
            pixel_phase = (pixel_phase + 1) % (pixel_low_cycles + pixel_high_cycles);
        end
        else
            pixel_ready = random.chance(pixel_ready_percent);
    endfunction

    function void drive_level();
        int value;
        case (level_mode)
            1: value = int'(droop_sensor_env::level) + random.range(-1, 1);
            2: value = level_center + random.range(-3, 3);
            3: value = random.range(0, 63);
            default: value = level_center;
        endcase
        if (value < 0)
            value = 0;
        if (value > 63)
            value = 63;
        droop_sensor_env::level = value[5:0];
        level_history[(edge_count + 1) % 256] = droop_sensor_env::level;
    endfunction

    function void drive();
        int coming;
        int limit;
        int index;
        coming = edge_count + 1;

        // Raster word, held until taken
        if (!offering) begin
            if (planned.size() == 0 && random_stream && stream_left > 0) begin
                generate_word();
                stream_left--;
            end
            if (planned.size() > 0 && !random.chance(raster_gap_percent)) begin
                offering = 1'b1;
                offer_word = planned.pop_front();
            end
        end
        raster_valid = offering;
        raster_data = offering ? offer_word : random.word();

        drive_pixel_ready();

        // Depth returns, each with a credit in hand
        limit = clears_accepted;
        if (offering && is_clear(offer_word) && sample_raster_ready && rst_n)
            limit++;
        for (int channel = 0; channel < 2; channel++) begin
            return_valid[channel] = 1'b0;
            if (rst_n) begin
                index = depth.choose(coming, channel, limit);
                if (index >= 0) begin
                    return_entry[channel] = depth.take(index);
                    return_valid[channel] = 1'b1;
                end
            end
        end
        depth0_valid = return_valid[0];
        depth1_valid = return_valid[1];
        depth0_data = return_valid[0] ? return_entry[0].payload : {random.next(), random.next(), random.next()};
        depth1_data = return_valid[1] ? return_entry[1].payload : {random.next(), random.next(), random.next()};

        drive_level();
    endfunction

    function void account();
        int  since_release;
        bit  raster_transfer;
        bit  pixel_transfer;
        int  accepted_at;
        int  distance;
        int  clears_now;
        since_release = rst_n ? edge_count - release_edge : 0;
        raster_transfer = raster_valid && sample_raster_ready && rst_n;
        pixel_transfer = sample_pixel_valid && pixel_ready && rst_n;

        // Print the ports of each edge in the traced range
        if (edge_count >= trace_from && edge_count <= trace_to)
            $display("TRACE edge %0d: rst_n %0d raster %0d/%0d %s pixel %0d/%0d %s credits %b returns %b",
                     edge_count, rst_n, raster_valid, sample_raster_ready, raster_transfer ? $sformatf("%064x", raster_data) : "-",
                     sample_pixel_valid, pixel_ready, pixel_transfer ? $sformatf("%066x", sample_pixel_data) : "-",
                     sample_credit, return_valid);

        // Credits, with the initial pulses at edges 16 to 19
        for (int channel = 0; channel < 2; channel++) begin
            if (judging && rst_n && since_release >= 1 && since_release <= 19 && sample_credit[channel] != (since_release >= 16))
                fail($sformatf("credit on channel %0d is %0d at edge %0d after reset", channel, sample_credit[channel], since_release));
            if (sample_credit[channel] && rst_n) begin
                depth.credit(edge_count, channel);
                if (since_release > 19) begin
                    model.credit(edge_count, channel);
                    credits_taken++;
                end
            end
        end

        // Every return in the ingress at a clear's acceptance is credited before raster_ready rises again.
        // Credits name no entry, so a return that arrives during the walk can hide a missing one.
        if (walk_open && rst_n) begin
            for (int channel = 0; channel < 2; channel++)
                if (sample_credit[channel] && since_release > 19 && walk_owed[channel] > 0) begin
                    walk_owed[channel]--;
                    walk_credit_edge = edge_count;
                end
            if (sample_raster_ready) begin
                if (walk_owed[0] + walk_owed[1] > 0)
                    fail($sformatf("%0d of the %0d returns in the ingress when the clear was accepted at edge %0d not credited before raster_ready rose",
                                   walk_owed[0] + walk_owed[1], walk_owed_start, walk_clear_edge));
                walk_ready_edge = edge_count;
                walk_open = 1'b0;
            end
        end

        // Returns, with the 16-clear rule of the interface
        clears_now = clears_accepted + (raster_transfer && is_clear(raster_data));
        for (int channel = 0; channel < 2; channel++) begin
            if (return_valid[channel]) begin
                if (!rst_n)
                    fail($sformatf("bench sent a return on channel %0d while rst_n is low", channel));
                depth.spend(edge_count, channel);
                if (return_entry[channel].frame + 14 < clears_now)
                    fail($sformatf("return of frame %0d arrives after clear %0d was accepted", return_entry[channel].frame, clears_now));
                if (returns_on_time && return_entry[channel].ready_edge != edge_count)
                    fail($sformatf("bench: return planned for edge %0d arrived at edge %0d", return_entry[channel].ready_edge, edge_count));
                model.arrive(edge_count, channel, return_entry[channel].payload, return_entry[channel].frame);
                returns_sent++;
                if (first_return_edge[channel] == 0)
                    first_return_edge[channel] = since_release;
            end
        end

        ready_history[edge_count % 4096] = sample_raster_ready && rst_n;
        transfer_history[edge_count % 4096] = raster_transfer;

        if (model.outstanding[0] == 4 || model.outstanding[1] == 4)
            ingress_full_cycles++;

        // Pixel word
        if (pixel_transfer) begin
            accepted_at = model.pixel(edge_count, sample_pixel_data);
            depth.on_pixel(edge_count, sample_pixel_data);
            pixel_words++;
            distance = edge_count - accepted_at;
            if (distance > latency_largest)
                latency_largest = distance;
            if (steady_from >= 0 && accepted_at >= steady_from) begin
                if (latency < 0) begin
                    latency = distance;
                    if (distance > LATENCY_LIMIT)
                        fail($sformatf("latency of %0d cycles is over %0d", distance, LATENCY_LIMIT));
                end
                else if (distance > latency && may_wait(accepted_at))
                    ingress_waits++;
                else if (distance != latency)
                    fail($sformatf("word accepted at edge %0d left after %0d cycles, not the fixed %0d", accepted_at, distance, latency));
            end
            if (sample_pixel_data[0] && sample_pixel_data[3:1] == 3'd2)
                last_clear_pixel_edge = edge_count;
        end
        pixel_waiting = sample_pixel_valid && !pixel_ready && rst_n;
        pixel_waiting_data = sample_pixel_data;

        // Latency is fixed only from a drained output with pixel_ready held high
        if (!pixel_ready || !rst_n)
            steady_from = -1;
        else if (steady_from < 0 && model.expected.size() == 0)
            steady_from = edge_count;

        // Raster word
        if (rst_n && raster_valid && !sample_raster_ready)
            raster_stalls++;
        if (measuring && rst_n && raster_valid && !sample_raster_ready && window_first >= 0)
            window_stalls++;
        if (raster_transfer) begin
            model.accept(edge_count, raster_data);
            offering = 1'b0;
            raster_words++;
            last_raster_edge = edge_count;
            if (is_clear(raster_data)) begin
                clears_accepted++;
                last_clear_edge = edge_count;
                clear_ready_reported = 1'b0;
                walk_open = 1'b1;
                walk_clear_edge = edge_count;
                walk_credit_edge = -1;
                for (int channel = 0; channel < 2; channel++)
                    walk_owed[channel] = model.outstanding[channel] - return_valid[channel];
                walk_owed_start = walk_owed[0] + walk_owed[1];
                if (walk_owed_start > 0)
                    walk_checks++;
            end
            if (raster_data[0] && raster_data[3:1] == 3'd3) begin
                model.sensor_accepted(edge_count, raster_data[8], raster_data[21:16]);
                sensor_free_edge = edge_count + model.sensor_window + 4;
            end
            if (measuring) begin
                if (window_first < 0)
                    window_first = edge_count;
                window_last = edge_count;
                window_words++;
                if (!raster_data[0])
                    window_tiles += $countones(raster_data[16:13]);
            end
        end

        // Raster input open by edge 16
        if (judging && rst_n && first_ready_edge == 0) begin
            if (sample_raster_ready)
                first_ready_edge = since_release;
            else if (since_release >= 16) begin
                fail("raster_ready still low at edge 16 after reset");
                first_ready_edge = -1;
            end
        end

        depth.tick(edge_count);
    endfunction

    // Drive for the coming edge
    always @(negedge clk) begin
        if (running) begin
            #(period / 4.0);
            sample();
            check_outputs();
            drive();
        end
    end

    // Account for what the edge transferred
    always @(posedge clk) begin
        if (running) begin
            edge_count++;
            account();
            if (total_errors() >= error_limit) begin
                $display("stopping after %0d errors", total_errors());
                finish_run();
            end
            if (edge_count >= edge_limit) begin
                fail($sformatf("watchdog: %0d edges", edge_limit));
                finish_run();
            end
        end
    end

    // Test code runs at the falling edge, ahead of the driver
    task automatic step();
        @(posedge clk);
        @(negedge clk);
    endtask

    task automatic run(int cycles);
        repeat (cycles)
            step();
    endtask

    //------------------------------------------------------------------
    // Reset

    task automatic reset_assert();
        rst_n = 1'b0;
        depth0_valid = 1'b0;
        depth1_valid = 1'b0;
        return_valid = 2'b00;
        model.reset();
        depth.reset();
        pixel_waiting = 1'b0;
        steady_from = -1;
        last_clear_edge = -1;
        clears_accepted = 0;
        first_ready_edge = -1;
        stimulus.reset_plan();
        alarm_skip_until = edge_count + 8;
        sensor_free_edge = 0;
        walk_open = 1'b0;
    endtask

    task automatic reset_release();
        rst_n = 1'b1;
        release_edge = edge_count;
        first_ready_edge = 0;
        first_return_edge[0] = 0;
        first_return_edge[1] = 0;
        depth.release_reset(edge_count);
    endtask

    //------------------------------------------------------------------
    // Waiting

    task automatic finish_words(int limit);
        int start;
        start = edge_count;
        while (planned.size() > 0 || offering || model.expected.size() > 0) begin
            step();
            if (edge_count - start > limit) begin
                fail($sformatf("%0d words still outstanding after %0d cycles", planned.size() + model.expected.size(), limit));
                finish_run();
            end
        end
    endtask

    task automatic finish_returns(int limit);
        int start;
        bit saved_hold;
        start = edge_count;
        saved_hold = depth.hold;
        depth.hold = 1'b0;
        while (!depth.idle() || depth.credits[0] != 4 || depth.credits[1] != 4 || model.outstanding[0] != 0 || model.outstanding[1] != 0) begin
            step();
            if (edge_count - start > limit) begin
                fail($sformatf("returns not settled after %0d cycles: credits %0d %0d, %0d waiting in the depth unit",
                               limit, depth.credits[0], depth.credits[1], depth.pool.size()));
                finish_run();
            end
        end
        depth.hold = saved_hold;
    endtask

    task automatic finish_all();
        finish_words(3000);
        finish_returns(3000);
        finish_words(3000);
    endtask

    // Query every tile of the listed blocks at the edges of its summary,
    // with writes off, once no return is open
    task automatic probe(string what);
        bit saved_mute;
        bit test;
        bit write;
        finish_all();
        model.settle(edge_count);
        saved_mute = depth.mute;
        depth.mute = 1'b1;
        test = model.test_enable;
        write = model.write_enable;
        stimulus.plan_greater = model.direction;
        send(stimulus.depth_state_word(1'b1, model.direction, 1'b0));
        foreach (probe_list[i])
            for (int kind = 0; kind < 4; kind++)
                send(stimulus.probe_word(probe_list[i], kind));
        send(stimulus.depth_state_word(test, model.direction, write));
        finish_words(6000);
        depth.mute = saved_mute;
        phase($sformatf("probed %0d blocks %s", probe_list.size(), what));
    endtask

    function void unique_probe(int block);
        foreach (probe_list[i])
            if (probe_list[i] == block)
                return;
        probe_list.push_back(block);
    endfunction

    //------------------------------------------------------------------
    // Random stream

    function void generate_word();
        int choice;
        bit [3:0] active;
        choice = random.range(0, 999);
        if (!stimulus.plan_valid && choice < 60)
            send(stimulus.clear_word(random.chance(50) ? 24'hFFFFFF : random.depth()));
        else if (choice < 880) begin
            active = stimulus.random_active();
            send(stimulus.shaped_block(stimulus.pool_block(), active));
            if (active != 4'b0000 && !stimulus.plan_test && stimulus.plan_write)
                stimulus.plan_valid = 1'b0;
        end
        else if (choice < 940)
            send(stimulus.depth_state_word(random.chance(95), random.chance(3) ? !stimulus.plan_greater : stimulus.plan_greater, random.chance(70)));
        else if (choice < 943)
            send(stimulus.clear_word(random.chance(50) ? 24'hFFFFFF : random.depth()));
        else if (choice < 970 && edge_count >= sensor_free_edge && !pending_sensor()) begin
            send(stimulus.sensor_word(random.chance(70), random.range(0, 63)));
            sensor_free_edge = 1 << 30;
        end
        else
            send(stimulus.other_word());
    endfunction

    function bit pending_sensor();
        if (offering && offer_word[0] && offer_word[3:1] == 3'd3)
            return 1'b1;
        foreach (planned[i])
            if (planned[i][0] && planned[i][3:1] == 3'd3)
                return 1'b1;
        return 1'b0;
    endfunction

    //------------------------------------------------------------------
    // Tests

    task automatic test_workload();
        int blocks;
        int block;
        int kind;
        int bx;
        int by;
        real rate;
        logic [255:0] word;

        phase("configure, clear");
        pixel_ready_percent = 100;
        depth.path_min = 4;
        depth.path_max = 10;
        depth.delay_min = 2;
        depth.delay_max = 40;
        depth.return_percent = 60;
        depth.burst_on = 28;
        depth.burst_off = 4;
        depth.pool_limit = 48;
        level_mode = 1;
        level_center = 36;
        droop_sensor_env::level = 36;
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        send(stimulus.sensor_word(1'b1, 6'd36));
        send(stimulus.clear_word(24'hFFFFFF));
        finish_words(2000);

        // Sweep the screen by rows, then by columns nearer the viewer
        phase("sustained sweep, rows then columns");
        blocks = 4096 + 2048;
        for (int i = 0; i < blocks; i++) begin
            if (i < 4096) begin
                bx = i % 64;
                by = i / 64;
            end
            else begin
                bx = (i / 64) % 64;
                by = i % 64;
            end
            block = by * 64 + bx;
            word = stimulus.block_word(block, 4'b1111);
            for (int q = 0; q < 4; q++) begin
                if (i < 4096)
                    word = stimulus.with_tile(word, q, stimulus.clip14(14'h2400 + bx * 16 + by * 8 + q), stimulus.clip14(14'h2400 + bx * 16 + by * 8 + q + 40));
                else begin
                    kind = (bx * 7 + by * 3 + q) % 4;
                    case (kind)
                        0: word = stimulus.with_tile(word, q, stimulus.clip14(14'h3000 + bx), stimulus.clip14(14'h3100 + by));
                        1: word = stimulus.with_tile(word, q, stimulus.clip14(14'h0800 + by), stimulus.clip14(14'h0900 + bx));
                        2: word = stimulus.with_tile(word, q, stimulus.clip14(14'h2000 + by), stimulus.clip14(14'h3800 + bx));
                        default: word = stimulus.shaped_tile(word, q);
                    endcase
                end
            end
            send(word);
        end
        measuring = 1'b1;
        window_first = -1;
        window_last = -1;
        window_tiles = 0;
        window_words = 0;
        window_stalls = 0;
        finish_words(blocks + 2000);
        measuring = 1'b0;
        phase("sweep done");

        finish_returns(2000);
        phase("returns settled");

        rate = 64.0 * window_tiles / (window_last - window_first + 1);
        if (window_stalls != 0)
            fail($sformatf("raster input stalled %0d cycles in the sustained window", window_stalls));
        if (window_words != blocks)
            fail($sformatf("%0d words in the window, %0d sent", window_words, blocks));
        if (rate < 256.0)
            fail($sformatf("%0.2f pixels tested per cycle, under 256", rate));
        $display("window edges %0d to %0d: %0d blocks, %0d tiles", window_first, window_last, window_words, window_tiles);
        $display("FIGURE pixels_per_cycle %0.2f", rate);
        $display("FIGURE latency_cycles %0d", latency_largest);
        $display("FIGURE window_start_ns %0.1f", window_first * period);
        $display("FIGURE window_end_ns %0.1f", window_last * period);
    endtask

    task automatic test_backpressure();
        phase("configure, clear");
        depth.return_percent = 70;
        depth.burst_on = 10;
        depth.burst_off = 4;
        depth.delay_max = 30;
        stimulus.fill_pool(40);
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        send(stimulus.clear_word(24'hF00000 | random.depth() >> 8));
        finish_words(2000);

        phase("random pixel_ready 70%, raster gaps 20%");
        pixel_ready_percent = 70;
        raster_gap_percent = 20;
        for (int i = 0; i < 500; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
        finish_words(5000);

        phase("random pixel_ready 30%");
        pixel_ready_percent = 30;
        raster_gap_percent = 0;
        for (int i = 0; i < 400; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
        finish_words(5000);

        phase("pixel_ready low 40 cycles, high 10");
        raster_stalls = 0;
        pixel_low_cycles = 40;
        pixel_high_cycles = 10;
        pixel_phase = 0;
        for (int i = 0; i < 300; i++) begin
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
            if (random.chance(3))
                send(stimulus.other_word());
        end
        finish_words(8000);
        if (raster_stalls == 0)
            fail("raster_ready never fell while the pixel output was stalled");
        pixel_low_cycles = 0;

        phase("pixel_ready 95%, raster gaps 50%");
        pixel_ready_percent = 95;
        raster_gap_percent = 50;
        for (int i = 0; i < 300; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
        finish_words(5000);

        phase("alternate pixel_ready");
        pixel_low_cycles = 1;
        pixel_high_cycles = 1;
        raster_gap_percent = 0;
        for (int i = 0; i < 200; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
        finish_words(5000);
        pixel_low_cycles = 0;
        pixel_ready_percent = 60;

        probe_list = stimulus.pool;
        probe("of the pool");
    endtask

    task automatic test_returns();
        int row;
        int lowered;
        int tile;
        int other;
        int block;
        int frame;
        int ready;
        int pairs [$];
        int targets [$];
        int spacings [8];
        int step_down;
        logic [255:0] word;
        bit [23:0] low;
        bit [23:0] high;

        spacings = '{1, 2, 3, 4, 5, 6, 10, 20};
        phase("configure, clear");
        depth.delay_min = 1;
        depth.delay_max = 60;
        depth.burst_on = 12;
        depth.burst_off = 3;
        depth.pool_limit = 64;
        stimulus.fill_pool(16);
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        send(stimulus.clear_word(24'hFFFFFF));
        finish_words(2000);

        phase("draw with returns out of order, two a cycle");
        for (int i = 0; i < 600; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
        finish_words(5000);
        finish_returns(3000);

        // Pairs of returns injected with the same ready edge
        phase("same tile on both channels at one edge");
        depth.burst_off = 0;
        frame = depth.clears;
        for (int i = 0; i < 24; i++) begin
            block = stimulus.pool_block();
            tile = block * 4 + random.range(0, 3);
            ready = edge_count + 2 + i;
            high = random.depth();
            low = high - (random.depth() >> 4);
            depth.inject(tile, low, high, frame, 0, ready);
            high = random.depth();
            low = high - (random.depth() >> 4);
            depth.inject(tile, low, high, frame, 1, ready);
        end
        for (int i = 0; i < 60; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), 4'b1111));
        finish_all();

        phase("both halves of one word, and one partition, on both channels");
        pairs.delete();
        for (int i = 0; i < 24; i++) begin
            block = stimulus.pool_block();
            tile = block * 4 + random.range(0, 3);
            if (i % 2 == 0)
                other = tile ^ 14'h0104;
            else
                other = ((block ^ 12'h008) * 4) + (tile % 4);
            pairs.push_back(tile);
            pairs.push_back(other);
            unique_probe(other >> 2);
        end
        draw(probe_list);
        for (int i = 0; i < 24; i++) begin
            ready = edge_count + 2 + i;
            high = random.depth();
            low = high >> 1;
            depth.inject(pairs[2 * i], low, high, frame, 0, ready);
            depth.inject(pairs[2 * i + 1], low >> 1, high >> 1, frame, 1, ready);
        end
        for (int i = 0; i < 40; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), 4'b1111));
        finish_all();

        // The second return meets the first in the table, in the engine's
        // read-modify-write, or after the write, by its spacing. It is the
        // tighter one, so losing it shows in the probes.
        phase("two returns to one word, 1 to 20 cycles apart, every partition and bank");
        depth.mute = 1'b1;
        for (int round = 0; round < 8; round++) begin
            // Fresh tiles in each round, so that no later return hides a lost one
            targets.delete();
            for (int side = 0; side < 2; side++)
                for (int bank = 0; bank < 4; bank++) begin
                    block = stimulus.block_at(side, bank, random.range(0, 255), random.range(0, 1));
                    targets.push_back(block);
                    targets.push_back(block ^ 12'h041);
                end
            draw(targets);
            foreach (targets[i])
                unique_probe(targets[i]);
            ready = edge_count + 2;
            foreach (targets[i])
                for (int q = 0; q < 4; q++) begin
                    tile = targets[i] * 4 + q;
                    other = (round % 2 == 0) ? tile : (targets[i ^ 1] * 4 + q);
                    depth.near(tile, low, high);
                    depth.inject(tile, low, high, frame, random.range(0, 1), ready);
                    depth.near(other, low, high);
                    step_down = random.range(1, 8) << 10;
                    depth.inject(other, low > step_down ? low - step_down : 24'd0, high > step_down ? high - step_down : 24'd0,
                                 frame, random.range(0, 1), ready + spacings[round]);
                    ready += 2;
                end
            finish_all();
        end
        probe("after paired returns");

        // The query's write-back meets the return in the table, in the
        // engine's read, or in the query's own merges, by the offset
        phase("a return and a writing query to one word, -6 to 8 cycles apart");
        probe_list.delete();
        for (int offset = -6; offset <= 8; offset += 2) begin
            targets.delete();
            for (int side = 0; side < 2; side++)
                for (int bank = 0; bank < 4; bank++) begin
                    block = stimulus.block_at(side, bank, random.range(0, 255), random.range(0, 1));
                    targets.push_back(block);
                    targets.push_back(block ^ 12'h041);
                end
            draw(targets);
            model.settle(edge_count);
            for (int i = 0; i < targets.size(); i += 2) begin
                unique_probe(targets[i]);
                unique_probe(targets[i + 1]);
                ready = edge_count + 2 + (offset > 0 ? offset : 0);
                for (int q = 0; q < 4; q++) begin
                    tile = (q < 2) ? targets[i] * 4 + q : targets[i + 1] * 4 + q;
                    depth.near(tile, low, high);
                    depth.inject(tile, low, high, frame, q % 2, ready);
                end
                while (edge_count + 1 < ready - offset)
                    step();
                word = stimulus.block_word(targets[i], 4'b1111);
                for (int q = 0; q < 4; q++) begin
                    tile = targets[i] * 4 + q;
                    word = stimulus.with_tile(word, q, stimulus.clip14(model.zmin[tile] - 3), stimulus.clip14(model.zmin[tile] - 1));
                end
                send(word);
                run(12);
            end
            finish_all();
        end
        probe("after returns met by queries");
        depth.mute = 1'b0;

        // Queries every cycle to tiles whose returns are open
        phase("queries against open returns");
        depth.delay_min = 0;
        depth.delay_max = 6;
        for (int i = 0; i < 400; i++) begin
            block = stimulus.pool[i % 4];
            send(stimulus.shaped_block(block, 4'b1111));
            if (i % 3 == 0) begin
                tile = block * 4 + random.range(0, 3);
                high = random.depth();
                depth.inject(tile, high >> 2, high, frame, 2, edge_count + random.range(0, 12));
            end
        end
        finish_all();

        foreach (stimulus.pool[i])
            unique_probe(stimulus.pool[i]);
        probe("with every return settled");

        // Fresh words for the sweeps, each used once
        phase("clear for the engine-write sweeps");
        depth.mute = 1'b1;
        send(stimulus.clear_word(24'hFFFFFF));
        finish_words(2000);
        run(16);
        row = 0;
        lowered = 0;
        phase("a return, then a writing query to the other tile of its word 0 to 10 edges later");
        meet_sweep(0, 10, 0, 1, 0, row, lowered);
        phase("a writing query, then a return to the other tile of its word 1 to 16 edges later");
        meet_sweep(-16, -1, 0, 1, 0, row, lowered);

        // The write-back reaches the table as the engine merges the returned
        // word (offset 3), and while the engine holds the merged word for its
        // bank (offsets 6 and 7), on every bank of every partition
        phase("a return, then a writing query to the other tile of its word 3 edges later, on the banks that the turn above left out");
        meet_sweep(3, 3, 1, 3, 0, row, lowered);
        phase("a return, then a writing query to the other tile of its word 6 and 7 edges later and queries that hold the bank");
        meet_sweep(6, 7, 0, 4, 4, row, lowered);
        table_capacity(0, 2);
        table_capacity(1, 1);
        depth.mute = 1'b0;
    endtask

    // A writing query to one tile of a word and a return to the other tile,
    // with the query accepted `offset` edges after the return arrives, as in
    // a design of latency 9. Each offset and turn places four words, in
    // partitions 0 and 1, 4 and 5, 2 and 3, 6 and 7, on a bank that turns
    // with the offset and the turn, so the engine finds the bank idle but
    // for the query. Up to three writing queries and one return to other
    // banks of the same partitions go just ahead, so that the followed word
    // takes a table entry other than the first from either end. Holders are
    // queries that write nothing and read the bank right after the followed
    // query, so that the engine must hold a merged word. A write-back lost
    // with the engine write of its entry leaves cleared = 1, and a lost
    // return leaves zmax at the clear value, so the queries at the end get
    // skip where accept is due or accept where cull is due.
    task automatic meet_sweep(int offset_low, int offset_high, int turn_first, int turns, int holders,
                              inout int row, inout int lowered);
        int query_block [$];
        int return_block [$];
        bit [3:0] pair [$];
        int index;
        int base;
        int bank;
        int spacing;
        int channel;
        int tile;
        int return_edge [4];
        int accept_edge [4];
        int fill_queries [4];
        int fill_returns [4];
        int fill_block;
        int skew;
        bit [23:0] rmin;
        bit [23:0] rmax;

        // Place the words and draw their return halves and the filler words
        for (int offset = offset_low; offset <= offset_high; offset++)
            for (int turn = turn_first; turn < turn_first + turns; turn++)
                for (int j = 0; j < 4; j++) begin
                    query_block.push_back(stimulus.block_at(j % 2, (offset + j + turn) & 3, row, (offset + j) & 1));
                    return_block.push_back(query_block[query_block.size() - 1] ^ 12'h041);
                    pair.push_back(j / 2 ? 4'b1100 : 4'b0011);
                    row++;
                end
        foreach (return_block[i])
            send(stimulus.tiles_word(return_block[i], pair[i], 14'h3000, 14'h3100));
        for (int side = 0; side < 2; side++)
            for (int b = 0; b < 4; b++)
                send(stimulus.tiles_word(stimulus.block_at(side, b, 255, 1), 4'b1111, 14'h3000, 14'h3100));
        finish_words(3000);
        while (depth.path.size() > 0)
            step();
        run(30);

        // Keep the offsets at the partition those of a latency of 9: a word
        // that passes a deeper ingress reaches S0 later by the difference
        if (latency < 9)
            fail($sformatf("bench: sweep needs the fixed latency, measured %0d", latency));
        skew = latency - 9;
        spacing = holders > 0 ? holders + 6 : 5;

        returns_on_time = 1'b1;
        index = 0;
        for (int offset = offset_low; offset <= offset_high; offset++)
            for (int turn = turn_first; turn < turn_first + turns; turn++) begin
                base = edge_count + 6 + (offset < 0 ? -offset : 0);
                for (int j = 0; j < 4; j++) begin
                    bank = (offset + j + turn) & 3;
                    return_edge[j] = base + spacing * j + skew;
                    accept_edge[j] = return_edge[j] + offset - skew;
                    fill_queries[j] = (offset + j) & 3;
                    fill_returns[j] = ((offset + j) >> 1) & 1;
                    channel = 0;
                    for (int q = 0; q < 4; q++)
                        if (pair[index + j][q]) begin
                            tile = return_block[index + j] * 4 + q;
                            depth.from_buckets(14'h2000, 14'h2400, rmin, rmax);
                            depth.inject(tile, rmin, rmax, depth.clears, channel, return_edge[j]);
                            if (fill_returns[j] > 0) begin
                                fill_block = stimulus.block_at(j % 2, (bank + 1 + channel) & 3, 255, 1);
                                depth.from_buckets(14'h2800, 14'h2C00, rmin, rmax);
                                depth.inject(fill_block * 4 + q, rmin, rmax, depth.clears, channel, return_edge[j] - 1);
                            end
                            channel++;
                        end
                end
                for (int j = 0; j < 4; j++) begin
                    bank = (offset + j + turn) & 3;
                    for (int k = fill_queries[j]; k > 0; k--) begin
                        while (edge_count + 1 < accept_edge[j] - k)
                            step();
                        lowered++;
                        fill_block = stimulus.block_at(j % 2, (bank + k) & 3, 254, 0);
                        send(stimulus.tiles_word(fill_block, pair[index + j], 14'h3000 - lowered, 14'h3100));
                    end
                    send_at(accept_edge[j], stimulus.tiles_word(query_block[index + j], pair[index + j], 14'h1800, 14'h1900));

                    // Row 255 was drawn at 0x3000, so these queries change nothing
                    for (int h = 1; h <= holders; h++)
                        send_at(accept_edge[j] + h, stimulus.tiles_word(stimulus.block_at(j % 2, bank, 255, 1), 4'b1111, 14'h3000, 14'h3100));
                end
                run(30);
                index += 4;
            end
        returns_on_time = 1'b0;
        finish_all();
        model.settle(edge_count);

        // Query both tiles of every word again
        foreach (query_block[i])
            for (int q = 0; q < 4; q++)
                if (pair[i][q] && (model.cleared[query_block[i] * 4 + q] || model.zmax[return_block[i] * 4 + q] != 14'h2400))
                    fail($sformatf("bench: model missed the write-back or the return of block %03x tile %0d", query_block[i], q));
        foreach (query_block[i]) begin
            send(stimulus.tiles_word(query_block[i], pair[i], 14'h1000, 14'h1100));
            send(stimulus.tiles_word(return_block[i], pair[i], 14'h2500, 14'h2600));
        end
        finish_all();
        phase($sformatf("queried the %0d words of the sweep again", query_block.size()));
    endtask

    task automatic test_clear();
        int frame;
        int accepted;
        int walk_end;
        int flood [$];

        phase("configure, clear to 0xFFFFFF");
        depth.mute = 1'b1;
        depth.path_min = 6;
        depth.path_max = 10;
        stimulus.fill_pool(16);
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        send(stimulus.clear_word(24'hFFFFFF));
        finish_words(2000);
        run(12);

        // Tiles drawn to 0x400000, with their returns held. The flood
        // tiles all live in partition 0, so that their returns back up in
        // the ingress and some still wait there when the clear is accepted.
        phase("draw frame 1, hold its returns");
        frame = depth.clears;
        depth.hold = 1'b1;
        flood.delete();
        for (int i = 0; i < 16; i++)
            flood.push_back(stimulus.block_at(0, i % 4, random.range(0, 255), random.range(0, 1)));
        draw(stimulus.pool);
        draw(flood);
        foreach (stimulus.pool[i])
            for (int q = 0; q < 4; q++)
                depth.inject(stimulus.pool[i] * 4 + q, 24'h400000, 24'h4003FF, frame, 2, hiz_depth_unit::PARKED);
        foreach (flood[i])
            depth.inject(flood[i] * 4, 24'h400000, 24'h4003FF, frame, i % 2, hiz_depth_unit::PARKED);

        phase("returns before the clear and in the ingress as it is accepted");
        for (int i = 0; i < 20; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), 4'b1111));
        send(stimulus.clear_word(24'hFFFFFF));
        depth.hold = 1'b0;
        while (planned.size() > 1)
            step();
        foreach (depth.pool[i])
            if (depth.pool[i].channel != 2)
                depth.pool[i].ready_edge = edge_count;
        while (clears_accepted < 2)
            step();
        accepted = last_clear_edge;
        phase($sformatf("clear accepted at edge %0d with %0d returns outstanding", accepted, model.outstanding[0] + model.outstanding[1]));
        if (model.outstanding[0] + model.outstanding[1] == 0)
            fail("bench: no return waited in the ingress when the clear was accepted");

        // Old returns during the walk and after it
        for (int i = 0; i < depth.pool.size(); i++)
            depth.pool[i].ready_edge = accepted + 8 + (i * 340) / depth.pool.size();
        walk_end = accepted + CLEAR_WALK + 40;
        while (edge_count < walk_end)
            step();
        phase("old returns sent during and after the walk");
        for (int i = 0; i < 60; i++)
            send(stimulus.block_word(stimulus.pool_block(), 4'b1111));
        finish_words(3000);

        // Between the stale bound (0x100) and the clear value, so a stale return would cull
        phase("query the tiles of the old returns");
        foreach (flood[i])
            stimulus.pool.push_back(flood[i]);
        foreach (stimulus.pool[i])
            send(stimulus.with_tile(stimulus.with_tile(stimulus.with_tile(stimulus.with_tile(stimulus.block_word(stimulus.pool[i], 4'b1111),
                 0, 14'h200, 14'h300), 1, 14'h210, 14'h220), 2, 14'h280, 14'h2FF), 3, 14'h101, 14'h102));
        finish_all();

        phase("new frame returns apply");
        depth.mute = 1'b0;
        depth.delay_max = 20;
        for (int i = 0; i < 200; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
        finish_all();
        probe_list = stimulus.pool;
        probe("after the first clear");

        // Clears in mid-traffic, back to back, with returns flowing
        phase("clears in mid-traffic");
        depth.delay_min = 1;
        depth.delay_max = 300;
        for (int round = 0; round < 3; round++) begin
            for (int i = 0; i < 80; i++)
                send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
            send(stimulus.clear_word(round == 1 ? 24'h800000 : 24'hFFFFFF));
            if (round == 2)
                send(stimulus.clear_word(random.depth()));
            for (int i = 0; i < 80; i++)
                send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
            finish_words(4000);
        end
        depth.delay_max = 20;
        finish_all();
        probe("after clears in mid-traffic");

        depth.mute = 1'b1;
        for (int gap = 1; gap <= 4; gap++)
            clear_behind_returns(gap);
        clear_behind_returns(0);
        if (walk_checks == 0)
            fail("bench: no return waited in the ingress when a clear was accepted");
        depth.mute = 1'b0;
    endtask

    // Returns reach the ingress just before a clear is accepted, and none
    // after it until raster_ready rises again, so that the credit check in
    // account() covers each of them. Eight returns to partition 0 end `gap`
    // edges before the clear, or with gap 0, returns back up behind the
    // tables of a partition row whose bank queries hold every cycle.
    task automatic clear_behind_returns(int gap);
        int blocks [$];
        int first;
        int start;
        int words;
        int clears_before;

        // Writes off in the starved round, so that the tables start empty
        if (gap == 0)
            send(stimulus.depth_state_word(1'b1, 1'b0, 1'b0));
        for (int i = 0; i < (gap == 0 ? 40 : 8); i++)
            blocks.push_back(stimulus.block_at(0, gap == 0 ? 1 : i % 4, gap == 0 ? 200 + i : random.range(0, 255), i % 2));
        draw(blocks);
        run(20);
        if (gap > 0) begin
            phase($sformatf("eight returns to partition 0, the last %0d edges before a clear", gap));
            first = edge_count + 2;
            foreach (blocks[i])
                depth.inject(blocks[i] * 4, 24'h100000, 24'h1003FF, depth.clears, i % 2, first + i / 2);
            while (edge_count + 1 < first + 3 + gap)
                step();
        end
        else begin
            phase("returns held back by starved tables as a clear is accepted");
            foreach (blocks[i])
                for (int q = 0; q < 4; q++)
                    depth.inject(blocks[i] * 4 + q, 24'h100000, 24'h1003FF, depth.clears, 2, edge_count);
            start = ingress_full_cycles;
            words = 0;
            while (words < 200 && ingress_full_cycles - start < 8) begin
                if (planned.size() == 0) begin
                    send(stimulus.tiles_word(stimulus.block_at(0, 1, words % 96, 0), 4'b1111, 14'h3FFE, 14'h3FFF));
                    words++;
                end
                step();
            end
            if (ingress_full_cycles == start)
                fail("bench: returns never backed up behind the starved tables");
        end

        // No return from here until raster_ready rises after the clear
        clears_before = clears_accepted;
        send(stimulus.clear_word(24'hFFFFFF));
        depth.hold = 1'b1;
        while (clears_accepted == clears_before)
            step();
        if (gap > 0 && last_clear_edge != first + 3 + gap)
            fail($sformatf("bench: clear planned for edge %0d accepted at edge %0d", first + 3 + gap, last_clear_edge));
        if (gap == 0 && walk_owed_start == 0)
            fail("bench: no return waited in the ingress as the clear was accepted");
        start = edge_count;
        while (walk_open && edge_count - start < 2000)
            step();
        phase($sformatf("clear accepted at edge %0d with %0d returns in the ingress, the last credited at edge %0d, raster_ready high again at edge %0d",
                        walk_clear_edge, walk_owed_start, walk_credit_edge, walk_ready_edge));
        depth.hold = 1'b0;
        finish_all();

        // Between the old returns and the clear value, where an old return applied after the walk would cull
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b0));
        foreach (blocks[i])
            send(stimulus.tiles_word(blocks[i], 4'b1111, 14'h0800, 14'h0900));
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        finish_all();
    endtask

    task automatic test_config();
        phase("reset values, clear with the test disabled");
        stimulus.fill_pool(12);
        depth.delay_max = 16;
        send(stimulus.clear_word(24'hFFFFFF));
        for (int i = 0; i < 40; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
        finish_all();

        phase("test enabled, writes disabled");
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b0));
        for (int i = 0; i < 60; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
        finish_all();

        phase("writes enabled");
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        for (int i = 0; i < 120; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
        finish_all();

        phase("test disabled, writes off, returns still apply");
        send(stimulus.depth_state_word(1'b0, 1'b0, 1'b0));
        for (int i = 0; i < 80; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
        finish_all();
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b0));
        for (int i = 0; i < 40; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
        probe_list = stimulus.pool;
        probe("after returns under a disabled test");

        phase("same direction keeps the summaries");
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        for (int i = 0; i < 40; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
        finish_all();

        phase("test disabled with writes: inactive blocks keep, an active block drops");
        send(stimulus.depth_state_word(1'b0, 1'b0, 1'b1));
        for (int i = 0; i < 6; i++)
            send(stimulus.block_word(stimulus.pool_block(), 4'b0000));
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        for (int i = 0; i < 30; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
        send(stimulus.depth_state_word(1'b0, 1'b0, 1'b1));
        send(stimulus.block_word(stimulus.pool_block(), 4'b0100));
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        for (int i = 0; i < 30; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
        finish_all();
        if (model.summary_valid)
            fail("model: always-pass draw left the summaries valid");

        phase("clear, then GREATER");
        send(stimulus.clear_word(24'hFFFFFF));
        for (int i = 0; i < 30; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
        send(stimulus.depth_state_word(1'b1, 1'b1, 1'b1));
        for (int i = 0; i < 30; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
        send(stimulus.clear_word(24'h000000));
        for (int i = 0; i < 200; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
        finish_all();
        probe("under GREATER, clear 0");

        phase("GREATER, clear to a random value");
        send(stimulus.clear_word(random.depth()));
        for (int i = 0; i < 200; i++) begin
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
            if (random.chance(5))
                send(stimulus.other_word());
        end
        finish_all();
        probe("under GREATER, random clear");

        phase("back to LESS");
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        for (int i = 0; i < 30; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
        send(stimulus.clear_word(random.depth() | 24'h800000));
        for (int i = 0; i < 200; i++) begin
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
            if (random.chance(8))
                send(stimulus.other_word());
        end
        finish_all();
        probe("under LESS again");

        near_ones();
    endtask

    // Returns set both fields of one half of a word to one bit below all
    // ones, for every bit, half and partition. A write-back to the other
    // half then carries that half through the merges, in which a field that
    // no update has touched holds all ones, so a merge that loosens the
    // returned field shows at the next query.
    task automatic near_ones();
        int blocks [$];
        bit [13:0] value [$];
        bit [23:0] rmin;
        bit [23:0] rmax;

        phase("fields one bit below all ones, then a write-back of the other half of each word");
        depth.mute = 1'b1;
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b0));
        send(stimulus.clear_word(24'hFFFFFF));
        for (int bit_index = 0; bit_index < 14; bit_index++)
            for (int side = 0; side < 2; side++)
                for (int half = 0; half < 2; half++) begin
                    blocks.push_back(stimulus.block_at(side, bit_index % 4, 200 + 2 * bit_index + half, half));
                    value.push_back(14'h3FFF ^ (14'd1 << bit_index));
                end
        draw(blocks);
        foreach (blocks[i])
            for (int q = 0; q < 4; q++) begin
                depth.from_buckets(value[i], value[i], rmin, rmax);
                depth.inject(blocks[i] * 4 + q, rmin, rmax, depth.clears, 2, edge_count);
            end
        finish_returns(2000);
        run(20);

        // Clear the cleared flag of the other half, which writes the whole word
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        foreach (blocks[i])
            send(stimulus.tiles_word(blocks[i] ^ 12'h041, 4'b1111, 14'h3FFF, 14'h3FFF));
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b0));
        finish_all();
        model.settle(edge_count);

        // At zmin (test, skip if zmin was loosened) and above zmax (cull, test if zmax was)
        foreach (blocks[i]) begin
            send(stimulus.probe_word(blocks[i], 3));
            send(stimulus.probe_word(blocks[i], 1));
        end
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        finish_all();
        depth.mute = 1'b0;
        phase($sformatf("checked %0d words with fields one bit below all ones", blocks.size()));
    endtask

    // Queries to new words of one partition row, each written back once.
    // Kind 0 uses one bank every cycle, kind 1 two banks in turn, kind 2 one
    // bank in two of three cycles, and kind 3 one bank in alternate cycles
    // while returns to new words of that bank arrive.
    task automatic fill_pattern(int side, int bank, int kind, int count, int expect_stall, output int stalls);
        int use_bank;
        int block;
        int start;
        real rate;
        string name;
        logic [255:0] word;
        int blocks [$];
        int returned [$];

        case (kind)
            0: name = $sformatf("side %0d bank %0d every cycle", side, bank);
            1: name = $sformatf("side %0d banks %0d and %0d in turn, row busy every cycle", side, bank, bank ^ 1);
            2: name = $sformatf("side %0d bank %0d in two of three cycles", side, bank);
            default: name = $sformatf("side %0d bank %0d in alternate cycles with returns", side, bank);
        endcase
        if (kind == 3) begin
            for (int i = 0; i < count / 2; i++)
                returned.push_back(stimulus.block_at(side, bank, 128 + i, 1));
            draw(returned);
            run(60);
        end
        phase(name);
        start = 16 * (side * 4 + bank);
        for (int i = 0; i < count; i++) begin
            case (kind)
                1: use_bank = (i % 2 == 0) ? bank : bank ^ 1;
                2: use_bank = (i % 3 == 2) ? bank ^ 1 : bank;
                3: use_bank = (i % 2 == 0) ? bank : bank ^ 2;
                default: use_bank = bank;
            endcase
            // Rows 0 to 95 for kinds 0 and 3 (after a clear), rows from 96 up for kinds 1 and 2
            case (kind)
                1: block = stimulus.block_at(side, use_bank, 96 + i / 2, 0);
                2: block = stimulus.block_at(side, use_bank, 96 + i, 0);
                default: block = stimulus.block_at(side, use_bank, i, 0);
            endcase
            blocks.push_back(block);
            word = stimulus.block_word(block, 4'b1111);
            for (int q = 0; q < 4; q++)
                word = stimulus.with_tile(word, q, 14'h1000 + start + i * 8 + q, 14'h1100 + i * 8 + q);
            send(word);
            if (kind == 3 && i % 2 == 0)
                for (int q = 0; q < 4; q += 2)
                    depth.inject(returned[i / 2] * 4 + q + (i / 2) % 2, 24'h300000, 24'h380000 + i, depth.clears, 2, edge_count);
        end
        measuring = 1'b1;
        window_first = -1;
        window_last = -1;
        window_tiles = 0;
        window_words = 0;
        window_stalls = 0;
        finish_words(3000);
        measuring = 1'b0;
        rate = 64.0 * window_tiles / (window_last - window_first + 1);
        $display("%s: %0d words in %0d cycles, %0d stall cycles, %0.1f pixels per cycle", name, window_words,
                 window_last - window_first + 1, window_stalls, rate);
        stalls = window_stalls;
        if (expect_stall == 1 && window_stalls == 0)
            fail($sformatf("%s: hold never throttled the raster input", name));
        if (expect_stall == 0 && window_stalls != 0)
            fail($sformatf("%s: raster input stalled %0d cycles, a bank that serves half the cycles needs no hold", name, window_stalls));

        // Query again a little nearer, which writes again and finds any write-back lost
        foreach (blocks[i]) begin
            word = stimulus.block_word(blocks[i], 4'b1111);
            for (int q = 0; q < 4; q++)
                word = stimulus.with_tile(word, q, 14'h0FFC + start + i * 8 + q + random.range(0, 3), 14'h1000 + start + i * 8 + q);
            send(word);
        end
        finish_words(3000);
        for (int i = 0; i < 4; i++)
            unique_probe(blocks[random.range(0, blocks.size() - 1)]);
        foreach (returned[i])
            if (i % 8 == 0)
                unique_probe(returned[i]);
    endtask

    // Queries to one tile 1 to 3 cycles apart, each nearer than the last,
    // so that each verdict shows whether the write-back before it was seen.
    // Returns to the same tiles arrive meanwhile.
    task automatic chains();
        int tile;
        int low;
        int gap;
        bit [23:0] rmin;
        bit [23:0] rmax;
        logic [255:0] word;
        int blocks [$];

        phase("queries to one tile in consecutive cycles");
        for (int side = 0; side < 2; side++)
            for (int bank = 0; bank < 4; bank++)
                blocks.push_back(stimulus.block_at(side, bank, random.range(0, 255), random.range(0, 1)));
        draw(blocks);
        finish_all();
        model.settle(edge_count);
        foreach (blocks[b]) begin
            for (int k = 0; k < 12; k++) begin
                word = stimulus.block_word(blocks[b], 4'b1111);
                for (int q = 0; q < 4; q++) begin
                    tile = blocks[b] * 4 + q;
                    low = model.zmin[tile];
                    if (low < 40)
                        low = 40;
                    word = stimulus.with_tile(word, q, low - (k + 1) - (k >= 6 ? k - 5 : 0), low - k - (k >= 6 ? k - 6 : 0));

                    // Returns spread over the chain, so that some meet a query in
                    // flight, and below its end, so that a lost one shows
                    if (k % 4 == q) begin
                        depth.near(tile, rmin, rmax);
                        depth.from_buckets(low - 24 - random.range(0, 3) - k, rmax[23:10], rmin, rmax);
                        depth.inject(tile, rmin, rmax, depth.clears, 2, edge_count + 4 + 2 * k);
                    end
                end
                send(word);
                gap = (k + b) % 3;
                for (int i = 0; i < gap; i++)
                    send(stimulus.shaped_block(blocks[b] ^ 12'h041, 4'b1111));
            end
            unique_probe(blocks[b]);
            unique_probe(blocks[b] ^ 12'h041);
            finish_all();
            model.settle(edge_count);
        end
    endtask

    // Returns to new words of one bank while queries that write nothing
    // read that bank every cycle: the engine gets no cycle of the bank, the
    // table fills with returns, and later returns wait in the ingress
    task automatic starve(int side, int bank);
        int returned [$];
        logic [255:0] word;
        int start;
        int tile;

        for (int i = 0; i < 32; i++) begin
            returned.push_back(stimulus.block_at(side, bank, 160 + i, 1));
            returned.push_back(stimulus.block_at(side, bank, 160 + i, 0));
        end
        draw(returned);
        run(40);
        phase($sformatf("side %0d bank %0d starved of bank cycles while returns arrive", side, bank));
        start = ingress_full_cycles;

        // Writes off, so that the queries hold the bank but never write
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b0));
        finish_words(100);
        for (int i = 0; i < 96; i++) begin
            word = stimulus.block_word(stimulus.block_at(side, bank, i, 0), 4'b1111);
            for (int q = 0; q < 4; q++)
                word = stimulus.with_tile(word, q, 14'h3FFE, 14'h3FFF);
            send(word);
        end

        // A new partial entry, then a merge into the same half, then the other half
        for (int i = 0; i < 64; i += 2)
            for (int q = 0; q < 4; q++)
                if ((i / 2 + q) % 2 == 0) begin
                    tile = returned[i] * 4 + q;
                    depth.inject(tile, 24'h200000 + i * 4096, 24'h280000 + i * 4096, depth.clears, 2, edge_count);
                    depth.inject(tile, 24'h1F0000 + i * 4096, 24'h270000 + i * 4096, depth.clears, 2, edge_count + 12);
                    depth.inject(returned[i + 1] * 4 + q, 24'h1E0000 + i * 4096, 24'h260000 + i * 4096, depth.clears, 2, edge_count + 24);
                end
        measuring = 1'b1;
        window_first = -1;
        window_last = -1;
        window_tiles = 0;
        window_words = 0;
        window_stalls = 0;
        finish_words(3000);
        measuring = 1'b0;
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        finish_all();
        $display("side %0d bank %0d: %0d words in %0d cycles, %0d stall cycles; a return channel held 4 returns for %0d cycles",
                 side, bank, window_words, window_last - window_first + 1, window_stalls, ingress_full_cycles - start);

        // These queries write nothing, so only returns use the table, and
        // returns alone never raise hold
        if (window_stalls != 0)
            fail($sformatf("side %0d bank %0d: raster input stalled %0d cycles while only returns used the table", side, bank, window_stalls));
        if (ingress_full_cycles == start)
            fail("bench: no return waited in a full ingress while the bank was starved");
        for (int i = 0; i < 64; i += 16) begin
            unique_probe(returned[i + 2 * random.range(0, 7)]);
            unique_probe(returned[i + 1 + 2 * random.range(0, 7)]);
        end
    endtask

    // Returns fill the tables of one partition row up to the reserve while
    // culled queries hold the bank, then writing queries to new words of
    // that bank follow in every cycle. Hold must stop them before a
    // write-back finds its table full, and a lost write-back shows as skip
    // when its tile is queried again below the written bound.
    task automatic reserve_then_writes(int side, int bank);
        int returned [$];
        int written [$];
        int start;
        int words;
        int stalls;

        send(stimulus.clear_word(24'h800000));
        finish_words(2000);
        run(16);
        // Drawn culled, so that the tables start empty
        for (int i = 0; i < 40; i++) begin
            returned.push_back(stimulus.block_at(side, bank, 200 + i, i % 2));
            send(stimulus.tiles_word(returned[i], 4'b1111, 14'h3000, 14'h3100));
        end
        finish_words(3000);
        while (depth.path.size() > 0)
            step();
        run(40);

        // Culled queries, with tmin above the clear value, hold the bank and write nothing
        phase($sformatf("side %0d bank %0d: returns fill the tables while culled queries hold the bank", side, bank));
        foreach (returned[i])
            for (int q = 0; q < 4; q++)
                depth.inject(returned[i] * 4 + q, 24'h600000 + i * 1024, 24'h700000 + i * 1024, depth.clears, 2, edge_count);
        start = ingress_full_cycles;
        words = 0;
        while (words < 200 && ingress_full_cycles - start < 12) begin
            if (planned.size() == 0) begin
                send(stimulus.tiles_word(stimulus.block_at(side, bank, words % 96, 0), 4'b1111, 14'h3000, 14'h3100));
                words++;
            end
            step();
        end
        if (ingress_full_cycles == start)
            fail($sformatf("bench: side %0d bank %0d: returns were never refused", side, bank));

        phase($sformatf("side %0d bank %0d: writing queries to new words in every cycle after %0d culled queries", side, bank, words));
        stalls = raster_stalls;
        for (int i = 0; i < 48; i++) begin
            written.push_back(stimulus.block_at(side, bank, 100 + i, 1));
            send(stimulus.tiles_word(written[i], 4'b1111, 14'h1000 + i * 8, 14'h1100 + i * 8));
        end
        finish_words(3000);
        if (raster_stalls == stalls)
            fail($sformatf("side %0d bank %0d: hold never stopped the writing queries", side, bank));
        $display("side %0d bank %0d: writing queries stalled %0d cycles", side, bank, raster_stalls - stalls);
        finish_returns(3000);

        // Below each written bound: accept, or skip if the write-back was lost. Writes
        // are off, so that hold cannot stop the last word in the ingress.
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b0));
        foreach (written[i])
            send(stimulus.tiles_word(written[i], 4'b1111, 14'h0F00, 14'h0F80));
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        finish_all();
        for (int i = 0; i < 4; i++)
            unique_probe(returned[random.range(0, returned.size() - 1)]);
    endtask

    // Writing queries to eight new words of one bank in consecutive cycles
    // take table entries 0 to 7. Culled queries then hold the bank while a
    // return to the other half of each word merges into its entry. Once the
    // bank is free, the engine writes the entries in order, one every other
    // cycle between writing queries to the returned halves, and the
    // write-back of each of these reaches the table at the edge at which the
    // engine writes the entry of its word. Such an entry is not freed, which
    // table_capacity checks later. Needs the summaries cleared to 0xC00000.
    task automatic entry_meets(int side, int bank, int round);
        int words [$];
        int partners [$];
        int last;
        bit [23:0] rmin;
        bit [23:0] rmax;

        for (int i = 0; i < 8; i++) begin
            words.push_back(stimulus.block_at(side, bank, 160 + 8 * round + i, (i + round) % 2));
            partners.push_back(words[i] ^ 12'h041);
        end
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b0));
        draw(partners);
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        finish_all();
        run(20);
        phase($sformatf("side %0d bank %0d: write-backs to the entries that the engine writes, returned half %0d at entry 0",
                        side, bank, (round + 1) % 2));

        // Entries 0 to 7, held by culled queries while the returns merge
        foreach (words[i])
            send(stimulus.tiles_word(words[i], 4'b1111, 14'h2000, 14'h2000));
        for (int i = 0; i < 48; i++)
            send(stimulus.tiles_word(stimulus.block_at(side, bank, 224 + i % 32, 0), 4'b1111, 14'h3800, 14'h3900));
        foreach (partners[i])
            for (int q = 0; q < 4; q++) begin
                depth.from_buckets(14'h2400, 14'h2800, rmin, rmax);
                depth.inject(partners[i] * 4 + q, rmin, rmax, depth.clears, q % 2, edge_count + 16);
            end
        while (planned.size() > 0 || offering)
            step();
        if (model.outstanding[0] + model.outstanding[1] + depth.pool.size() > 0)
            fail("bench: returns still outside the table when the bank was released");

        // Write-backs to entries 1 to 7 as the engine writes them
        last = last_raster_edge;
        for (int i = 0; i < 7; i++)
            send_at(last + 1 + 2 * i, stimulus.tiles_word(partners[i + 1], 4'b1111, 14'h1000, 14'h1000));
        finish_all();

        // A lost return leaves zmax at 0x3000, a lost write-back leaves cleared set
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b0));
        foreach (words[i]) begin
            send(stimulus.tiles_word(words[i], 4'b1111, 14'h1800, 14'h1800));
            send(stimulus.tiles_word(partners[i], 4'b1111, 14'h0800, 14'h0800));
            send(stimulus.tiles_word(partners[i], 4'b1111, 14'h2C00, 14'h2C00));
        end
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        finish_all();
    endtask

    // A table whose bank no engine can use, because queries read it in
    // every cycle, takes returns until exactly the reserve is left, which is
    // UPDATE_ENTRIES - 11 = 21 in each partition, and further returns wait in
    // the ingress. An entry lost or counted twice since the last clear
    // changes this number. Then the bank is free in alternate cycles, in
    // one phase and then the other, and the engine must take every waiting
    // return. Last, the tables are filled again with the same words.
    task automatic table_capacity(int side, int bank);
        localparam int Capacity = 21;
        // Empty a full table: a read-modify-write of a partial entry takes 4 cycles
        localparam int TableDrain = 4 * 32 + 20;
        int blocks [$];
        int start;
        bit saved_mute;

        saved_mute = depth.mute;
        depth.mute = 1'b1;
        finish_all();
        send(stimulus.depth_state_word(1'b1, stimulus.plan_greater, 1'b0));
        for (int i = 0; i < 2 * Capacity; i++)
            blocks.push_back(stimulus.block_at(side, bank, 100 + i, i % 2));
        draw(blocks);
        run(TableDrain);

        phase($sformatf("side %0d bank %0d: returns into tables whose bank queries read every cycle", side, bank));
        start = credits_taken;
        return_blocks(blocks, 0, Capacity);
        hold_bank(side, bank, 400, start + 4 * Capacity);
        hold_bank(side, bank, 24, 0);
        check_taken(side, bank, credits_taken - start, 4 * Capacity);

        phase($sformatf("side %0d bank %0d: more returns than the tables take", side, bank));
        return_blocks(blocks, Capacity, 2 * Capacity);
        hold_bank(side, bank, 40, 0);
        check_taken(side, bank, credits_taken - start, 4 * Capacity);

        // Bank free in alternate cycles, with the phase turned once
        phase($sformatf("side %0d bank %0d: bank free in alternate cycles", side, bank));
        for (int i = 0; i < 145; i++)
            send(stimulus.tiles_word(stimulus.block_at(side, bank ^ (((i < 72 ? i : i + 1) % 2) * 2), i % 96, 1),
                                     4'b1111, 14'h3FFE, 14'h3FFF));
        while (planned.size() > 0 || offering)
            step();
        if (model.outstanding[0] + model.outstanding[1] + depth.pool.size() > 0)
            fail($sformatf("side %0d bank %0d: %0d returns still waiting after 145 cycles with the bank free in alternate cycles",
                           side, bank, model.outstanding[0] + model.outstanding[1] + depth.pool.size()));
        finish_all();
        run(TableDrain);

        phase($sformatf("side %0d bank %0d: the same words again, one return more than the tables take", side, bank));
        start = credits_taken;
        return_blocks(blocks, 0, Capacity + 1);
        hold_bank(side, bank, 400, start + 4 * Capacity);
        hold_bank(side, bank, 24, 0);
        check_taken(side, bank, credits_taken - start, 4 * Capacity);
        send(stimulus.depth_state_word(1'b1, stimulus.plan_greater, 1'b1));
        finish_all();
        depth.mute = saved_mute;
    endtask

    // Returns just inside the summaries of all four tiles of some blocks
    task automatic return_blocks(int blocks [$], int first, int last);
        int tile;
        bit [23:0] rmin;
        bit [23:0] rmax;
        for (int i = first; i < last; i++)
            for (int q = 0; q < 4; q++) begin
                tile = blocks[i] * 4 + q;
                depth.near(tile, rmin, rmax);
                depth.inject(tile, rmin, rmax, depth.clears, 2, edge_count + 6);
            end
    endtask

    // Queries that write nothing read the bank in every cycle, until the
    // credits reach the target (none for 0)
    task automatic hold_bank(int side, int bank, int cycles, int target);
        for (int i = 0; i < cycles && (target == 0 || credits_taken < target); i++) begin
            if (planned.size() == 0)
                send(stimulus.tiles_word(stimulus.block_at(side, bank, i % 96, 0), 4'b1111, 14'h3FFE, 14'h3FFF));
            step();
        end
    endtask

    function void check_taken(int side, int bank, int taken, int expected);
        if (taken != expected)
            fail($sformatf("side %0d bank %0d: the four tables took %0d returns, not %0d", side, bank, taken, expected));
    endfunction

    task automatic test_fill();
        int stalls;
        int first_stalls;

        phase("configure");
        depth.mute = 1'b1;
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        send(stimulus.clear_word(24'hFFFFFF));
        finish_words(2000);
        run(16);
        probe_list.delete();

        // Every bank of every partition filled to hold. The partitions are
        // copies and the banks alike, so each must stall exactly as the first.
        for (int side = 0; side < 2; side++)
            for (int bank = 0; bank < 4; bank++) begin
                fill_pattern(side, bank, 0, 72, 1, stalls);
                if (side == 0 && bank == 0)
                    first_stalls = stalls;
                else if (stalls != first_stalls)
                    fail($sformatf("side %0d bank %0d stalled %0d cycles, side 0 bank 0 stalled %0d", side, bank, stalls, first_stalls));
            end
        probe("to find lost write-backs");

        // A partition row busy every cycle needs no hold
        probe_list.delete();
        fill_pattern(0, 0, 1, 160, 0, stalls);
        fill_pattern(1, 2, 1, 160, 0, stalls);
        fill_pattern(1, 1, 2, 120, 1, stalls);
        probe("after the row-busy patterns");

        probe_list.delete();
        send(stimulus.clear_word(24'hFFFFFF));
        finish_words(2000);
        run(16);
        fill_pattern(0, 3, 3, 128, 2, stalls);
        fill_pattern(1, 0, 3, 128, 2, stalls);
        probe("after returns into the filled table");

        probe_list.delete();
        for (int side = 0; side < 2; side++)
            for (int bank = 0; bank < 4; bank++)
                starve(side, bank);
        probe("after returns into starved banks");

        probe_list.delete();
        chains();
        probe("after the chains");

        probe_list.delete();
        reserve_then_writes(0, 1);
        reserve_then_writes(1, 2);
        probe("after writes into tables filled by returns");

        phase("random writes into the filled table");
        depth.mute = 1'b0;
        stimulus.fill_pool(24);
        for (int i = 0; i < 300; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), 4'b1111));
        finish_all();
        probe_list = stimulus.pool;
        probe("after random writes");

        phase("clear for the write-backs at engine writes");
        depth.mute = 1'b1;
        send(stimulus.clear_word(24'hC00000));
        finish_words(2000);
        run(16);
        entry_meets(0, 0, 0);
        entry_meets(1, 1, 1);
        entry_meets(0, 2, 2);
        entry_meets(1, 3, 3);
        table_capacity(0, 3);
        table_capacity(1, 0);
        depth.mute = 1'b0;
    endtask

    // Draw blocks and wait until the depth unit has received them
    task automatic draw(int blocks [$]);
        foreach (blocks[i])
            send(stimulus.block_word(blocks[i], 4'b1111));
        finish_words(3000);
        while (depth.path.size() > 0)
            step();
    endtask

    // Offer a word so that it transfers at the given edge
    task automatic send_at(int accept_edge, logic [255:0] word);
        while (edge_count + 1 < accept_edge)
            step();
        send(word);
        step();
        if (last_raster_edge != accept_edge)
            fail($sformatf("bench: word planned for edge %0d accepted at edge %0d", accept_edge, last_raster_edge));
    endtask

    task automatic traffic(int words);
        for (int i = 0; i < words; i++)
            send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
    endtask

    // Run until words and returns are both inside the unit
    task automatic wait_busy(int limit);
        int start;
        start = edge_count;
        while (!(model.expected.size() >= 3 && (model.outstanding[0] + model.outstanding[1]) >= 2 && depth.path.size() > 0)) begin
            step();
            if (edge_count - start > limit) begin
                fail("traffic never filled the unit before the reset");
                return;
            end
        end
    endtask

    // Forget planned words, but keep a raster word offered through the reset
    task automatic keep_offer();
        planned.delete();
        if (!offering)
            send(stimulus.block_word(stimulus.pool_block(), 4'b1111));
    endtask

    task automatic check_first_transfers();
        run(24);
        if (first_return_edge[0] != 17 || first_return_edge[1] != 17)
            fail($sformatf("first returns after reset at edges %0d and %0d, not 17", first_return_edge[0], first_return_edge[1]));
    endtask

    task automatic test_reset();
        level_center = 63;
        droop_sensor_env::level = 63;
        depth.path_min = 8;
        depth.path_max = 14;
        depth.delay_min = 1;
        depth.delay_max = 8;
        stimulus.fill_pool(16);

        phase("traffic with returns");
        send(stimulus.depth_state_word(1'b1, 1'b1, 1'b1));
        send(stimulus.sensor_word(1'b1, 6'd10));
        send(stimulus.clear_word(24'h123456));
        traffic(400);
        run(300);
        wait_busy(400);

        phase("reset in mid-traffic, returns in flight");
        reset_assert();
        keep_offer();
        run(12);
        depth.inject(stimulus.pool[0] * 4, 24'h100000, 24'h200000, 0, 0, 0);
        depth.inject(stimulus.pool[1] * 4, 24'h100000, 24'h200000, 0, 1, 0);
        reset_release();
        check_first_transfers();
        finish_all();

        // Reset values: LESS, test and writes off, sensor off with the level at 63
        phase("configuration takes its reset values");
        send(stimulus.clear_word(24'hFFFFFF));
        traffic(40);
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b0));
        traffic(60);
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        traffic(200);
        finish_all();
        probe_list = stimulus.pool;
        probe("after the first reset");

        phase("reset during a clear walk");
        traffic(50);
        send(stimulus.clear_word(24'hFFFFFF));
        traffic(50);
        while (last_clear_edge < 0)
            step();
        run(100);
        reset_assert();
        keep_offer();
        run(3);
        depth.inject(stimulus.pool[2] * 4 + 1, 24'h100000, 24'h200000, 0, 0, 0);
        depth.inject(stimulus.pool[3] * 4 + 1, 24'h100000, 24'h200000, 0, 1, 0);
        reset_release();
        check_first_transfers();
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        send(stimulus.clear_word(24'hFFFFFF));
        traffic(200);
        finish_all();
        probe("after a reset in the walk");

        // Clear packet between the pixel output and the depth unit at the reset
        phase("reset with a clear on its way to the depth unit");
        traffic(30);
        send(stimulus.clear_word(24'hFFFFFF));
        last_clear_pixel_edge = -1;
        while (last_clear_pixel_edge < 0)
            step();
        run(2);
        if (depth.path.size() == 0)
            fail("bench: clear packet already reached the depth unit");
        reset_assert();
        keep_offer();
        run(1);
        depth.inject(stimulus.pool[4] * 4 + 2, 24'h100000, 24'h200000, 0, 0, 0);
        depth.inject(stimulus.pool[5] * 4 + 2, 24'h100000, 24'h200000, 0, 1, 0);
        reset_release();
        check_first_transfers();
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        send(stimulus.clear_word(24'hFFFFFF));
        traffic(200);
        finish_all();
        probe("after a reset with a clear in the depth path");

        phase("reset for one edge in mid-traffic");
        traffic(100);
        run(40);
        reset_assert();
        keep_offer();
        run(1);
        reset_release();
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        send(stimulus.clear_word(24'hC00000));
        traffic(100);
        finish_all();

        phase("reset during the initial credits");
        reset_assert();
        run(4);
        reset_release();
        run(17);
        reset_assert();
        run(2);
        reset_release();
        run(30);
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        send(stimulus.clear_word(24'hFFFFFF));
        traffic(150);
        finish_all();
        probe("after the last reset");

        first_clear_after_reset();
    endtask

    // A clear offered through reset is accepted at the first edge at which
    // raster_ready is high, and can reach the depth unit before it leaves
    // reset at edge 15. The depth unit must count it, or the return of the
    // block behind it carries tag 0 and is dropped.
    task automatic first_clear_after_reset();
        int block;
        int tile;
        int start;
        bit [23:0] rmin;
        bit [23:0] rmax;

        phase("clear at the first edge of raster_ready, depth unit in reset to edge 15");
        block = stimulus.pool[6];
        tile = block * 4 + 1;
        depth.mute = 1'b1;
        depth.path_min = 0;
        depth.path_max = 0;
        reset_assert();
        run(4);
        send(stimulus.clear_word(24'hFFFFFF));
        send(stimulus.tiles_word(block, 4'b1111, 14'h2000, 14'h2100));
        reset_release();
        start = edge_count;
        while (depth.drawn[tile] < 0 && edge_count - start < 600)
            step();
        $display("clear accepted at edge %0d after the release, raster_ready first high at edge %0d, reached the depth unit at edge %0d and counted at edge %0d",
                 last_clear_edge - release_edge, first_ready_edge, depth.clear_arrive_edge - release_edge, depth.clear_count_edge - release_edge);
        if (last_clear_edge - release_edge != first_ready_edge)
            fail("bench: the clear was not accepted at the first edge of raster_ready");
        if (depth.clears != 1 || depth.drawn[tile] != 1)
            fail($sformatf("depth unit model counted %0d clears ahead of the first block", depth.clears));

        // Return of the block, tagged with the depth unit's clear count
        depth.from_buckets(14'h1000, 14'h1400, rmin, rmax);
        depth.inject(tile, rmin, rmax, depth.clears, 0, edge_count);
        finish_all();
        model.settle(edge_count);
        if (model.zmax[tile] != 14'h1400)
            fail("bench: the return of the first block after reset was not applied in the model");

        // Above the returned zmax: cull, and skip if the return was dropped
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b0));
        send(stimulus.tiles_word(block, 4'b1111, 14'h1500, 14'h1600));
        finish_all();
        depth.mute = 1'b0;
        depth.path_min = 8;
        depth.path_max = 14;
    endtask

    task automatic test_epoch();
        int stale_tile [5];
        int near_tile;
        int tile;
        int frame;
        int sent;
        int lags [5];
        lags = '{1, 2, 4, 8, 13};

        phase("configure");
        depth.mute = 1'b1;
        depth.path_min = 3;
        depth.path_max = 6;
        stimulus.fill_pool(12);
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));

        for (int k = 1; k <= 18; k++) begin
            send(stimulus.clear_word(24'hFFFFFF));
            finish_words(2000);
            run(10);
            frame = depth.clears;
            if (frame != k)
                fail($sformatf("bench: depth unit counted %0d clears, expected %0d", frame, k));

            // Stale returns of frame 2, each sent a set number of clears later
            if (k == 2) begin
                draw(stimulus.pool);
                for (int i = 0; i < 5; i++) begin
                    stale_tile[i] = stimulus.pool[i] * 4 + i % 4;
                    depth.inject(stale_tile[i], 24'h100000, 24'h100400, 2, i % 2, hiz_depth_unit::PARKED);
                end
                near_tile = stimulus.pool[5] * 4 + 3;
                depth.inject(near_tile, 24'h100000, 24'h100400, 2, 0, hiz_depth_unit::PARKED);
            end
            for (int i = 0; i < 5; i++)
                if (k == 2 + lags[i]) begin
                    foreach (depth.pool[j])
                        if (depth.pool[j].frame == 2 && depth.pool[j].payload[17:4] == stale_tile[i])
                            depth.pool[j].ready_edge = 0;
                    finish_returns(200);
                    probe_list.delete();
                    probe_list.push_back(stale_tile[i] >> 2);
                    probe($sformatf("after a return %0d clears late", lags[i]));
                end

            // Fresh returns of this frame, also across the wrap of the tag
            if (k == 1 || k >= 15) begin
                draw(stimulus.pool);
                for (int i = 0; i < 4; i++) begin
                    tile = stimulus.pool[7 + i] * 4 + i;
                    depth.inject(tile, 24'h200000, 24'h200000 + k * 1024, k, 2, edge_count);
                end
                finish_returns(200);
                probe_list.delete();
                for (int i = 0; i < 4; i++)
                    probe_list.push_back(stimulus.pool[7 + i]);
                probe($sformatf("fresh returns, frame %0d tag %0d", k, k % 16));
            end

            for (int i = 0; i < 8; i++)
                send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
            finish_words(500);

            // The last edge that the rule allows: clear 17 is accepted at the next edge
            if (k == 16) begin
                phase("return of frame 2 just before clear 17");
                foreach (depth.pool[j])
                    if (depth.pool[j].frame == 2)
                        depth.pool[j].ready_edge = 0;
                sent = returns_sent;
                while (returns_sent == sent)
                    step();
            end
        end
        probe_list.delete();
        probe_list.push_back(near_tile >> 2);
        probe("after the return at the 16-clear limit");
        phase($sformatf("%0d clears done", clears_accepted));
        send(stimulus.clear_word(24'hFFFFFF));
        depth.mute = 1'b0;
        traffic(100);
        finish_all();
        probe_list = stimulus.pool;
        probe("after the wrap");
    endtask

    task automatic test_sensor();
        int settings [14][2];
        settings = '{'{1, 20}, '{1, 50}, '{0, 10}, '{1, 63}, '{1, 0}, '{1, 1}, '{1, 2},
                     '{1, 4}, '{1, 8}, '{1, 16}, '{1, 32}, '{1, 31}, '{0, 0}, '{1, 45}};
        stimulus.fill_pool(8);
        depth.delay_max = 16;
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        send(stimulus.clear_word(24'hFFFFFF));
        finish_words(2000);
        phase("level changes with the sensor disabled");
        level_mode = 3;
        run(60);
        for (int i = 0; i < 14; i++) begin
            finish_words(2000);
            while (edge_count < sensor_free_edge)
                step();
            phase($sformatf("sensor enable %0d threshold %0d", settings[i][0], settings[i][1]));
            level_mode = 2;
            level_center = settings[i][1];
            send(stimulus.sensor_word(settings[i][0], settings[i][1]));
            for (int j = 0; j < 6; j++) begin
                send(stimulus.shaped_block(stimulus.pool_block(), stimulus.random_active()));
                send(stimulus.other_word());
            end
            if (i % 3 == 2) begin
                pixel_ready_percent = 40;
                raster_gap_percent = 30;
            end
            run(40);
            level_mode = 3;
            run(50);
            pixel_ready_percent = 100;
            raster_gap_percent = 0;
        end
        finish_all();
    endtask

    task automatic test_random();
        int words;
        int reset_at;
        words = 2500;
        stimulus.fill_pool(24);
        depth.delay_max = random.range(10, 80);
        depth.burst_on = random.range(4, 20);
        depth.burst_off = random.range(1, 4);
        depth.return_percent = random.range(50, 100);
        pixel_ready_percent = 80;
        raster_gap_percent = 10;
        level_mode = 3;
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        send(stimulus.clear_word(24'hFFFFFF));
        phase("mixed random stream");
        random_stream = 1'b1;
        stream_left = words;
        reset_at = edge_count + random.range(800, 1600);
        while (stream_left > 0) begin
            step();
            if (edge_count == reset_at) begin
                phase("reset in the random stream");
                reset_assert();
                keep_offer();
                run(random.range(1, 20));
                reset_release();
            end
            if (random.chance(1)) begin
                pixel_ready_percent = random.range(50, 100);
                raster_gap_percent = random.range(0, 30);
            end
        end
        random_stream = 1'b0;
        finish_all();
        phase("stream done");
        send(stimulus.clear_word(24'hFFFFFF));
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        traffic(200);
        finish_all();
        probe_list = stimulus.pool;
        probe("after the random stream");
    endtask

    // Blocks without gaps, every other one on new words of one bank of the
    // south row and the others spread over the banks of the north row, each
    // nearer than the last visit of its tile so that every tile writes back
    function int bank_rate_block(int bank, int index);
        int count;
        count = index / 2;
        if (index % 2 == 0)
            return stimulus.block_at(0, bank, (37 * count) % 256, (count / 256) % 2);
        return stimulus.block_at(1, count % 4, (37 * count + 128) % 256, (count / 256) % 2);
    endfunction

    task automatic bank_rate_stream(int bank, int blocks);
        bit [13:0] low;
        logic [255:0] word;
        for (int i = 0; i < blocks; i++) begin
            low = 14'h3FF0 - 14'(16 * (i / 512));
            word = stimulus.block_word(bank_rate_block(bank, i), 4'b1111);
            for (int q = 0; q < 4; q++)
                word = stimulus.with_tile(word, q, low, low + 14'd4);
            send(word);
        end
    endtask

    // Wait for the raster input to open after the clear walk
    task automatic wait_walk();
        while (edge_count <= last_clear_edge + CLEAR_WALK || !sample_raster_ready)
            step();
        run(4);
    endtask

    // Run a stream with pixel_ready high and count the edges that stopped it
    task automatic measure_stream(int blocks, output int first_stop, output int waits, output int sent [2]);
        int stalls;
        int start;
        stalls = raster_stalls;
        waits = ingress_waits;
        first_stop = -1;
        sent[0] = 0;
        sent[1] = 0;
        measuring = 1'b1;
        window_first = -1;
        window_last = -1;
        window_tiles = 0;
        window_words = 0;
        window_stalls = 0;
        start = edge_count;
        while (planned.size() > 0 || offering) begin
            step();
            if (first_stop < 0 && raster_stalls != stalls)
                first_stop = edge_count - release_edge;
            for (int channel = 0; channel < 2; channel++)
                sent[channel] += return_valid[channel];
            if (edge_count - start > 4 * blocks) begin
                fail($sformatf("stream of %0d blocks not accepted in %0d cycles", blocks, 4 * blocks));
                finish_run();
            end
        end
        measuring = 1'b0;
        finish_words(3000);
        waits = ingress_waits - waits;
    endtask

    task automatic test_bank_rate();
        localparam int Blocks = 2400;
        int bank;
        int first_stop;
        int waits;
        int sent [2];
        int full_before;

        phase("configure, clear");
        bank = 2;
        pixel_ready_percent = 100;
        raster_gap_percent = 0;
        depth.path_min = 4;
        depth.path_max = 4;
        depth.delay_min = 0;
        depth.delay_max = 0;
        depth.return_percent = 100;
        depth.near_percent = 0;
        depth.burst_off = 0;
        send(stimulus.depth_state_word(1'b1, 1'b0, 1'b1));
        send(stimulus.clear_word(24'hFFFFFF));
        finish_words(2000);
        wait_walk();

        // Every written tile returned as soon as a credit is held
        phase($sformatf("%0d blocks without gaps, every other one on new words of side 0 bank %0d, returns on both channels", Blocks, bank));
        full_before = ingress_full_cycles;
        bank_rate_stream(bank, Blocks);
        measure_stream(Blocks, first_stop, waits, sent);
        $display("bank rate with returns: %0d words in %0d cycles, issue stopped at %0d edges, the first at edge %0d after reset",
                 window_words, window_last - window_first + 1, window_stalls, first_stop);
        $display("bank rate with returns: %0d words lost the fixed latency of %0d, %0d and %0d returns sent, a channel held 4 returns for %0d cycles",
                 waits, latency, sent[0], sent[1], ingress_full_cycles - full_before);
        if (window_stalls != 0)
            fail($sformatf("issue stopped at %0d edges of the stream with returns, the first at edge %0d after reset", window_stalls, first_stop));
        if (window_words != Blocks || window_last - window_first + 1 != Blocks)
            fail($sformatf("%0d words accepted in %0d cycles, not one word in each of %0d cycles", window_words, window_last - window_first + 1, Blocks));
        if (waits != 0)
            fail($sformatf("%0d words lost the fixed latency of %0d", waits, latency));
        if (latency != 10)
            fail($sformatf("latency %0d, not 10", latency));
        if (sent[0] == 0 || sent[1] == 0)
            fail($sformatf("bench: returns sent %0d and %0d, not on both channels", sent[0], sent[1]));
        if (ingress_full_cycles == full_before)
            fail("bench: no return waited in a full ingress during the stream");
        finish_returns(3000);

        // Probe some of the written words and their returns
        for (int i = 0; i < 16; i++)
            unique_probe(bank_rate_block(bank, random.range(Blocks - 1024, Blocks - 1)));
        probe("after the stream with returns");

        // The same stream without returns must never stop issue
        phase("the same stream without returns");
        depth.mute = 1'b1;
        send(stimulus.clear_word(24'hFFFFFF));
        finish_words(2000);
        wait_walk();
        bank_rate_stream(bank, Blocks);
        measure_stream(Blocks, first_stop, waits, sent);
        $display("bank rate without returns: %0d words in %0d cycles, issue stopped at %0d edges, %0d words lost the fixed latency",
                 window_words, window_last - window_first + 1, window_stalls, waits);
        if (window_stalls != 0 || waits != 0)
            fail($sformatf("bench: the stream without returns stopped issue at %0d edges", window_stalls));
        depth.mute = 1'b0;
    endtask

    //------------------------------------------------------------------

    initial begin
        // Gate-level runs start with every variable at ones, so stop the
        // cycle processes before the clock moves
        running = 1'b0;
        period = 1.0;
        if (!$value$plusargs("period_ns=%f", period))
            period = 1.0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("error_limit=%d", error_limit))
            error_limit = 20;
        if (!$value$plusargs("trace_from=%d", trace_from))
            trace_from = -1;
        if (!$value$plusargs("trace_to=%d", trace_to))
            trace_to = -1;

        // Set every bench variable here
        clk = 1'b0;
        rst_n = 1'b1;
        raster_valid = 1'b0;
        raster_data = '0;
        pixel_ready = 1'b0;
        depth0_valid = 1'b0;
        depth0_data = '0;
        depth1_valid = 1'b0;
        depth1_data = '0;
        scan_en = 1'b0;
        scan_in = '0;
        random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()) + 64'(test_name.getc(0)) * 64'd131 + 64'(test_name.getc(1)));
        model = new();
        depth = new(random, model);
        stimulus = new(random, model);
        edge_count = 0;
        release_edge = 0;
        judging = 1'b0;
        errors = 0;
        sample_raster_ready = 1'b0;
        sample_pixel_valid = 1'b0;
        sample_pixel_data = '0;
        sample_credit = '0;
        sample_alarm = 1'b0;
        planned.delete();
        offering = 1'b0;
        offer_word = '0;
        raster_gap_percent = 0;
        random_stream = 1'b0;
        stream_left = 0;
        pixel_ready_percent = 100;
        pixel_low_cycles = 0;
        pixel_high_cycles = 0;
        pixel_phase = 0;
        return_valid = '0;
        first_return_edge[0] = 0;
        first_return_edge[1] = 0;
        level_mode = 0;
        level_center = 0;
        for (int i = 0; i < 256; i++)
            level_history[i] = '0;
        droop_sensor_env::level = '0;
        alarm_skip_until = 8;
        pixel_waiting = 1'b0;
        pixel_waiting_data = '0;
        clears_accepted = 0;
        last_clear_edge = -1;
        clear_ready_reported = 1'b0;
        last_clear_pixel_edge = -1;
        first_ready_edge = -1;
        sensor_free_edge = 0;
        last_raster_edge = -1;
        returns_on_time = 1'b0;
        walk_open = 1'b0;
        walk_owed[0] = 0;
        walk_owed[1] = 0;
        walk_owed_start = 0;
        walk_clear_edge = -1;
        walk_credit_edge = -1;
        walk_ready_edge = -1;
        walk_checks = 0;
        latency = -1;
        latency_largest = 0;
        steady_from = -1;
        ingress_waits = 0;
        for (int i = 0; i < 4096; i++) begin
            ready_history[i] = 1'b0;
            transfer_history[i] = 1'b0;
        end
        measuring = 1'b0;
        window_first = -1;
        window_last = -1;
        window_tiles = 0;
        window_words = 0;
        window_stalls = 0;
        ingress_full_cycles = 0;
        raster_words = 0;
        pixel_words = 0;
        returns_sent = 0;
        raster_stalls = 0;
        credits_taken = 0;
        probe_list.delete();
        case (test_name)
            "workload":     edge_limit = 12000;
            "returns":      edge_limit = 14000;
            "epoch":        edge_limit = 16000;
            "fill":         edge_limit = 14000;
            "bank_rate":    edge_limit = 12000;
            default:        edge_limit = 12000;
        endcase

        fork
            forever #(period / 2.0) clk = ~clk;
        join_none

        // Power-up reset, judged from its second edge
        $display("PHASE %s: power-up reset, seed %0d, period %0.3f ns", test_name, seed, period);
        #(period / 4.0);
        reset_assert();
        alarm_skip_until = 8;
        running = 1'b1;
        @(negedge clk);
        run(2);
        judging = 1'b1;
        run(8);
        reset_release();
        run(20);

        case (test_name)
            "workload":     test_workload();
            "backpressure": test_backpressure();
            "returns":      test_returns();
            "clear":        test_clear();
            "config":       test_config();
            "fill":         test_fill();
            "reset":        test_reset();
            "epoch":        test_epoch();
            "sensor":       test_sensor();
            "random":       test_random();
            "bank_rate":    test_bank_rate();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        finish_all();
        if (model.expected.size() != 0)
            fail($sformatf("%0d words never left", model.expected.size()));
        run(20);
        finish_run();
    end

endmodule
