// Retry buffer that records the raw samples of one read gate and replays them.
module rdc_retry_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_rst_n,            // register reset, for the toggle receivers and sticky bits
    input  logic [5:0]  live_sample0,
    input  logic [5:0]  live_sample1,
    input  logic        live_gate,
    input  logic        gate_pin,             // read gate pin as sampled, whether the gate counts or not
    input  logic        adapt_live,           // loop tracking decision of the pair at edge 11
    input  logic        record_enable,
    input  logic        replay_toggle,
    input  logic        status_clear_toggle,
    input  logic [1:0]  status_clear_mask,    // bit 0 FULL, bit 1 REFUSED
    output logic [5:0]  replay_sample0,
    output logic [5:0]  replay_sample1,
    output logic        replay_valid,
    output logic        replay_adapt,
    output logic        replay_start,
    output logic        recording,
    output logic        replaying,
    output logic        full,
    output logic        refused,
    output logic [11:0] words,
    output logic [14:0] length
);

    localparam int SLOTS = 21;
    localparam int LAST_WORD = 2047;

    // REQUESTS FROM THE REGISTERS
    // The register reset returns both toggles to 0, so the receivers clear
    // with it and see no request. The core reset leaves them tracking.
    logic replay_seen_q;
    logic clear_seen_q;
    logic replay_request;
    logic clear_request;

    always_ff @(posedge clk) begin
        replay_seen_q <= replay_toggle & reg_rst_n;
        clear_seen_q <= status_clear_toggle & reg_rst_n;
    end

    assign replay_request = (replay_toggle ^ replay_seen_q) & reg_rst_n;
    assign clear_request = (status_clear_toggle ^ clear_seen_q) & reg_rst_n;

    // RECORD CONTROL
    logic       gate_q;
    logic       record_start;
    logic       record_pair;
    logic       record_finish;
    logic [4:0] slot_q;                       // next free sample slot of the word
    logic       word_complete;
    logic       partial_write;
    logic       write_word;
    logic       last_write;

    assign record_start = live_gate & ~gate_q & record_enable & ~replaying;
    assign record_pair = record_start | (recording & live_gate);
    assign record_finish = recording & ~live_gate;
    assign word_complete = record_pair & (slot_q >= 5'd19);
    assign partial_write = record_finish & (slot_q != 5'd0);
    assign write_word = word_complete | partial_write;
    assign last_write = word_complete & (words[10:0] == 11'(LAST_WORD));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gate_q <= 1'b0;
            recording <= 1'b0;
            words <= 12'd0;
            length <= 15'd0;
        end else begin
            gate_q <= live_gate;
            if (record_start) begin
                recording <= 1'b1;
                words <= 12'd0;
                length <= 15'd1;
            end else begin
                if (record_finish | last_write) begin
                    recording <= 1'b0;
                end
                if (write_word) begin
                    words <= words + 12'd1;
                end
                if (record_pair) begin
                    length <= length + 15'd1;
                end
            end
        end
    end

    // WORD ASSEMBLY
    // Slot 20 is filled only by the pair that completes a word, so it is
    // never held here.
    logic [19:0][5:0] assembly_q;
    logic [SLOTS-1:0][5:0] write_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_q <= 5'd0;
            assembly_q <= '0;
        end else if (word_complete) begin
            assembly_q <= '0;
            if (slot_q == 5'd20) begin
                assembly_q[0] <= live_sample1;
                slot_q <= 5'd1;
            end else begin
                slot_q <= 5'd0;
            end
        end else if (record_pair) begin
            assembly_q[slot_q] <= live_sample0;
            assembly_q[slot_q + 5'd1] <= live_sample1;
            slot_q <= slot_q + 5'd2;
        end else if (record_finish) begin
            assembly_q <= '0;
            slot_q <= 5'd0;
        end
    end

    always_comb begin
        write_data[19:0] = assembly_q;
        write_data[20] = 6'd0;
        if (word_complete) begin
            if (slot_q == 5'd19) begin
                write_data[19] = live_sample0;
                write_data[20] = live_sample1;
            end else begin
                write_data[20] = live_sample0;
            end
        end
    end

    // REPLAY CONTROL
    // After the request two words are read into the buffer, and the first
    // pair leaves five cycles after the request is seen. Every wrap of the
    // unpacker moves the next word up and reads one more.
    logic        replay_accept;
    logic        running_q;                   // pairs are leaving
    logic [1:0]  start_step_q;
    logic        starting;
    logic [14:0] pairs_left_q;
    logic [11:0] read_word_q;                 // next word to read
    logic        read_more;
    logic        read_issue;
    logic [4:0]  unpack_slot_q;
    logic        unpack_wrap;
    logic        buffer_shift;

    assign replay_accept = replay_request & ~gate_pin & ~recording & ~replaying & (length != 15'd0);
    assign replay_start = replay_accept;
    assign starting = replaying & ~running_q & ~replay_valid;
    assign read_more = read_word_q < words;
    assign unpack_wrap = running_q & (unpack_slot_q >= 5'd19);
    assign read_issue = read_more & ((starting & ~start_step_q[1]) | unpack_wrap);
    assign buffer_shift = (starting & (start_step_q == 2'd3)) | unpack_wrap;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            replaying <= 1'b0;
            running_q <= 1'b0;
            start_step_q <= 2'd0;
            unpack_slot_q <= 5'd0;
        end else begin
            if (replay_accept) begin
                replaying <= 1'b1;
                start_step_q <= 2'd0;
            end else if (replaying & ~running_q & replay_valid) begin
                replaying <= 1'b0;
            end
            if (starting) begin
                start_step_q <= start_step_q + 2'd1;
            end
            if (buffer_shift & starting) begin
                running_q <= 1'b1;
                unpack_slot_q <= 5'd0;
            end else if (running_q) begin
                if (pairs_left_q == 15'd1) begin
                    running_q <= 1'b0;
                end
                if (unpack_slot_q == 5'd19) begin
                    unpack_slot_q <= 5'd0;
                end else if (unpack_slot_q == 5'd20) begin
                    unpack_slot_q <= 5'd1;
                end else begin
                    unpack_slot_q <= unpack_slot_q + 5'd2;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (replay_accept) begin
            pairs_left_q <= length;
            read_word_q <= 12'd0;
        end else begin
            if (running_q) begin
                pairs_left_q <= pairs_left_q - 15'd1;
            end
            if (read_issue) begin
                read_word_q <= read_word_q + 12'd1;
            end
        end
    end

    // TRACKING POINT
    // The loop decides tracking for a pair ten edges after the pair is
    // recorded, so that pair's index is the length less ten. Tail pairs of an
    // earlier gate reach the loop while the length is still below ten.
    localparam int TRACK_DELAY = 10;

    logic        tracked_q;
    logic [14:0] track_q;
    logic [14:0] adapt_wait_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tracked_q <= 1'b0;
            track_q <= 15'd0;
        end else if (record_start) begin
            tracked_q <= 1'b0;
        end else if (recording & adapt_live & ~tracked_q & (length >= 15'(TRACK_DELAY))) begin
            tracked_q <= 1'b1;
            track_q <= length - 15'(TRACK_DELAY);
        end
    end

    // The replay adapts from the pair at the tracking point on, and not at
    // all when the live gate never reached tracking.
    always_ff @(posedge clk) begin
        if (replay_accept) begin
            adapt_wait_q <= track_q;
        end else if (running_q && adapt_wait_q != 15'd0) begin
            adapt_wait_q <= adapt_wait_q - 15'd1;
        end
    end

    // STICKY STATUS
    // A bit that is set and cleared in the same cycle stays set.
    always_ff @(posedge clk) begin
        if (!rst_n || !reg_rst_n) begin
            full <= 1'b0;
            refused <= 1'b0;
        end else begin
            if (last_write) begin
                full <= 1'b1;
            end else if (clear_request & status_clear_mask[0]) begin
                full <= 1'b0;
            end
            if (replay_request & ~replay_accept) begin
                refused <= 1'b1;
            end else if (clear_request & status_clear_mask[1]) begin
                refused <= 1'b0;
            end
        end
    end

    // MEMORY COMMANDS
    // Each pair of macros has its own command registers, placed in the
    // channel between the two, so the half-cycle path into the wrappers'
    // falling-edge flops stays local. Recording and replay never overlap,
    // so at most one access is issued a cycle.
    logic         access;
    logic [10:0]  access_word;
    logic [7:0]   enable_q;
    logic [3:0]   write_q;
    logic [3:0][7:0] address_q;
    logic [3:0][127:0] pair_data_q;

    assign access = write_word | read_issue;
    assign access_word = write_word ? words[10:0] : read_word_q[10:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable_q <= 8'd0;
        end else begin
            for (int macro = 0; macro < 8; macro++) begin
                enable_q[macro] <= access & (access_word[10:8] == 3'(macro));
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int pair = 0; pair < 4; pair++) begin
            if (access & (access_word[10:9] == 2'(pair))) begin
                write_q[pair] <= write_word;
                address_q[pair] <= access_word[7:0];
                if (write_word) begin
                    pair_data_q[pair] <= {2'b00, write_data};
                end
            end
        end
    end

    // MACROS
    logic [7:0][127:0] macro_data;

    rdc_sram_256x128 u_sram_0 (
        .clk   (clk),
        .ce    (enable_q[0]),
        .we    (write_q[0]),
        .addr  (address_q[0]),
        .wdata (pair_data_q[0]),
        .rdata (macro_data[0])
    );

    rdc_sram_256x128 u_sram_1 (
        .clk   (clk),
        .ce    (enable_q[1]),
        .we    (write_q[0]),
        .addr  (address_q[0]),
        .wdata (pair_data_q[0]),
        .rdata (macro_data[1])
    );

    rdc_sram_256x128 u_sram_2 (
        .clk   (clk),
        .ce    (enable_q[2]),
        .we    (write_q[1]),
        .addr  (address_q[1]),
        .wdata (pair_data_q[1]),
        .rdata (macro_data[2])
    );

    rdc_sram_256x128 u_sram_3 (
        .clk   (clk),
        .ce    (enable_q[3]),
        .we    (write_q[1]),
        .addr  (address_q[1]),
        .wdata (pair_data_q[1]),
        .rdata (macro_data[3])
    );

    rdc_sram_256x128 u_sram_4 (
        .clk   (clk),
        .ce    (enable_q[4]),
        .we    (write_q[2]),
        .addr  (address_q[2]),
        .wdata (pair_data_q[2]),
        .rdata (macro_data[4])
    );

    rdc_sram_256x128 u_sram_5 (
        .clk   (clk),
        .ce    (enable_q[5]),
        .we    (write_q[2]),
        .addr  (address_q[2]),
        .wdata (pair_data_q[2]),
        .rdata (macro_data[5])
    );

    rdc_sram_256x128 u_sram_6 (
        .clk   (clk),
        .ce    (enable_q[6]),
        .we    (write_q[3]),
        .addr  (address_q[3]),
        .wdata (pair_data_q[3]),
        .rdata (macro_data[6])
    );

    rdc_sram_256x128 u_sram_7 (
        .clk   (clk),
        .ce    (enable_q[7]),
        .we    (write_q[3]),
        .addr  (address_q[3]),
        .wdata (pair_data_q[3]),
        .rdata (macro_data[7])
    );

    // READ DATA
    // The macro reads at the edge after the command and its output is taken
    // at the edge after that, selected by the command's delayed enables.
    logic [7:0]   read_select1_q;
    logic [7:0]   read_select2_q;
    logic         read_arrive1_q;
    logic         read_arrive2_q;
    logic [127:0] read_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_select1_q <= 8'd0;
            read_select2_q <= 8'd0;
            read_arrive1_q <= 1'b0;
            read_arrive2_q <= 1'b0;
        end else begin
            for (int macro = 0; macro < 8; macro++) begin
                read_select1_q[macro] <= read_issue & (read_word_q[10:8] == 3'(macro));
            end
            read_select2_q <= read_select1_q;
            read_arrive1_q <= read_issue;
            read_arrive2_q <= read_arrive1_q;
        end
    end

    always_comb begin
        read_data = '0;
        for (int macro = 0; macro < 8; macro++) begin
            read_data = read_data | (macro_data[macro] & {128{read_select2_q[macro]}});
        end
    end

    // READ-AHEAD BUFFER
    // Word A is being unpacked and word B is the next one. A pair that
    // starts in slot 20 takes its second sample from slot 0 of word B.
    logic [SLOTS-1:0][5:0] word_a_q;
    logic [SLOTS-1:0][5:0] word_b_q;
    logic [5:0] unpack_sample0;
    logic [5:0] unpack_sample1;

    always_ff @(posedge clk) begin
        if (read_arrive2_q) begin
            word_b_q <= read_data[125:0];
        end
        if (buffer_shift) begin
            word_a_q <= word_b_q;
        end
    end

    // The slot is a 5-bit count that stops at 20. A select for each slot,
    // in place of an indexed read, leaves slots 21 to 31 at zero rather than
    // out of range, so the netlist has no unspecified value to differ in.
    logic [SLOTS:0][5:0] unpack_window;

    assign unpack_window = {word_b_q[0], word_a_q};

    always_comb begin
        unpack_sample0 = 6'd0;
        unpack_sample1 = 6'd0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (unpack_slot_q == 5'(slot)) begin
                unpack_sample0 = unpack_window[slot];
                unpack_sample1 = unpack_window[slot + 1];
            end
        end
    end

    // The unpack select covers slots 0 to 20 only, so every bench run checks
    // that the slot never passes 20. The check waits for a known reset, since
    // a four-state power-up holds the reset at x for its first cycles.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) unpack_slot_q <= 5'd20)
        else $error("retry buffer unpack slot %0d passed 20", unpack_slot_q);

    // REPLAY OUTPUT
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            replay_sample0 <= 6'd0;
            replay_sample1 <= 6'd0;
            replay_valid <= 1'b0;
            replay_adapt <= 1'b0;
        end else begin
            replay_valid <= running_q;
            replay_adapt <= running_q & tracked_q & (adapt_wait_q == 15'd0);
            if (running_q) begin
                replay_sample0 <= unpack_sample0;
                replay_sample1 <= unpack_sample1;
            end else begin
                replay_sample0 <= 6'd0;
                replay_sample1 <= 6'd0;
            end
        end
    end

endmodule
