// Partition bank rate bench
`timescale 1ns/1ps

module bank_rate_tb #(
    parameter int UPDATE_ENTRIES = 48
);

    localparam int EdgeLimit = 40000;
    localparam int HoldLimit = 7;
    localparam int DirectedQueries = 1500;
    localparam int ReadyLimit = 2000;
    localparam bit [13:0] ClearValue = 14'h3FFF;
    localparam bit [13:0] QueryTop = 14'h2FF0;
    localparam bit [13:0] ReturnLow = 14'h3000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        query_valid = 1'b0;
    logic        query_op = 1'b0;
    logic [10:0] query_addr = '0;
    logic [13:0] query_tmin = '0;
    logic [13:0] query_tmax = '0;
    logic        query_we = 1'b0;
    logic        update_valid = 1'b0;
    logic [10:0] update_addr = '0;
    logic [13:0] update_zmin = '0;
    logic [13:0] update_zmax = '0;

    wire         verdict_valid;
    wire  [1:0]  verdict_code;
    wire         update_ready;
    wire         hold;
    wire         busy;
    wire         scan_out;

    always #0.5 clk = ~clk;

    hiz_partition #(.UPDATE_ENTRIES(UPDATE_ENTRIES)) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .query_valid   (query_valid),
        .query_op      (query_op),
        .query_addr    (query_addr),
        .query_tmin    (query_tmin),
        .query_tmax    (query_tmax),
        .query_we      (query_we),
        .verdict_valid (verdict_valid),
        .verdict_code  (verdict_code),
        .update_valid  (update_valid),
        .update_ready  (update_ready),
        .update_addr   (update_addr),
        .update_zmin   (update_zmin),
        .update_zmax   (update_zmax),
        .hold          (hold),
        .busy          (busy),
        .scan_en       (1'b0),
        .scan_in       (1'b0),
        .scan_out      (scan_out)
    );

    hiz_random random;
    string     test_name;
    int        seed;
    int        errors;
    int        edge_count;

    // Summary of every half word {bank, row, half}, LESS oriented
    bit [13:0] zmin [2048];
    bit [13:0] zmax [2048];
    bit        cleared [2048];
    int        visits [2048];
    int        bank_words [4];

    // Per edge: hold after the edge, verdict due from the query sampled there
    bit        hold_after [EdgeLimit];
    int        verdict_due [EdgeLimit];

    // Hold and ready
    int        first_hold_edge;
    int        hold_edges;
    int        ready_low_edges;
    int        least_available = 1000;
    int        blocked_queries;

    // Queries and verdicts
    int        queries;
    int        writebacks;
    int        verdicts_checked;
    int        last_query_edge;

    // Returns
    bit        return_done;
    int        returns_taken;
    int        return_banks [4];

    always @(posedge clk)
        edge_count++;

    //------------------------------------------------------------------
    // Reporting

    function void fail(string text);
        errors++;
        if (errors <= 30)
            $display("bank_rate_tb: ERROR edge %0d: %s", edge_count, text);
    endfunction

    function void phase(string text);
        $display("bank_rate_tb: %s: %s (edge %0d, %0d errors)", test_name, text, edge_count, errors);
    endfunction

    task automatic finish_run();
        if (errors == 0)
            $display("bank_rate_tb: PASS %s, UPDATE_ENTRIES %0d, seed %0d", test_name, UPDATE_ENTRIES, seed);
        else begin
            $display("bank_rate_tb: FAIL %s, UPDATE_ENTRIES %0d, seed %0d: %0d errors", test_name, UPDATE_ENTRIES, seed, errors);
            $fatal(1, "bank_rate_tb: %0d errors", errors);
        end
        $finish;
    endtask

    //------------------------------------------------------------------
    // Each cycle: at the falling edge, check what the last edge gave, then
    // drive the inputs for the coming edge

    task automatic next_cycle();
        int sampled;
        @(negedge clk);
        if (edge_count >= EdgeLimit - 8) begin
            fail($sformatf("watchdog: %0d edges", edge_count));
            finish_run();
        end

        // Hold and ready after the edge
        hold_after[edge_count] = hold;
        if (hold === 1'b1 && rst_n) begin
            if (first_hold_edge < 0)
                first_hold_edge = edge_count;
            hold_edges++;
        end
        else if (hold !== 1'b0 && rst_n)
            fail($sformatf("hold is %b", hold));
        if (update_ready !== 1'b1 && rst_n) begin
            ready_low_edges++;
            if ($signed(dut.u_table.available) < least_available)
                least_available = $signed(dut.u_table.available);
        end

        // Verdict of the query sampled four edges ago
        sampled = edge_count - 4;
        if (sampled >= 0 && rst_n) begin
            if (verdict_due[sampled] < 0) begin
                if (verdict_valid !== 1'b0)
                    fail($sformatf("verdict_valid %b with no query sampled at edge %0d", verdict_valid, sampled));
            end
            else begin
                verdict_checks(sampled);
            end
        end
    endtask

    function void verdict_checks(int sampled);
        verdicts_checked++;
        if (verdict_valid !== 1'b1)
            fail($sformatf("no verdict for the query sampled at edge %0d", sampled));
        else if (verdict_code !== 2'(verdict_due[sampled]))
            fail($sformatf("verdict %0d for the query sampled at edge %0d, expected %0d", verdict_code, sampled, verdict_due[sampled]));
    endfunction

    // A query at edge E only if hold was low after edge E-3, as the top issues
    function bit may_issue();
        int coming;
        coming = edge_count + 1;
        return coming < 3 || !hold_after[coming - 3];
    endfunction

    function int expected_verdict(int address, bit [13:0] tmin, bit [13:0] tmax);
        if (tmin > zmax[address])
            return 0;
        if (tmax < zmin[address])
            return cleared[address] ? 3 : 2;
        return 1;
    endfunction

    // Drive a query for the coming edge and apply its write-back to the summaries
    function void drive_query(int address, bit [13:0] tmin, bit [13:0] tmax, bit write);
        int verdict;
        verdict = expected_verdict(address, tmin, tmax);
        query_valid = 1'b1;
        query_op = 1'b0;
        query_addr = 11'(address);
        query_tmin = tmin;
        query_tmax = tmax;
        query_we = write;
        verdict_due[edge_count + 1] = verdict;
        queries++;
        last_query_edge = edge_count + 1;
        if (write && verdict != 0 && (cleared[address] || tmin < zmin[address])) begin
            zmin[address] = tmin;
            cleared[address] = 1'b0;
            writebacks++;
        end
        else if (write)
            fail($sformatf("bench: writing query to %03x changes nothing", address));
    endfunction

    function void drive_idle();
        query_valid = 1'b0;
        query_op = 1'b0;
        query_addr = 11'(random.next());
        query_tmin = 14'(random.next());
        query_tmax = 14'(random.next());
        query_we = 1'(random.next());
        verdict_due[edge_count + 1] = -1;
    endfunction

    // Writing query to the next new word of a bank, nearer at each visit of its half
    function void drive_new_word(int bank);
        int count;
        int address;
        bit [13:0] tmin;
        count = bank_words[bank];
        address = {bank[1:0], 8'((37 * count) % 256), 1'((count / 256) % 2)};
        bank_words[bank]++;
        tmin = QueryTop - 14'(16 * visits[address]) - 14'(random.range(0, 7));
        visits[address]++;
        drive_query(address, tmin, tmin + 14'(random.range(0, 3)), 1'b1);
    endfunction

    // Offer a return to a new random word after each transfer, and keep it until taken
    function void drive_return(int bank, bit offer);
        bit [13:0] low;
        if (return_done || (!update_valid && offer)) begin
            return_done = 1'b0;
            update_valid = offer;
            low = ReturnLow + 14'(random.range(0, 14'h0F00));
            update_addr = {bank[1:0], 8'(random.range(0, 255)), 1'(random.range(0, 1))};
            update_zmin = low;
            update_zmax = low + 14'(random.range(0, 14'h00FE));
        end
        if (update_valid && update_ready === 1'b1) begin
            returns_taken++;
            return_banks[update_addr[10:9]]++;
            if (update_zmin < zmin[update_addr])
                zmin[update_addr] = update_zmin;
            if (update_zmax < zmax[update_addr])
                zmax[update_addr] = update_zmax;
            return_done = 1'b1;
        end
    endfunction

    // Stop offering returns once the open one is taken
    task automatic close_returns();
        int start;
        start = edge_count;
        while (update_valid && !return_done) begin
            drive_idle();
            drive_return(0, 1'b0);
            next_cycle();
            if (edge_count - start > ReadyLimit) begin
                fail($sformatf("the last return was not taken in %0d edges", ReadyLimit));
                return;
            end
        end
        update_valid = 1'b0;
        return_done = 1'b0;
    endtask

    //------------------------------------------------------------------
    // Reset and clear

    task automatic reset_and_clear();
        phase("reset");
        rst_n = 1'b0;
        drive_idle();
        repeat (6)
            next_cycle();
        rst_n = 1'b1;
        repeat (4) begin
            drive_idle();
            next_cycle();
        end

        // Clear, then wait for the walk to end
        query_valid = 1'b1;
        query_op = 1'b1;
        query_tmin = ClearValue;
        query_tmax = ClearValue;
        query_we = 1'b0;
        verdict_due[edge_count + 1] = -1;
        next_cycle();
        drive_idle();
        next_cycle();
        while (busy !== 1'b0) begin
            drive_idle();
            next_cycle();
            if (edge_count > 400) begin
                fail("busy still high 400 edges after the clear");
                finish_run();
            end
        end
        for (int i = 0; i < 2048; i++) begin
            zmin[i] = ClearValue;
            zmax[i] = ClearValue;
            cleared[i] = 1'b1;
            visits[i] = 0;
        end
        repeat (4) begin
            drive_idle();
            next_cycle();
        end
        phase("clear walk done");
    endtask

    //------------------------------------------------------------------
    // Settle, then query every half of the banks without writing: above
    // zmax (cull, unless a return was lost), at zmin (test, unless an
    // update was lost) and below zmin (the cleared flag)

    task automatic settle_and_probe(bit [3:0] banks);
        int start;
        int address;
        int probes;
        bit [13:0] value;

        start = edge_count;
        close_returns();
        while (update_ready !== 1'b1) begin
            drive_idle();
            next_cycle();
            if (edge_count - start > ReadyLimit) begin
                fail($sformatf("update_ready still low %0d edges after the stream", ReadyLimit));
                return;
            end
        end
        phase($sformatf("update_ready high %0d edges after the stream", edge_count - last_query_edge));
        if (hold_after[edge_count] !== 1'b0)
            fail("hold high after the stream");
        repeat (200) begin
            drive_idle();
            next_cycle();
        end

        probes = 0;
        for (int bank = 0; bank < 4; bank++)
            if (banks[bank])
                for (int half_word = 0; half_word < 512; half_word++)
                    for (int kind = 0; kind < 3; kind++) begin
                        address = bank * 512 + half_word;
                        if (kind == 0 && zmax[address] == ClearValue)
                            continue;
                        if (kind == 2 && zmin[address] == 0)
                            continue;
                        case (kind)
                            0: value = zmax[address] + 14'd1;
                            1: value = zmin[address];
                            default: value = zmin[address] - 14'd1;
                        endcase
                        while (!may_issue()) begin
                            drive_idle();
                            next_cycle();
                        end
                        drive_query(address, value, value, 1'b0);
                        probes++;
                        next_cycle();
                    end
        repeat (8) begin
            drive_idle();
            next_cycle();
        end
        phase($sformatf("%0d probes of banks %b", probes, banks));
    endtask

    //------------------------------------------------------------------
    // Writing queries to new words of one bank in alternate cycles, with
    // returns to random words of that bank offered at every edge

    task automatic test_directed();
        int bank;
        int start;
        int next_edge;
        int issued;
        int returns_before;
        int edges_used;

        if (!$value$plusargs("bank=%d", bank))
            bank = 2;
        reset_and_clear();
        phase($sformatf("%0d writing queries to bank %0d in alternate cycles, returns to the same bank at every edge",
                        DirectedQueries, bank));
        start = edge_count + 1;
        next_edge = start;
        issued = 0;
        first_hold_edge = -1;
        hold_edges = 0;
        ready_low_edges = 0;
        returns_before = returns_taken;
        while (issued < DirectedQueries) begin
            if (edge_count + 1 >= next_edge && may_issue()) begin
                drive_new_word(bank);
                issued++;
                next_edge = edge_count + 3;
                if (issued % 500 == 0)
                    phase($sformatf("%0d queries, %0d returns taken", issued, returns_taken - returns_before));
            end
            else begin
                if (edge_count + 1 >= next_edge)
                    blocked_queries++;
                drive_idle();
            end
            drive_return(bank, 1'b1);
            next_cycle();
        end
        edges_used = last_query_edge - start + 2;

        $display("bank_rate_tb: FIGURE returns_taken %0d", returns_taken - returns_before);
        $display("bank_rate_tb: FIGURE first_hold_edge %0d", first_hold_edge < 0 ? -1 : first_hold_edge - start);
        $display("bank_rate_tb: FIGURE hold_edges %0d", hold_edges);
        $display("bank_rate_tb: FIGURE edges_used %0d", edges_used);
        $display("bank_rate_tb: FIGURE ready_low_edges %0d", ready_low_edges);
        if (first_hold_edge >= 0)
            fail($sformatf("hold rose %0d edges after the first query and was high after %0d edges", first_hold_edge - start, hold_edges));
        if (edges_used != 2 * DirectedQueries)
            fail($sformatf("%0d queries took %0d edges, not %0d", DirectedQueries, edges_used, 2 * DirectedQueries));
        if (ready_low_edges == 0)
            fail("bench: update_ready never fell, so the returns never reached the reserve");

        settle_and_probe(4'(1 << bank));
    endtask

    //------------------------------------------------------------------
    // Writing queries to new words on random banks, no bank at two
    // consecutive edges, with returns at every edge biased to the banks
    // that the queries use

    task automatic test_stress();
        int stream_edges;
        int start;
        int segment_end;
        int density;
        int set_size;
        int banks [4];
        int candidates [$];
        int last_bank;
        int last_edge;
        int pick;
        int swap;
        int return_bank;
        int returns_before;
        bit [3:0] used;

        if (!$value$plusargs("edges=%d", stream_edges))
            stream_edges = 4000;
        reset_and_clear();
        phase($sformatf("random writing queries for %0d edges, returns at every edge", stream_edges));
        start = edge_count + 1;
        segment_end = start;
        last_bank = -1;
        last_edge = -10;
        first_hold_edge = -1;
        hold_edges = 0;
        ready_low_edges = 0;
        used = '0;
        returns_before = returns_taken;
        banks = '{0, 1, 2, 3};
        density = 100;
        set_size = 4;
        while (edge_count + 1 < start + stream_edges) begin
            // Draw a segment: density and the banks in use
            if (edge_count + 1 >= segment_end) begin
                segment_end = edge_count + 1 + random.range(100, 400);
                density = random.chance(40) ? 100 : random.range(40, 100);
                set_size = random.range(2, 4);
                for (int i = 3; i > 0; i--) begin
                    pick = random.range(0, i);
                    swap = banks[i];
                    banks[i] = banks[pick];
                    banks[pick] = swap;
                end
            end

            // Query on a bank other than that of the last edge
            candidates.delete();
            for (int i = 0; i < set_size; i++)
                if (!(last_edge == edge_count && banks[i] == last_bank))
                    candidates.push_back(banks[i]);
            if (random.chance(density) && candidates.size() > 0) begin
                if (may_issue()) begin
                    pick = candidates[random.range(0, candidates.size() - 1)];
                    drive_new_word(pick);
                    used[pick] = 1'b1;
                    last_bank = pick;
                    last_edge = edge_count + 1;
                end
                else begin
                    blocked_queries++;
                    drive_idle();
                end
            end
            else
                drive_idle();

            // Returns mostly to the banks in use
            return_bank = random.chance(75) ? banks[random.range(0, set_size - 1)] : random.range(0, 3);
            drive_return(return_bank, 1'b1);
            next_cycle();
            if ((edge_count - start) % 1000 == 999)
                phase($sformatf("%0d queries, %0d returns taken, hold high after %0d edges", queries, returns_taken - returns_before, hold_edges));
        end

        $display("bank_rate_tb: FIGURE queries %0d in %0d edges, %0.2f per edge", queries, stream_edges, real'(queries) / stream_edges);
        $display("bank_rate_tb: FIGURE returns_taken %0d (banks %0d %0d %0d %0d)", returns_taken - returns_before,
                 return_banks[0], return_banks[1], return_banks[2], return_banks[3]);
        $display("bank_rate_tb: FIGURE first_hold_edge %0d", first_hold_edge < 0 ? -1 : first_hold_edge - start);
        $display("bank_rate_tb: FIGURE hold_edges %0d", hold_edges);
        $display("bank_rate_tb: FIGURE blocked_queries %0d", blocked_queries);
        $display("bank_rate_tb: FIGURE ready_low_edges %0d", ready_low_edges);
        $display("bank_rate_tb: FIGURE least_available %0d", least_available);
        if (first_hold_edge >= 0)
            fail($sformatf("hold rose %0d edges into the stream and was high after %0d edges", first_hold_edge - start, hold_edges));
        settle_and_probe(used);
    endtask

    //------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "directed";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random = new(64'(seed) * 64'd1000003 + 64'(UPDATE_ENTRIES));
        errors = 0;
        edge_count = 0;
        first_hold_edge = -1;
        hold_edges = 0;
        ready_low_edges = 0;
        blocked_queries = 0;
        queries = 0;
        writebacks = 0;
        verdicts_checked = 0;
        last_query_edge = -1;
        return_done = 1'b0;
        returns_taken = 0;
        for (int i = 0; i < 4; i++) begin
            bank_words[i] = 0;
            return_banks[i] = 0;
        end
        for (int i = 0; i < EdgeLimit; i++) begin
            hold_after[i] = 1'b0;
            verdict_due[i] = -1;
        end
        $display("bank_rate_tb: %s, UPDATE_ENTRIES %0d, seed %0d", test_name, UPDATE_ENTRIES, seed);

        case (test_name)
            "directed": test_directed();
            "stress":   test_stress();
            default:    fail($sformatf("unknown test %s", test_name));
        endcase

        $display("bank_rate_tb: FIGURE verdicts_checked %0d, write-backs %0d, edges %0d", verdicts_checked, writebacks, edge_count);
        if (verdicts_checked == 0)
            fail("bench: no verdict checked");
        finish_run();
    end

endmodule
