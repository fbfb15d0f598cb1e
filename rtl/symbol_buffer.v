// Symbol buffer of one channel in clk_sys, built from BANKS SRAMs of 512
// words. The writer stores each word from the crossing, or drops and counts it
// when the buffer or its queue of four restart marks is full. The reader
// prefetches words for the packet unit from a speculative pointer, and words
// leave only when the packet unit commits their packet. A clk_sys reset
// rewinds the speculative pointer to the last commit.
module symbol_buffer #(
    parameter BANKS = 2
) (
    input             clk,
    input             rst_n,
    input             both_rst_n,
    input             in_valid,
    input      [32:0] in_data,
    output reg [4:0]  packet_words,
    output reg        packet_restart,
    output            word_valid,
    output reg [31:0] word_data,
    input             word_take,
    input             commit,
    output reg [15:0] drops
);

    localparam BANK_BITS = (BANKS == 4) ? 2 : 1;
    localparam ADDRESS_BITS = 9 + BANK_BITS;
    localparam POINTER_BITS = ADDRESS_BITS + 1;

    // Five slots cover the three read stages in flight plus the word being
    // handed over, so that the packet unit can take a word every cycle.
    localparam PREFETCH_SLOTS = 3'd5;

    reg  [POINTER_BITS-1:0] write_pointer;
    reg  [POINTER_BITS-1:0] commit_pointer;
    reg  [POINTER_BITS-1:0] read_pointer;
    reg  [POINTER_BITS-1:0] fetch_pointer;
    wire [POINTER_BITS-1:0] held_words;
    wire                    buffer_full;

    reg  [POINTER_BITS-1:0] mark_address [0:3];
    reg  [1:0]              mark_head;
    reg  [2:0]              mark_count;
    reg                     mark_pending;
    wire [1:0]              mark_tail;
    wire [1:0]              mark_next;
    wire                    need_mark;
    wire                    mark_push;
    wire                    mark_pop;
    wire                    store;
    wire                    drop;

    reg  [BANKS-1:0]        ram_write_enable;
    reg  [8:0]              ram_write_address;
    reg  [31:0]             ram_write_data;
    reg  [BANKS-1:0]        ram_read_enable;
    reg  [8:0]              ram_read_address;
    wire [32*BANKS-1:0]     bank_read_data;
    wire [BANK_BITS-1:0]    write_bank;
    wire [BANK_BITS-1:0]    fetch_bank;

    reg                     reader_running;
    wire                    issue;
    reg  [2:0]              credits_used;
    reg                     issued_valid;
    reg                     reading_valid;
    reg                     returned_valid;
    reg  [BANK_BITS-1:0]    issued_bank;
    reg  [BANK_BITS-1:0]    reading_bank;
    reg  [BANK_BITS-1:0]    returned_bank;
    reg  [31:0]             prefetch_word [0:4];
    reg  [2:0]              prefetch_head;
    reg  [2:0]              prefetch_tail;
    reg  [2:0]              prefetch_count;

    wire [POINTER_BITS-1:0] unread_words;
    wire [POINTER_BITS-1:0] capped_words;
    wire                    head_at_read;
    wire                    later_mark_exists;
    wire [POINTER_BITS-1:0] later_mark;
    wire [POINTER_BITS-1:0] mark_distance;
    wire                    cut_at_mark;

    // Store or drop
    assign held_words = write_pointer - commit_pointer;
    assign buffer_full = held_words[POINTER_BITS-1];
    assign need_mark = in_data[32] | mark_pending;
    assign store = in_valid & ~buffer_full & ~(need_mark & mark_count[2]);
    assign drop = in_valid & ~store;
    assign write_bank = write_pointer[ADDRESS_BITS-1:9];

    // Restart marks
    assign mark_tail = mark_head + mark_count[1:0];
    assign mark_next = mark_head + 2'd1;
    assign mark_push = store & need_mark;
    assign mark_pop = commit & (mark_count != 3'd0) & (mark_address[mark_head] == commit_pointer);

    always @(posedge clk) begin
        if (mark_push) begin
            mark_address[mark_tail] <= write_pointer;
        end
    end

    always @(posedge clk or negedge both_rst_n) begin
        if (!both_rst_n) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            commit_pointer <= {POINTER_BITS{1'b0}};
            mark_head <= 2'd0;
            mark_count <= 3'd0;
            mark_pending <= 1'b0;
            ram_write_enable <= {BANKS{1'b0}};
        end else begin
            if (store) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (commit) begin
                commit_pointer <= read_pointer;
            end
            if (mark_pop) begin
                mark_head <= mark_next;
            end
            mark_count <= mark_count + {2'd0, mark_push} - {2'd0, mark_pop};
            if (in_valid) begin
                mark_pending <= drop & need_mark;
            end
            ram_write_enable <= {{(BANKS-1){1'b0}}, store} << write_bank;
        end
    end

    always @(posedge clk) begin
        ram_write_address <= write_pointer[8:0];
        ram_write_data <= in_data[31:0];
    end

    // Drop counter
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drops <= 16'd0;
        end else if (drop & (drops != 16'hffff)) begin
            drops <= drops + 16'd1;
        end
    end

    // Banks
    genvar k;
    generate
        for (k = 0; k < BANKS; k = k + 1) begin : u_bank
            sram_512x32 u_ram (
                .clk(clk),
                .write_enable(ram_write_enable[k]),
                .write_address(ram_write_address),
                .write_data(ram_write_data),
                .read_enable(ram_read_enable[k]),
                .read_address(ram_read_address),
                .read_data(bank_read_data[32*k +: 32])
            );
        end
    endgenerate

    // Speculative and fetch pointers
    // The pointers are kept through a clk_sys reset. The read side rewinds
    // them to the last commit in every cycle until it runs again.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reader_running <= 1'b0;
        end else begin
            reader_running <= 1'b1;
        end
    end

    assign issue = reader_running & (fetch_pointer != write_pointer) & (credits_used != PREFETCH_SLOTS);
    assign fetch_bank = fetch_pointer[ADDRESS_BITS-1:9];

    always @(posedge clk or negedge both_rst_n) begin
        if (!both_rst_n) begin
            read_pointer <= {POINTER_BITS{1'b0}};
            fetch_pointer <= {POINTER_BITS{1'b0}};
        end else if (!reader_running) begin
            read_pointer <= commit_pointer;
            fetch_pointer <= commit_pointer;
        end else begin
            if (word_take) begin
                read_pointer <= read_pointer + 1'b1;
            end
            if (issue) begin
                fetch_pointer <= fetch_pointer + 1'b1;
            end
        end
    end

    // Read stages
    always @(posedge clk) begin
        ram_read_address <= fetch_pointer[8:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_read_enable <= {BANKS{1'b0}};
            issued_valid <= 1'b0;
            reading_valid <= 1'b0;
            returned_valid <= 1'b0;
            issued_bank <= {BANK_BITS{1'b0}};
            reading_bank <= {BANK_BITS{1'b0}};
            returned_bank <= {BANK_BITS{1'b0}};
            credits_used <= 3'd0;
        end else begin
            ram_read_enable <= {{(BANKS-1){1'b0}}, issue} << fetch_bank;
            issued_valid <= issue;
            reading_valid <= issued_valid;
            returned_valid <= reading_valid;
            issued_bank <= fetch_bank;
            reading_bank <= issued_bank;
            returned_bank <= reading_bank;
            credits_used <= credits_used + {2'd0, issue} - {2'd0, word_take};
        end
    end

    // Prefetch queue
    always @(posedge clk) begin
        if (returned_valid) begin
            prefetch_word[prefetch_tail] <= bank_read_data[32*returned_bank +: 32];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch_head <= 3'd0;
            prefetch_tail <= 3'd0;
            prefetch_count <= 3'd0;
        end else begin
            if (word_take) begin
                prefetch_head <= (prefetch_head == 3'd4) ? 3'd0 : prefetch_head + 3'd1;
            end
            if (returned_valid) begin
                prefetch_tail <= (prefetch_tail == 3'd4) ? 3'd0 : prefetch_tail + 3'd1;
            end
            prefetch_count <= prefetch_count + {2'd0, returned_valid} - {2'd0, word_take};
        end
    end

    assign word_valid = (prefetch_count != 3'd0);

    always @(*) begin
        case (prefetch_head)
            3'd1: word_data = prefetch_word[1];
            3'd2: word_data = prefetch_word[2];
            3'd3: word_data = prefetch_word[3];
            3'd4: word_data = prefetch_word[4];
            default: word_data = prefetch_word[0];
        endcase
    end

    // Next packet
    // A packet holds up to 16 words and ends before the next marked word.
    // These figures are registered, so the packet unit must let one cycle
    // pass after a commit before it reads them.
    assign unread_words = write_pointer - read_pointer;
    assign capped_words = (unread_words > 16) ? 16 : unread_words;
    assign head_at_read = (mark_count != 3'd0) & (mark_address[mark_head] == read_pointer);
    assign later_mark_exists = head_at_read ? (mark_count > 3'd1) : (mark_count != 3'd0);
    assign later_mark = head_at_read ? mark_address[mark_next] : mark_address[mark_head];
    assign mark_distance = later_mark - read_pointer;
    assign cut_at_mark = later_mark_exists & (mark_distance < capped_words);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_words <= 5'd0;
            packet_restart <= 1'b0;
        end else begin
            packet_words <= cut_at_mark ? mark_distance[4:0] : capped_words[4:0];
            packet_restart <= head_at_read;
        end
    end

endmodule
