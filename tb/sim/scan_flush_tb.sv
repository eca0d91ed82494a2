// Scan flush testbench
`timescale 1ns/1ps

module scan_flush_tb;

`ifdef SCAN_TOP
    localparam int CHAINS = 8;
`else
    localparam int CHAINS = 1;
`endif
    localparam int PATTERN = 512;
    localparam int PERIOD = 100;

    logic              clk = 1'b0;
    logic              rst_n = 1'b1;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #(PERIOD / 2) clk = ~clk;

    // Shift mode with the reset held inactive, as the tester does
`ifdef SCAN_TOP
    hiz dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .raster_valid  (1'b0),
        .raster_data   (256'd0),
        .raster_ready  (),
        .pixel_valid   (),
        .pixel_data    (),
        .pixel_ready   (1'b0),
        .depth0_valid  (1'b0),
        .depth0_data   (66'd0),
        .depth0_credit (),
        .depth1_valid  (1'b0),
        .depth1_data   (66'd0),
        .depth1_credit (),
        .alarm_droop   (),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    initial droop_sensor_env::level = 6'd0;
`else
    hiz_partition dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .query_valid   (1'b0),
        .query_op      (1'b0),
        .query_addr    (11'd0),
        .query_tmin    (14'd0),
        .query_tmax    (14'd0),
        .query_we      (1'b0),
        .verdict_valid (),
        .verdict_code  (),
        .update_valid  (1'b0),
        .update_ready  (),
        .update_addr   (11'd0),
        .update_zmin   (14'd0),
        .update_zmax   (14'd0),
        .hold          (),
        .busy          (),
        .scan_en       (scan_en),
        .scan_in       (scan_in[0]),
        .scan_out      (scan_out[0])
    );
`endif

    int                limit;
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] settled;
    logic [CHAINS-1:0] found;
    int                length [CHAINS];
    int                errors [CHAINS];
    logic              pattern [CHAINS][PATTERN];
    logic [15:0]       lfsr;
    int                longest;
    int                failed;

    // Sample the chain outputs, then drive the next bits. A bit driven at
    // one falling edge is seen n falling edges later on a chain of n flops.
    task automatic step(input logic [CHAINS-1:0] bits);
        @(negedge clk);
        seen = scan_out;
        scan_in = bits;
    endtask

    task automatic shift_test();
        // Build a pattern for each chain: alternating bits, a walking one,
        // a walking zero and a pseudo-random tail seeded by the chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
            for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
                if (bit_index < 64)
                    pattern[chain][bit_index] = bit_index[0] ^ chain[0];
                else if (bit_index < 128)
                    pattern[chain][bit_index] = ((bit_index - 64) % (9 + chain)) == 0;
                else if (bit_index < 192)
                    pattern[chain][bit_index] = ((bit_index - 128) % (9 + chain)) != 0;
                else begin
                    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
                    pattern[chain][bit_index] = lfsr[0];
                end
            end
        end

        // Flush the chains with zeros
        $display("scan_flush_tb: %0d chains, flushing with zeros for %0d clocks", CHAINS, limit);
        for (int cycle = 0; cycle < limit; cycle++)
            step('0);
        settled = seen;
        for (int cycle = 0; cycle < 16; cycle++) begin
            step('0);
            if (seen !== settled) begin
                $display("scan_flush_tb: outputs %b do not settle under constant zeros", seen);
                failed++;
                return;
            end
        end
        if ($isunknown(settled)) begin
            $display("scan_flush_tb: outputs %b are unknown after the flush", settled);
            failed++;
            return;
        end

        // Count each chain by one bit sent into the zeros
        $display("scan_flush_tb: counting the chains with a single one");
        step('1);
        found = '0;
        for (int cycle = 1; cycle <= limit && found != '1; cycle++) begin
            step('0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (!found[chain] && seen[chain] !== settled[chain]) begin
                    found[chain] = 1'b1;
                    length[chain] = cycle;
                end
            end
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!found[chain]) begin
                $display("scan_flush_tb: chain %0d never passed the bit within %0d clocks", chain, limit);
                failed++;
                length[chain] = 0;
            end else if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        for (int cycle = 0; cycle < longest + 2; cycle++)
            step('0);

        // Shift the patterns and compare each output bit with its input
        $display("scan_flush_tb: shifting %0d pattern bits", PATTERN);
        for (int chain = 0; chain < CHAINS; chain++)
            errors[chain] = 0;
        for (int cycle = 0; cycle < PATTERN + longest + 1; cycle++) begin
            logic [CHAINS-1:0] bits;
            for (int chain = 0; chain < CHAINS; chain++)
                bits[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
            step(bits);
            for (int chain = 0; chain < CHAINS; chain++) begin
                logic expected;
                if (!found[chain])
                    continue;
                if (cycle >= length[chain] && cycle - length[chain] < PATTERN)
                    expected = pattern[chain][cycle - length[chain]] ^ settled[chain];
                else
                    expected = settled[chain];
                if (seen[chain] !== expected) begin
                    if (errors[chain] < 5)
                        $display("scan_flush_tb: chain %0d clock %0d shows %b, expected %b", chain, cycle, seen[chain], expected);
                    errors[chain]++;
                end
            end
        end

        // Report each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_flush_tb: chain %0d length %0d invert %0d errors %0d", chain, length[chain], settled[chain], errors[chain]);
            if (errors[chain] != 0)
                failed++;
        end
    endtask

    initial begin
        if (!$value$plusargs("limit=%d", limit)) limit = 8192;
        failed = 0;
        shift_test();
        if (failed != 0)
            $display("scan_flush_tb: FAIL %0d problems", failed);
        else
            $display("scan_flush_tb: PASS");
        $finish;
    end

endmodule
