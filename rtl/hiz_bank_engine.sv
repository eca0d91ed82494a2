// Bank port and update engine
module hiz_bank_engine #(
    parameter int          ENTRIES = 40,
    parameter logic [1:0]  BANK = 2'd0
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,

    input  logic                      query_read,
    input  logic [7:0]                query_row,
    input  logic                      walk_write,
    input  logic [7:0]                walk_row,
    input  logic [63:0]               walk_data,
    output logic [63:0]               read_data,

    input  logic [ENTRIES-1:0][1:0]   entry_state,
    input  logic [ENTRIES-1:0][9:0]   entry_word,
    input  logic [ENTRIES-1:0][57:0]  entry_data,

    input  logic                      flush,
    input  logic                      wb_valid,
    input  logic [9:0]                wb_word,
    input  logic                      ret_valid,
    input  logic [9:0]                ret_word,
    input  logic [ENTRIES-1:0]        wb_entries,
    input  logic [ENTRIES-1:0]        ret_entries,

    output logic [ENTRIES-1:0]        op_select,
    output logic                      read_go,
    output logic                      write_free,
    output logic                      merged_go,
    output logic                      merged_free
);

    localparam logic [1:0] Partial = 2'd1;
    localparam logic [1:0] Full = 2'd3;

    logic               op_valid;
    logic               op_write;
    logic               inflight_valid;
    logic               merged_valid;
    logic               op_go;
    logic               write_go;
    logic               bank_free;

    // Find the entries waiting for this bank
    logic [ENTRIES-1:0] partial;
    logic [ENTRIES-1:0] full;
    logic [ENTRIES-1:0] waiting_full;
    logic [ENTRIES-1:0] waiting_partial;
    logic               pipe_idle;

    // Allow a new read only while no read is held or in flight, judged from registers
    // alone so that the bank arbitration stays off the pick path
    assign pipe_idle = !inflight_valid && !merged_valid && !(op_valid && !op_write);

    for (genvar i = 0; i < ENTRIES; i++) begin : g_waiting
        logic mine;
        logic held;

        assign mine = (entry_word[i][9:8] == BANK);
        assign held = op_select[i];
        assign partial[i] = mine && (entry_state[i] == Partial);
        assign full[i] = mine && (entry_state[i] == Full);
        assign waiting_full[i] = !held && full[i];
        assign waiting_partial[i] = !held && partial[i] && pipe_idle;
    end

    // Pick a write-back ahead of any return, so that returns use only the bank cycles
    // that write-backs leave. Each class is picked by round robin from above the last
    // pick, with all four picks made in parallel to keep the class choice off the chain.
    logic [ENTRIES-1:0] priority_mask;
    logic [ENTRIES-1:0] full_above;
    logic [ENTRIES-1:0] partial_above;
    logic [ENTRIES-1:0] full_low;
    logic [ENTRIES-1:0] full_low_above;
    logic [ENTRIES-1:0] full_high;
    logic [ENTRIES-1:0] full_high_above;
    logic [ENTRIES-1:0] partial_low;
    logic [ENTRIES-1:0] partial_low_above;
    logic [ENTRIES-1:0] partial_high;
    logic [ENTRIES-1:0] partial_high_above;
    logic [ENTRIES-1:0] pick;
    logic [ENTRIES-1:0] pick_above;
    logic               any_full;
    logic               pick_valid;
    logic               op_load;

    assign full_above = waiting_full & priority_mask;
    assign partial_above = waiting_partial & priority_mask;

    hiz_first_set #(.WIDTH(ENTRIES)) u_full_high (
        .request (full_above),
        .first   (full_high),
        .above   (full_high_above)
    );

    hiz_first_set #(.WIDTH(ENTRIES)) u_full_low (
        .request (waiting_full),
        .first   (full_low),
        .above   (full_low_above)
    );

    hiz_first_set #(.WIDTH(ENTRIES)) u_partial_high (
        .request (partial_above),
        .first   (partial_high),
        .above   (partial_high_above)
    );

    hiz_first_set #(.WIDTH(ENTRIES)) u_partial_low (
        .request (waiting_partial),
        .first   (partial_low),
        .above   (partial_low_above)
    );

    assign any_full = |waiting_full;
    assign pick_valid = any_full || (|waiting_partial);

    always_comb begin
        if (any_full) begin
            pick = (|full_above) ? full_high : full_low;
            pick_above = (|full_above) ? full_high_above : full_low_above;
        end else begin
            pick = (|partial_above) ? partial_high : partial_low;
            pick_above = (|partial_above) ? partial_high_above : partial_low_above;
        end
    end

    assign op_load = !op_valid || op_go;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            op_valid <= 1'b0;
            op_write <= 1'b0;
            op_select <= '0;
            priority_mask <= '0;
        end else if (op_load) begin
            op_valid <= pick_valid;
            op_write <= any_full;
            op_select <= pick;
            if (pick_valid) begin
                priority_mask <= pick_above;
            end
        end
    end

    // Read out the selected entry for a write or for the pending word of a read
    logic [7:0]  op_row;
    logic [57:0] op_data;
    logic        op_partial;

    always_comb begin
        op_row = '0;
        op_data = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            op_row = op_row | ({8{op_select[i]}} & entry_word[i][7:0]);
            op_data = op_data | ({58{op_select[i]}} & entry_data[i]);
        end
    end

    assign op_partial = |(op_select & partial);

    // Give the bank to a query or the walk first, then to a held write-back, then to a
    // merged word, then to a held read. A merged word waits behind write-backs, so that
    // a return takes at most its read cycle from them.
    assign bank_free = !query_read && !walk_write;
    assign merged_go = bank_free && merged_valid && !(op_valid && op_write);
    assign op_go = bank_free && op_valid && (op_write || !merged_valid);
    assign read_go = op_go && !op_write;
    assign write_go = op_go && op_write;

    // Note updates that reach the table at the coming edge
    function automatic logic update_hit(input logic [7:0] row);
        update_hit = (ret_valid && (ret_word == {BANK, row})) || (wb_valid && (wb_word == {BANK, row}));
    endfunction

    function automatic logic write_hit(input logic [7:0] row);
        write_hit = wb_valid && (wb_word == {BANK, row});
    endfunction

    function automatic logic return_hit(input logic [7:0] row);
        return_hit = ret_valid && (ret_word == {BANK, row});
    endfunction

    // Find updates to the held entry from the registered table compares, which keeps
    // the entry read-out off this path
    logic op_wb_hit;
    logic op_ret_hit;

    assign op_wb_hit = |(op_select & wb_entries);
    assign op_ret_hit = |(op_select & ret_entries);

    assign write_free = write_go && !op_wb_hit && !op_ret_hit;

    // Hold the pending word taken at the read, which a later return makes stale
    logic [7:0]  inflight_row;
    logic [57:0] inflight_pending;
    logic        inflight_stale;
    logic        inflight_clk;

    hiz_clock_gate u_gate_inflight (
        .clk       (clk),
        .enable    (read_go),
        .scan_en   (scan_en),
        .gated_clk (inflight_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            inflight_valid <= 1'b0;
        end else begin
            inflight_valid <= read_go && op_partial && !op_wb_hit;
        end
    end

    always_ff @(posedge inflight_clk) begin
        inflight_row <= op_row;
        inflight_pending <= op_data;
        inflight_stale <= op_ret_hit;
    end

    // Merge the read word with the pending word
    logic [57:0] sram_word;
    logic [57:0] read_merged;
    logic [5:0]  read_unused;

    assign sram_word = {read_data[60:32], read_data[28:0]};
    assign read_unused = {read_data[63:61], read_data[31:29]};

    hiz_word_min u_min_read (
        .a (sram_word),
        .b (inflight_pending),
        .y (read_merged)
    );

    // Hold the merged word for a free bank cycle, and drop it on a write-back to the word
    logic [7:0]  merged_row;
    logic [57:0] merged_data;
    logic        merged_stale;
    logic        merged_clk;

    hiz_clock_gate u_gate_merged (
        .clk       (clk),
        .enable    (inflight_valid),
        .scan_en   (scan_en),
        .gated_clk (merged_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            merged_valid <= 1'b0;
            merged_stale <= 1'b0;
        end else if (inflight_valid) begin
            merged_valid <= !write_hit(inflight_row);
            merged_stale <= inflight_stale || return_hit(inflight_row);
        end else begin
            merged_valid <= merged_valid && !merged_go && !write_hit(merged_row);
            merged_stale <= merged_stale || return_hit(merged_row);
        end
    end

    always_ff @(posedge merged_clk) begin
        merged_row <= inflight_row;
        merged_data <= read_merged;
    end

    assign merged_free = merged_go && !merged_stale && !update_hit(merged_row);

    // Drive the SRAM
    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_address;
    logic [57:0] ram_word;
    logic [63:0] ram_write_data;

    assign ram_enable = query_read || walk_write || merged_go || op_go;
    assign ram_write = walk_write || merged_go || write_go;

    always_comb begin
        if (query_read) begin
            ram_address = query_row;
        end else if (walk_write) begin
            ram_address = walk_row;
        end else if (merged_go) begin
            ram_address = merged_row;
        end else begin
            ram_address = op_row;
        end
    end

    assign ram_word = merged_go ? merged_data : op_data;
    assign ram_write_data = walk_write ? walk_data : {3'd0, ram_word[57:29], 3'd0, ram_word[28:0]};

    hiz_sram u_sram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (read_data)
    );

endmodule
