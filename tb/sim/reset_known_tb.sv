// Reset from unknown state
`timescale 1ns/1ps

module reset_known_tb;

    import droop_sensor_env::*;

    localparam int PERIOD = 10;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         raster_valid = 1'b0;
    logic [255:0] raster_data = 'x;
    logic         pixel_ready = 1'b1;
    logic         depth0_valid = 1'b0;
    logic [65:0]  depth0_data = 'x;
    logic         depth1_valid = 1'b0;
    logic [65:0]  depth1_data = 'x;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = 'x;

    wire          raster_ready;
    wire          pixel_valid;
    wire  [263:0] pixel_data;
    wire          depth0_credit;
    wire          depth1_credit;
    wire          alarm_droop;
    wire  [7:0]   scan_out;

    always #(PERIOD / 2) clk = ~clk;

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

    int   reset_edges;
    int   after_edges;
    int   errors;
    int   credits [2];
    logic ready_seen;

    // Check one sample of the control outputs
    task automatic judge(input string when, input logic handshakes, input logic alarm);
        logic [3:0] handshake;
        handshake = {raster_ready, pixel_valid, depth0_credit, depth1_credit};
        if (handshakes && $isunknown(handshake)) begin
            if (errors < 20)
                $display("reset_known_tb: %s: raster_ready %b pixel_valid %b depth0_credit %b depth1_credit %b",
                         when, raster_ready, pixel_valid, depth0_credit, depth1_credit);
            errors++;
        end
        if (alarm && $isunknown(alarm_droop)) begin
            if (errors < 20)
                $display("reset_known_tb: %s: alarm_droop %b", when, alarm_droop);
            errors++;
        end
    endtask

    initial begin
        if (!$value$plusargs("reset_edges=%d", reset_edges)) reset_edges = 8;
        if (!$value$plusargs("after_edges=%d", after_edges)) after_edges = 40;
        level = 6'd0;
        errors = 0;
        credits[0] = 0;
        credits[1] = 0;
        ready_seen = 1'b0;

        // Hold the reset from time zero. The handshake outputs are gated by
        // the synchronizer, so they must be known before the first edge.
        $display("reset_known_tb: rst_n low for %0d edges from unknown state", reset_edges);
        #(PERIOD / 4);
        judge("before the first edge", 1'b1, 1'b0);
        if (raster_ready !== 1'b0 || pixel_valid !== 1'b0 || depth0_credit !== 1'b0 || depth1_credit !== 1'b0) begin
            $display("reset_known_tb: handshake outputs are not low in reset");
            errors++;
        end
        for (int edge_index = 1; edge_index <= reset_edges; edge_index++) begin
            @(negedge clk);
            judge($sformatf("reset edge %0d", edge_index), 1'b1, 1'b0);
        end

        // Release at a falling edge, then sample every cycle a quarter period
        // after the falling edge
        $display("reset_known_tb: alarm_droop %b after %0d reset edges", alarm_droop, reset_edges);
        rst_n = 1'b1;
        for (int edge_index = 1; edge_index <= after_edges; edge_index++) begin
            @(negedge clk);
            #(PERIOD / 4);
            judge($sformatf("edge %0d after release", edge_index), 1'b1, 1'b1);
            if (depth0_credit === 1'b1)
                credits[0]++;
            if (depth1_credit === 1'b1)
                credits[1]++;
            if (raster_ready === 1'b1)
                ready_seen = 1'b1;
            if ($isunknown(pixel_data) && pixel_valid === 1'b1) begin
                $display("reset_known_tb: pixel_data unknown while pixel_valid is high at edge %0d", edge_index);
                errors++;
            end
        end

        // Expect the idle unit to have come out of reset
        $display("reset_known_tb: raster_ready seen %0d, credits %0d and %0d, scan_out %b",
                 ready_seen, credits[0], credits[1], scan_out);
        if (!ready_seen || credits[0] != 4 || credits[1] != 4) begin
            $display("reset_known_tb: the unit did not leave reset as specified (raster_ready and four credits on each channel)");
            errors++;
        end
        if (errors != 0)
            $display("reset_known_tb: FAIL %0d unknown or wrong samples", errors);
        else
            $display("reset_known_tb: PASS control outputs known for %0d edges after release", after_edges);
        $finish;
    end

endmodule
