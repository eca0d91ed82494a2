// Update table
module hiz_update_table #(
    parameter int ENTRIES = 40
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,

    input  logic                       update_valid,
    input  logic [10:0]                update_addr,
    input  logic [13:0]                update_zmin,
    input  logic [13:0]                update_zmax,
    output logic                       update_ready,
    output logic                       hold,

    input  logic [9:0]                 lookup_word,
    output logic [57:0]                lookup_data,

    input  logic                       s2_active,
    input  logic [9:0]                 s2_word,
    input  logic                       wb_valid,
    input  logic [9:0]                 wb_word,
    input  logic [57:0]                wb_data,

    output logic                       ret_valid,
    output logic [9:0]                 ret_word,
    output logic [9:0]                 ret_next_word,
    output logic                       ret_half,
    output logic [13:0]                ret_zmin,
    output logic [13:0]                ret_zmax,
    output logic [57:0]                write_merged,

    input  logic                       empty,
    input  logic                       walking,

    output logic [ENTRIES-1:0][1:0]    entry_state,
    output logic [ENTRIES-1:0][9:0]    entry_word,
    output logic [ENTRIES-1:0][57:0]   entry_data,

    output logic [ENTRIES-1:0]         wb_entries,
    output logic [ENTRIES-1:0]         ret_entries,

    input  logic [3:0][ENTRIES-1:0]    op_select,
    input  logic [3:0]                 read_go,
    input  logic [3:0]                 write_free,
    input  logic [3:0]                 merged_go,
    input  logic [3:0]                 merged_free
);

    // Set hold at seven available entries, one per query that can still write back
    // after hold is computed. Stop taking returns four entries above that, because
    // write-backs can still outrun the engines by three entries after the last return.
    localparam int HoldLimit = 7;
    localparam int Reserve = HoldLimit + 4;
    localparam int CountWidth = $clog2(ENTRIES + 1) + 1;

    localparam logic [1:0] Free = 2'd0;
    localparam logic [57:0] Ones = '1;

    logic [ENTRIES-1:0] valid;
    logic [ENTRIES-1:0] free;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_valid
        assign valid[i] = (entry_state[i] != Free);
    end

    assign free = ~valid;

    // Look up the word of the query in S0
    logic [ENTRIES-1:0] lookup_match;
    logic [57:0]        lookup_inverse;

    always_comb begin
        lookup_inverse = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            lookup_match[i] = valid[i] && (entry_word[i] == lookup_word);
            lookup_inverse = lookup_inverse | ({58{lookup_match[i]}} & ~entry_data[i]);
        end
    end

    // Read out through inverted data so that a miss gives all ones
    assign lookup_data = ~lookup_inverse;

    // Return input stage
    logic        transfer;
    logic        discard;
    logic        ready_q;
    logic        incoming_valid;
    logic [10:0] incoming_addr;
    logic [13:0] incoming_zmin;
    logic [13:0] incoming_zmax;
    logic        incoming_clk;

    assign transfer = update_valid && ready_q;
    assign discard = empty || walking;

    hiz_clock_gate u_gate_incoming (
        .clk       (clk),
        .enable    (transfer),
        .scan_en   (scan_en),
        .gated_clk (incoming_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            incoming_valid <= 1'b0;
        end else begin
            incoming_valid <= transfer && !discard;
        end
    end

    always_ff @(posedge incoming_clk) begin
        incoming_addr <= update_addr;
        incoming_zmin <= update_zmin;
        incoming_zmax <= update_zmax;
    end

    // Compare the return with the table one cycle ahead of its write
    logic [ENTRIES-1:0] incoming_match;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_a_match
        assign incoming_match[i] = valid[i] && (entry_word[i] == incoming_addr[10:1]);
    end

    // Read out the half that the return merges into, a cycle ahead of its write
    logic [57:0] incoming_inverse;
    logic [57:0] incoming_entry;
    logic [28:0] incoming_old;

    always_comb begin
        incoming_inverse = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            incoming_inverse = incoming_inverse | ({58{incoming_match[i]}} & ~entry_data[i]);
        end
    end

    assign incoming_entry = ~incoming_inverse;
    assign incoming_old = incoming_addr[0] ? incoming_entry[57:29] : incoming_entry[28:0];

    // Return apply stage
    logic               applying_valid;
    logic [10:0]        applying_addr;
    logic [13:0]        applying_zmin;
    logic [13:0]        applying_zmax;
    logic [ENTRIES-1:0] applying_match;
    logic               applying_after_return;
    logic               applying_after_write;
    logic               applying_same_half;
    logic               applying_shared;
    logic [28:0]        applying_old;
    logic [28:0]        applying_old_return;
    logic [28:0]        applying_old_write;
    logic               applying_clk;
    logic [28:0]        ret_merged;

    hiz_clock_gate u_gate_applying (
        .clk       (clk),
        .enable    (incoming_valid),
        .scan_en   (scan_en),
        .gated_clk (applying_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            applying_valid <= 1'b0;
        end else begin
            applying_valid <= incoming_valid && !discard;
        end
    end

    always_ff @(posedge applying_clk) begin
        applying_addr <= incoming_addr;
        applying_zmin <= incoming_zmin;
        applying_zmax <= incoming_zmax;
        applying_match <= incoming_match;
        applying_after_return <= applying_valid && (applying_addr[10:1] == incoming_addr[10:1]);
        applying_after_write <= wb_valid && (wb_word == incoming_addr[10:1]);
        applying_same_half <= applying_addr[0] == incoming_addr[0];
        applying_shared <= s2_word == incoming_addr[10:1];
        applying_old <= incoming_old;
        applying_old_return <= ret_merged;
        applying_old_write <= incoming_addr[0] ? write_merged[57:29] : write_merged[28:0];
    end

    assign ret_valid = applying_valid;
    assign ret_word = applying_addr[10:1];
    assign ret_next_word = incoming_addr[10:1];
    assign ret_half = applying_addr[0];
    assign ret_zmin = applying_zmin;
    assign ret_zmax = applying_zmax;

    // Compare the query in S2 with the table one cycle ahead of its write-back
    logic [ENTRIES-1:0] s2_match;
    logic [ENTRIES-1:0] s3_match;
    logic               s3_after_return;
    logic               s3_after_write;
    logic               s3_clk;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_s2_match
        assign s2_match[i] = valid[i] && (entry_word[i] == s2_word);
    end

    hiz_clock_gate u_gate_s3 (
        .clk       (clk),
        .enable    (s2_active),
        .scan_en   (scan_en),
        .gated_clk (s3_clk)
    );

    always_ff @(posedge s3_clk) begin
        s3_match <= s2_match;
        s3_after_return <= applying_valid && (applying_addr[10:1] == s2_word);
        s3_after_write <= wb_valid && (wb_word == s2_word);
    end

    // Correct the early compares for the edge in between. Drop an entry freed at that
    // edge, and add the entry that a write to the same word took at that edge.
    logic [ENTRIES-1:0] ret_target_last;
    logic [ENTRIES-1:0] wb_target_last;
    logic [ENTRIES-1:0] ret_match;
    logic [ENTRIES-1:0] wb_match;

    assign ret_match = (applying_match & valid)
                     | (applying_after_return ? ret_target_last : '0)
                     | (applying_after_write ? wb_target_last : '0);
    assign wb_match = (s3_match & valid)
                    | (s3_after_return ? ret_target_last : '0)
                    | (s3_after_write ? wb_target_last : '0);

    // Tell the engines which held entries the writes reach. An entry that the engine
    // holds is never one just taken, so the registered compares are enough here.
    assign wb_entries = wb_valid ? s3_match : '0;
    assign ret_entries = applying_valid ? applying_match : '0;

    // Choose the target entries, a free one from each end on a miss
    logic [ENTRIES-1:0] free_low;
    logic [ENTRIES-1:0] free_reversed;
    logic [ENTRIES-1:0] free_high_reversed;
    logic [ENTRIES-1:0] free_high;
    logic [ENTRIES-1:0] low_above_unused;
    logic [ENTRIES-1:0] high_above_unused;
    logic               wb_hit;
    logic               ret_hit;
    logic               shared;
    logic               wb_alloc;
    logic               ret_alloc;
    logic [ENTRIES-1:0] wb_target;
    logic [ENTRIES-1:0] ret_target;

    hiz_first_set #(.WIDTH(ENTRIES)) u_free_low (
        .request (free),
        .first   (free_low),
        .above   (low_above_unused)
    );

    assign free_reversed = {<<{free}};

    hiz_first_set #(.WIDTH(ENTRIES)) u_free_high (
        .request (free_reversed),
        .first   (free_high_reversed),
        .above   (high_above_unused)
    );

    assign free_high = {<<{free_high_reversed}};

    assign wb_hit = (|(s3_match & valid)) || s3_after_return || s3_after_write;
    assign ret_hit = (|(applying_match & valid)) || applying_after_return || applying_after_write;
    assign shared = applying_shared && applying_valid && wb_valid;
    assign wb_alloc = wb_valid && !wb_hit;
    assign ret_alloc = applying_valid && !shared && !ret_hit;

    always_comb begin
        wb_target = '0;
        ret_target = '0;
        if (wb_valid) begin
            wb_target = wb_hit ? wb_match : free_low;
        end
        if (applying_valid) begin
            if (shared) begin
                ret_target = wb_target;
            end else begin
                ret_target = ret_hit ? ret_match : free_high;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ret_target_last <= '0;
            wb_target_last <= '0;
        end else begin
            ret_target_last <= ret_target;
            wb_target_last <= wb_target;
        end
    end

    // Merge the return with its entry, or with the write-back to the same word. Take
    // the entry half from the early read-out unless a write to the word at the edge in
    // between changed it. A read-out of an entry freed at that edge is harmless, because
    // its word is in the SRAM already.
    logic [28:0] ret_old;
    logic [57:0] ret_position;

    always_comb begin
        if (applying_after_write) begin
            ret_old = applying_old_write;
        end else if (applying_after_return && applying_same_half) begin
            ret_old = applying_old_return;
        end else begin
            ret_old = applying_old;
        end
    end

    assign ret_merged = {ret_old[28],
                         (ret_old[27:14] < applying_zmax) ? ret_old[27:14] : applying_zmax,
                         (ret_old[13:0] < applying_zmin) ? ret_old[13:0] : applying_zmin};

    assign ret_position = ret_half ? {1'b1, applying_zmax, applying_zmin, Ones[28:0]}
                                   : {Ones[28:0], 1'b1, applying_zmax, applying_zmin};

    hiz_word_min u_min_shared (
        .a (wb_data),
        .b (shared ? ret_position : Ones),
        .y (write_merged)
    );

    // Entries
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic entry_read_go;
        logic entry_write_free;

        assign entry_read_go = |(read_go & {op_select[3][i], op_select[2][i], op_select[1][i], op_select[0][i]});
        assign entry_write_free = |(write_free & {op_select[3][i], op_select[2][i], op_select[1][i], op_select[0][i]});

        hiz_update_entry u_entry (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .empty        (empty),
            .wb_target    (wb_target[i]),
            .ret_target   (ret_target[i]),
            .wb_word      (wb_word),
            .ret_word     (ret_word),
            .ret_half     (ret_half),
            .write_merged (write_merged),
            .ret_merged   (ret_merged),
            .read_go      (entry_read_go),
            .write_free   (entry_write_free),
            .merged_go    (merged_go),
            .merged_free  (merged_free),
            .state        (entry_state[i]),
            .word         (entry_word[i]),
            .data         (entry_data[i])
        );
    end

    // Count free entries
    logic [CountWidth-1:0] free_count;
    logic [2:0]            freed;
    logic [1:0]            taken;

    always_comb begin
        freed = '0;
        for (int b = 0; b < 4; b++) begin
            freed = freed + {2'd0, write_free[b] | merged_free[b]};
        end
    end

    assign taken = {1'b0, wb_alloc} + {1'b0, ret_alloc};

    always_ff @(posedge clk) begin
        if (!rst_n || empty) begin
            free_count <= CountWidth'(ENTRIES);
        end else begin
            free_count <= free_count + CountWidth'(freed) - CountWidth'(taken);
        end
    end

    // Count the returns already taken in but not yet written as used
    logic [1:0]            claimed;
    logic [CountWidth-1:0] available;

    assign claimed = {1'b0, incoming_valid} + {1'b0, applying_valid} + {1'b0, transfer};
    assign available = free_count - CountWidth'(claimed);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            hold <= $signed(available) <= $signed(CountWidth'(HoldLimit));
            ready_q <= walking || empty || ($signed(available) > $signed(CountWidth'(Reserve)));
        end
    end

    assign update_ready = ready_q;

    // Check that every write-back and return finds an entry
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(wb_alloc && !(|free)));
            assert (!(ret_alloc && !(|free)));
            assert (!(wb_alloc && ret_alloc && (free_low == free_high)));
        end
    end

endmodule
