// ------------------------------------------------------------------
// pna_readout_tb.sv  Readout, FIFO and host stream across resets
// ------------------------------------------------------------------

`timescale 1ps / 1ps

module pna_readout_tb #(
    parameter int ITERATIONS = 300,
    parameter int SEED       = 1,
    parameter int CLK_HALF   = 3333
);

    localparam logic [63:0] ABORT_WORD    = {8'hAB, 56'd0};
    localparam logic [7:0]  STATUS_TYPE   = 8'hC5;
    localparam logic [7:0]  BASE_REVISION = 8'h05;
    localparam time         HOST_HALF     = 5000;
    localparam time         MIN_RESET     = 40000;

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------

    logic clk            = 1'b0;
    logic host_clk       = 1'b0;
    logic rst_n_pin      = 1'b0;
    logic host_rst_n_pin = 1'b0;
    logic test_mode      = 1'b0;
    logic scan_en        = 1'b0;
    logic rst_n;
    logic host_rst_n;
    logic fifo_rst_n;
    logic host_fifo_rst_n;

    // Core half period in ps, +clk_half=PS in place of the parameter
    int clk_half = CLK_HALF;

    initial begin
        void'($value$plusargs("clk_half=%d", clk_half));
        if (clk_half <= 0) begin
            $fatal(1, "clk half period %0d ps", clk_half);
        end
        #(clk_half);
        forever #(clk_half) clk = ~clk;
    end

    // The host clock starts at a random phase
    initial begin
        #($urandom_range(9999, 1));
        forever #(HOST_HALF) host_clk = ~host_clk;
    end

    pna_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n_pin),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    pna_reset_sync u_host_reset_sync (
        .clk       (host_clk),
        .rst_n_in  (host_rst_n_pin),
        .test_mode (test_mode),
        .rst_n_out (host_rst_n)
    );

    pna_reset_sync u_fifo_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n_pin | host_rst_n_pin),
        .test_mode (test_mode),
        .rst_n_out (fifo_rst_n)
    );

    pna_reset_sync u_host_fifo_reset_sync (
        .clk       (host_clk),
        .rst_n_in  (rst_n_pin | host_rst_n_pin),
        .test_mode (test_mode),
        .rst_n_out (host_fifo_rst_n)
    );

    // ------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------

    logic        rec_push;
    logic [63:0] rec_word [5];
    logic        record_dropped;
    logic        cfg_status_req;
    logic [7:0]  metal_revision = 8'h00;
    logic [63:0] stat_word [7];
    logic        spec_valid;
    logic [63:0] spec_word;
    logic        spec_last;
    logic        spec_ready;
    logic        drain_abort;
    logic        host_reset_seen;
    logic        fifo_push;
    logic [63:0] fifo_word;
    logic        fifo_last;
    logic        fifo_full;
    logic [4:0]  fifo_level;
    logic        fifo_flush;
    logic        rd_valid;
    logic [63:0] rd_word;
    logic        rd_last;
    logic        rd_pop;
    logic        flush_host;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        m_axis_tuser;
    logic        m_axis_tready = 1'b0;

    pna_readout u_readout (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .rec_push        (rec_push),
        .rec_word0       (rec_word[0]),
        .rec_word1       (rec_word[1]),
        .rec_word2       (rec_word[2]),
        .rec_word3       (rec_word[3]),
        .rec_word4       (rec_word[4]),
        .record_dropped  (record_dropped),
        .cfg_status_req  (cfg_status_req),
        .metal_revision  (metal_revision),
        .stat_word1      (stat_word[1]),
        .stat_word2      (stat_word[2]),
        .stat_word3      (stat_word[3]),
        .stat_word4      (stat_word[4]),
        .stat_word5      (stat_word[5]),
        .stat_word6      (stat_word[6]),
        .spec_valid      (spec_valid),
        .spec_word       (spec_word),
        .spec_last       (spec_last),
        .spec_ready      (spec_ready),
        .drain_abort     (drain_abort),
        .host_reset_seen (host_reset_seen),
        .fifo_push       (fifo_push),
        .fifo_word       (fifo_word),
        .fifo_last       (fifo_last),
        .fifo_full       (fifo_full),
        .fifo_level      (fifo_level),
        .fifo_flush      (fifo_flush)
    );

    pna_async_fifo u_fifo (
        .clk             (clk),
        .rst_n           (rst_n),
        .fifo_rst_n      (fifo_rst_n),
        .scan_en         (scan_en),
        .push            (fifo_push),
        .word            (fifo_word),
        .last            (fifo_last),
        .full            (fifo_full),
        .level           (fifo_level),
        .flush_clk       (fifo_flush),
        .host_clk        (host_clk),
        .host_rst_n      (host_rst_n),
        .host_fifo_rst_n (host_fifo_rst_n),
        .pop             (rd_pop),
        .rd_valid        (rd_valid),
        .rd_word         (rd_word),
        .rd_last         (rd_last),
        .flush_host      (flush_host)
    );

    pna_readout_host u_host (
        .host_clk      (host_clk),
        .host_rst_n    (host_rst_n),
        .scan_en       (scan_en),
        .rd_valid      (rd_valid),
        .rd_word       (rd_word),
        .rd_last       (rd_last),
        .flush_host    (flush_host),
        .rd_pop        (rd_pop),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tready (m_axis_tready)
    );

    // ------------------------------------------------------------------
    // Failure count
    // ------------------------------------------------------------------

    int errors = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t ps: %s", $time, text);
        end
    endtask

    // ------------------------------------------------------------------
    // Sources in clk's domain
    // ------------------------------------------------------------------

    bit        sources_on   = 1'b0;
    bit        directed_record   = 1'b0;
    bit        directed_status   = 1'b0;
    bit        directed_spectrum = 1'b0;
    int        record_rate  = 20;
    int        status_rate  = 200;
    int        spectrum_gap = 50;
    int        record_count = 0;
    longint    serial       = 0;
    longint    spectrum_serial = 64'h4000_0000;
    longint    clk_cycles   = 0;

    // Records and status requests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_push       <= 1'b0;
            cfg_status_req <= 1'b0;
            for (int i = 0; i < 5; i++) begin
                rec_word[i] <= '0;
            end
        end else begin
            rec_push       <= 1'b0;
            cfg_status_req <= 1'b0;
            if ((sources_on && $urandom_range(999) < record_rate) || directed_record) begin
                rec_push    <= 1'b1;
                rec_word[0] <= {8'hB7, 4'd0, 4'($urandom), 24'($urandom), 16'(record_count), 8'd0};
                rec_word[1] <= {32'(signed'(28'($urandom))), 32'(serial)};
                rec_word[2] <= {16'hE2E2, 16'($urandom), 16'd0, 16'(serial)};
                rec_word[3] <= {18'd0, 22'($urandom), 24'(serial + 1)};
                rec_word[4] <= {32'd0, 32'(serial + 2)};
                record_count++;
                serial += 3;
            end
            if ((sources_on && $urandom_range(9999) < status_rate) || directed_status) begin
                cfg_status_req <= 1'b1;
            end
        end
    end

    // Status words change every cycle in the bits that the registers implement, and word 6 carries the cycle
    localparam logic [63:0] STATUS_MASK [7] = '{64'd0, 64'h0000_00FF_0000_0003, 64'h0000_FFFF_0000_1F0F,
                                                64'h0000_7FFF_0000_01FF, 64'hFFFF_FFFF_FFFF_003F,
                                                64'h0000_0000_0000_FFFF, 64'hFFFF_FFFF_FFFF_FFFF};

    function automatic logic [63:0] status_at(input int index, input logic [31:0] cycle);
        return {cycle ^ (32'(index) * 32'h9E37_79B9), cycle} & STATUS_MASK[index];
    endfunction

    always_ff @(posedge clk) begin
        clk_cycles <= clk_cycles + 1;
    end

    always_comb begin
        stat_word[0] = {STATUS_TYPE, 40'd0, BASE_REVISION, metal_revision};
        for (int i = 1; i < 7; i++) begin
            stat_word[i] = status_at(i, 32'(clk_cycles));
        end
    end

    // Spectrum drain, standing in for the power accumulator
    int        drain_word;
    bit        draining;
    int        drain_wait;
    longint    drain_serial;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            draining   <= 1'b0;
            drain_word <= 0;
            drain_wait <= 0;
            spec_valid <= 1'b0;
            spec_word  <= '0;
            spec_last  <= 1'b0;
        end else if (draining) begin
            if (drain_abort) begin
                draining   <= 1'b0;
                spec_valid <= 1'b0;
            end else if (spec_valid && spec_ready) begin
                if (spec_last) begin
                    draining   <= 1'b0;
                    spec_valid <= 1'b0;
                end else begin
                    spec_valid <= $urandom_range(3) != 0;
                    spec_word  <= {8'h00, 8'(drain_word), 16'h0F0F, 32'(drain_serial + 64'(drain_word) + 1)};
                    spec_last  <= drain_word == 256;
                    drain_word <= drain_word + 1;
                end
            end else if (!spec_valid) begin
                spec_valid <= 1'b1;
                spec_word  <= {8'h00, 8'(drain_word - 1), 16'h0F0F, 32'(drain_serial + 64'(drain_word))};
                spec_last  <= drain_word == 257;
            end
        end else if ((sources_on && drain_wait >= spectrum_gap) || directed_spectrum) begin
            draining     <= 1'b1;
            drain_wait   <= 0;
            drain_word   <= 1;
            drain_serial    <= spectrum_serial;
            spectrum_serial <= spectrum_serial + 300;
            spec_valid      <= 1'b1;
            spec_word       <= {8'h5A, 8'd0, 16'(spectrum_serial), 32'hCAFE0000};
            spec_last    <= 1'b0;
        end else begin
            drain_wait <= drain_wait + 1;
        end
    end

    // ------------------------------------------------------------------
    // Reset bookkeeping
    // ------------------------------------------------------------------

    time last_clk_reset   = 0;
    time last_host_reset  = 0;
    int  resets_since_clear = 1;
    int  host_reset_notices = 0;

    always @(negedge rst_n_pin) begin
        last_clk_reset = $time;
        resets_since_clear++;
    end

    always @(negedge host_rst_n_pin) begin
        last_host_reset = $time;
        resets_since_clear++;
    end

    // A core reset just after a write edge can leave the word written at that edge corrupt. The simulator
    // cannot show that, so the word is spoiled here, and it must never reach the host.
    localparam time SPOIL_WINDOW = 1000;

    time        last_write_edge = 0;
    logic [3:0] last_write_slot;
    int         spoiled_words   = 0;

    always @(posedge clk) begin
        if (u_fifo.write_accept) begin
            last_write_edge = $time;
            last_write_slot = u_fifo.write_address[3:0];
        end
    end

    always @(negedge rst_n_pin) begin
        if ($time - last_write_edge < SPOIL_WINDOW) begin
            u_fifo.store[last_write_slot] = {1'b0, 64'hDEAD_0000_0000_0000 | 64'(spoiled_words)};
            spoiled_words++;
        end
    end

    // ------------------------------------------------------------------
    // Status contents
    // ------------------------------------------------------------------

    // Cycles of the requests that no record has answered yet, and the words of the record being pushed
    logic [31:0] request_cycles [$];
    logic [63:0] status_words   [7];
    int          status_checked = 0;

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            request_cycles.delete();
        end else if (cfg_status_req === 1'b1) begin
            request_cycles.push_back(32'(clk_cycles));
        end
    end

    // All six words must come from the one cycle named in word 6, at or after a request not yet answered
    task automatic check_status_word(input int position, input logic [63:0] word);
        logic [31:0] cycle;
        int          answered;
        if (position == 0) begin
            if (word !== stat_word[0]) begin
                fail($sformatf("status word 0 %016x, expected %016x", word, stat_word[0]));
            end
            return;
        end
        status_words[position] = word;
        if (position < 6) begin
            return;
        end
        cycle = word[31:0];
        for (int i = 1; i < 7; i++) begin
            if (status_words[i] !== status_at(i, cycle)) begin
                fail($sformatf("status word %0d %016x, expected %016x from cycle %0d", i, status_words[i],
                               status_at(i, cycle), cycle));
            end
        end
        answered = 0;
        while (request_cycles.size() != 0 && request_cycles[0] < cycle) begin
            void'(request_cycles.pop_front());
            answered++;
        end
        if (answered == 0) begin
            fail($sformatf("status record from cycle %0d answers no earlier request", cycle));
        end
        status_checked++;
    endtask

    // ------------------------------------------------------------------
    // Push side: packet structure, record queue and status contents
    // ------------------------------------------------------------------

    logic [63:0] pushed_word  [$];
    bit          pushed_last  [$];
    bit          pushed_first [$];
    time         pushed_time  [$];
    int          clear_marks  [$];

    int          push_position = 0;
    int          push_length   = 0;
    int          model_dropped = 0;
    bit          expect_drop   = 1'b0;
    int          drops_seen    = 0;
    int          abandons      = 0;
    int          records_sent  = 0;
    int          status_sent   = 0;
    int          spectra_sent  = 0;

    // Status records sent with each metal revision bit at 0 and at 1
    int          revision_bits_seen [8][2];

    typedef struct {
        logic [63:0] word [5];
    } record_t;

    record_t     model_queue [$];

    // Queue size as it stood before the current clk edge. The edge's pushes and pops change model_queue in
    // the block below, so other blocks of the same edge read this copy, whatever order the simulator runs them in.
    int          model_count   = 0;

    // The synchronized reset is unknown until the first clk edge, which counts as reset here
    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            push_position = 0;
            model_queue.delete();
            model_dropped = 0;
            expect_drop   = 1'b0;
        end else begin
            if (expect_drop !== record_dropped) begin
                fail($sformatf("record_dropped %0b, expected %0b", record_dropped, expect_drop));
            end
            expect_drop = 1'b0;

            if (spec_valid && spec_ready === 1'b1
                && !(u_fifo.write_accept === 1'b1 && fifo_word === spec_word && fifo_last === spec_last)) begin
                fail("spectrum word taken but not written");
            end

            if (u_fifo.write_accept) begin
                logic [7:0] kind;
                kind = fifo_word[63:56];
                if (push_position == 0) begin
                    case (kind)
                        8'h5A: push_length = 257;
                        8'hB7: push_length = 5;
                        8'hC5: push_length = 7;
                        default: begin
                            fail($sformatf("packet starts with type %02x", kind));
                            push_length = 1;
                        end
                    endcase
                    if (kind === 8'h5A) begin
                        spectra_sent++;
                    end
                    if (kind === 8'hC5) begin
                        status_sent++;
                    end
                end
                if (fifo_last !== (push_position == push_length - 1)) begin
                    fail($sformatf("tlast %0b pushed at word %0d of a %0d-word packet", fifo_last, push_position, push_length));
                end

                if (push_length == 5) begin
                    if (model_queue.size() == 0) begin
                        fail("record word pushed with no record queued");
                    end else if (push_position == 0) begin
                        logic [63:0] expected;
                        expected = model_queue[0].word[0];
                        expected[7:0]  = 8'(model_dropped);
                        expected[52]   = model_dropped != 0;
                        if (fifo_word !== expected) begin
                            fail($sformatf("record word 0 %016x, expected %016x", fifo_word, expected));
                        end
                        model_dropped = 0;
                    end else if (fifo_word !== model_queue[0].word[push_position]) begin
                        fail($sformatf("record word %0d %016x, expected %016x", push_position, fifo_word,
                                       model_queue[0].word[push_position]));
                    end
                end

                if (push_length == 7) begin
                    check_status_word(push_position, fifo_word);
                end
                if (push_length == 7 && push_position == 0) begin
                    for (int i = 0; i < 8; i++) begin
                        revision_bits_seen[i][metal_revision[i]]++;
                    end
                end

                pushed_word.push_back(fifo_word);
                pushed_last.push_back(fifo_last);
                pushed_first.push_back(push_position == 0);
                pushed_time.push_back($time);
                push_position = fifo_last ? 0 : push_position + 1;
            end

            // Drops are counted against the queue as it was before this edge
            if (rec_push) begin
                record_t entry;
                for (int i = 0; i < 5; i++) begin
                    entry.word[i] = rec_word[i];
                end
                if (model_queue.size() == 4) begin
                    expect_drop = 1'b1;
                    drops_seen++;
                    if (model_dropped < 255) begin
                        model_dropped++;
                    end
                end else begin
                    model_queue.push_back(entry);
                end
            end

            if (u_fifo.write_accept && fifo_last && push_length == 5) begin
                void'(model_queue.pop_front());
                records_sent++;
            end

            // A flush cuts the packet being pushed
            if (u_readout.abandon) begin
                abandons++;
                if (u_readout.packet === 2'd1) begin
                    void'(model_queue.pop_front());
                end
                push_position = 0;
            end

        end
        model_count <= model_queue.size();
    end

    // Clears happen in either domain's reset, so they are followed outside the core reset
    always @(posedge clk) begin
        if (u_fifo.write_clear) begin
            if (resets_since_clear == 0) begin
                fail("FIFO cleared without a reset");
            end
            resets_since_clear = 0;
            clear_marks.push_back(pushed_word.size());
        end
    end

    // Arbitration: records first, then a status record, then a spectrum
    logic was_idle;
    logic record_waiting;
    logic status_waiting;

    always @(posedge clk) begin
        was_idle       = rst_n === 1'b1 && u_readout.packet === 2'd0 && u_readout.abandon === 1'b0
                         && fifo_flush === 1'b0;
        record_waiting = u_readout.queue_count != 0;
        status_waiting = u_readout.status_pending;
        if (rst_n === 1'b1 && $isunknown({u_readout.packet, u_readout.abandon, record_waiting, status_waiting})) begin
            fail($sformatf("unknown arbitration state: packet %b abandon %b record waiting %b status waiting %b",
                           u_readout.packet, u_readout.abandon, record_waiting, status_waiting));
        end
        if (was_idle && record_waiting !== (model_count != 0)) begin
            fail("record queue count disagrees with the model");
        end
        #1;
        if (was_idle && rst_n === 1'b1) begin
            if (record_waiting && u_readout.packet !== 2'd1) begin
                fail("record waiting but another packet granted");
            end else if (!record_waiting && status_waiting && u_readout.packet !== 2'd2) begin
                fail("status record waiting but another packet granted");
            end
        end
    end

    // Outputs of clk's domain out of its reset, and the word of a push. The synchronized reset itself must be
    // known from the second clk edge on.
    int clk_edges = 0;

    always @(posedge clk) begin
        clk_edges++;
        if (clk_edges > 2 && $isunknown(rst_n)) begin
            fail("rst_n unknown");
        end
        if (rst_n === 1'b1) begin
            if ($isunknown({record_dropped, spec_ready, drain_abort, host_reset_seen, fifo_push, fifo_full, fifo_level,
                            fifo_flush, u_fifo.write_accept, u_fifo.write_clear})) begin
                fail($sformatf({"unknown clk output: record_dropped %b spec_ready %b drain_abort %b host_reset_seen %b ",
                                "fifo_push %b fifo_full %b fifo_level %b fifo_flush %b write_accept %b write_clear %b"},
                               record_dropped, spec_ready, drain_abort, host_reset_seen, fifo_push, fifo_full,
                               fifo_level, fifo_flush, u_fifo.write_accept, u_fifo.write_clear));
            end else if (fifo_push && $isunknown({fifo_word, fifo_last})) begin
                fail($sformatf("unknown word pushed: %016x last %b", fifo_word, fifo_last));
            end
        end
    end

    // Host reset notices reach clk's domain once for each host reset that the core sees
    always @(posedge clk) begin
        if (host_reset_seen) begin
            host_reset_notices++;
        end
    end

    // ------------------------------------------------------------------
    // Host side: stream checks
    // ------------------------------------------------------------------

    int          candidates [$];
    bit          in_packet         = 1'b0;
    int          packet_count      = 0;
    time         packet_start_time = 0;
    bit          need_abort        = 1'b1;
    time         held_load_time    = 0;
    int          delivered         = 0;
    int          aborts            = 0;
    int          flush_aborts      = 0;
    logic [63:0] held_data;
    logic        held_last;
    logic        held_user;
    logic        held_valid        = 1'b0;

    // Words at or below this index were flushed by a host reset
    int floor_index = -1;

    // Types of the packets that the host received, in order
    logic [7:0] delivered_types [$];

    task automatic deliver(input logic [63:0] data, input logic last, input logic user);
        int next [$];
        int lowest;
        delivered++;
        if (user) begin
            aborts++;
            if (data !== ABORT_WORD || last !== 1'b1) begin
                fail($sformatf("aborted-packet word %016x last %0b", data, last));
            end
            if (need_abort) begin
                need_abort = 1'b0;
            end else if (in_packet && last_clk_reset > packet_start_time) begin
                flush_aborts++;
            end else begin
                fail("aborted-packet word without a cut packet or a host reset");
            end
            in_packet = 1'b0;
            return;
        end

        if (need_abort) begin
            fail("first word after a host reset is not an aborted-packet word");
            need_abort = 1'b0;
        end

        // The word continues the stream, or starts the first packet written after a FIFO clear. Status
        // headers repeat, so every place that fits is kept until later words decide.
        lowest = candidates.size() == 0 ? floor_index : candidates.min()[0];
        foreach (candidates[i]) begin
            int index;
            index = candidates[i] + 1;
            if (index < pushed_word.size() && pushed_word[index] === data && pushed_last[index] === last) begin
                next.push_back(index);
            end
        end
        foreach (clear_marks[i]) begin
            int index;
            index = clear_marks[i];
            if (index > lowest && index < pushed_word.size() && pushed_word[index] === data
                && pushed_last[index] === last) begin
                next.push_back(index);
            end
        end
        next = next.unique();
        if (next.size() == 0) begin
            fail($sformatf("word %016x last %0b was never written at this place in the stream", data, last));
            return;
        end

        // Words written before a reset may reach the host only in the few cycles before it hears of the reset
        candidates.delete();
        foreach (next[i]) begin
            bit stale;
            stale = last_clk_reset != 0 && held_load_time > last_clk_reset + 5 * 2 * HOST_HALF
                    && next[i] < pushed_at_clk_reset;
            if (next[i] > floor_index && !stale) begin
                candidates.push_back(next[i]);
            end
        end
        if (candidates.size() == 0) begin
            fail($sformatf("word %016x was written before a reset that flushed it (index %0d, floor %0d, core mark %0d)",
                           data, next[0], floor_index, pushed_at_clk_reset));
            candidates = next;
        end

        if (!in_packet) begin
            if (!pushed_first[candidates[0]]) begin
                fail($sformatf("word %016x starts a packet on the host side but not on the write side", data));
            end
            in_packet         = 1'b1;
            packet_count      = 0;
            packet_start_time = pushed_time[candidates[0]];
            delivered_types.push_back(data[63:56]);
        end else if (pushed_first[candidates[0]]) begin
            fail($sformatf("packet header %016x inside an open packet", data));
        end
        packet_count++;
        if (last) begin
            in_packet = 1'b0;
        end
    endtask

    int pushed_at_clk_reset = 0;

    always @(negedge rst_n_pin) begin
        pushed_at_clk_reset = pushed_word.size();
    end

    always @(negedge host_rst_n_pin) begin
        floor_index          = pushed_word.size() - 1;
        candidates.delete();
        in_packet            = 1'b0;
        need_abort           = 1'b1;
        held_valid           = 1'b0;
    end

    // Outputs of host_clk's domain out of its reset, and the words offered
    int host_edges = 0;

    always @(posedge host_clk) begin
        host_edges++;
        if (host_edges > 2 && $isunknown(host_rst_n)) begin
            fail("host_rst_n unknown");
        end
        if (host_rst_n === 1'b1) begin
            if ($isunknown({rd_valid, rd_pop, flush_host, m_axis_tvalid})) begin
                fail($sformatf("unknown host_clk output: rd_valid %b rd_pop %b flush_host %b m_axis_tvalid %b", rd_valid,
                               rd_pop, flush_host, m_axis_tvalid));
            end else if (rd_valid && $isunknown({rd_word, rd_last})) begin
                fail($sformatf("unknown word read: %016x last %b", rd_word, rd_last));
            end else if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tlast, m_axis_tuser})) begin
                fail($sformatf("unknown word offered: %016x last %b user %b", m_axis_tdata, m_axis_tlast,
                               m_axis_tuser));
            end
        end
    end

    always @(posedge host_clk) begin
        if (host_rst_n_pin && host_rst_n) begin
            // A word offered stays unchanged until taken
            if (held_valid) begin
                if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tlast !== held_last
                    || m_axis_tuser !== held_user) begin
                    fail("offered word changed before it was taken");
                end
            end
            if (m_axis_tvalid && m_axis_tready) begin
                deliver(m_axis_tdata, m_axis_tlast, m_axis_tuser);
            end
            held_valid = m_axis_tvalid && !m_axis_tready;
            held_data  = m_axis_tdata;
            held_last  = m_axis_tlast;
            held_user  = m_axis_tuser;
            if (rd_pop || u_host.load_abort) begin
                held_load_time = $time;
            end
        end else begin
            held_valid = 1'b0;
        end
        m_axis_tready <= $urandom_range(99) < ready_rate;
    end

    int ready_rate = 100;

    // tvalid is low throughout a host reset
    always @(negedge host_rst_n_pin) begin
        #1;
        if (m_axis_tvalid !== 1'b0) begin
            fail($sformatf("m_axis_tvalid %b at the start of a host reset", m_axis_tvalid));
        end
    end

    always @(posedge host_clk) begin
        bit pin_low;
        pin_low = !host_rst_n_pin;
        #1;
        if (pin_low && m_axis_tvalid !== 1'b0) begin
            fail($sformatf("m_axis_tvalid %b during a host reset", m_axis_tvalid));
        end
    end

    // Outputs change only at a host clock edge or at a host reset
    time last_host_edge = 0;
    always @(posedge host_clk) begin
        last_host_edge = $time;
    end

    always @(m_axis_tdata or m_axis_tvalid or m_axis_tlast or m_axis_tuser) begin
        if ($time != last_host_edge && $time != last_host_reset) begin
            fail("m_axis output changed between host clock edges");
        end
    end

    // ------------------------------------------------------------------
    // Flush timing
    // ------------------------------------------------------------------

    int  write_flush_cycles = 0;
    int  write_flush_max    = 0;
    int  read_flush_cycles  = 0;
    int  read_flush_max     = 0;

    // Cycles from the last reset release until both sides run again
    time last_release       = 0;
    time release_to_run_max = 0;
    bit  release_pending    = 1'b0;

    always @(posedge rst_n_pin or posedge host_rst_n_pin) begin
        last_release    = $time;
        release_pending = 1'b1;
    end

    always @(posedge clk) begin
        if (release_pending && rst_n_pin && host_rst_n_pin && u_fifo.write_state === 2'b00
            && u_fifo.read_state === 2'b00) begin
            release_pending = 1'b0;
            if ($time - last_release > release_to_run_max) begin
                release_to_run_max = $time - last_release;
            end
        end
    end

    always @(posedge clk) begin
        if (u_fifo.write_state !== 2'b00) begin
            write_flush_cycles++;
            if (write_flush_cycles > write_flush_max) begin
                write_flush_max = write_flush_cycles;
            end
        end else begin
            write_flush_cycles = 0;
        end
    end

    always @(posedge host_clk) begin
        if (u_fifo.read_state !== 2'b00) begin
            read_flush_cycles++;
            if (read_flush_cycles > read_flush_max) begin
                read_flush_max = read_flush_cycles;
            end
        end else begin
            read_flush_cycles = 0;
        end
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    int kinds [6];

    task automatic pulse_reset(input int which, input time length);
        if (which == 0) begin
            rst_n_pin = 1'b0;
            #(length);
            rst_n_pin = 1'b1;
        end else begin
            host_rst_n_pin = 1'b0;
            #(length);
            host_rst_n_pin = 1'b1;
        end
    endtask

    function automatic time reset_length();
        if ($urandom_range(3) == 0) begin
            return MIN_RESET;
        end
        if ($urandom_range(9) == 0) begin
            return MIN_RESET + time'($urandom_range(2000000));
        end
        return MIN_RESET + time'($urandom_range(300000));
    endfunction

    task automatic reset_event(input int kind);
        time length_a;
        time length_b;
        time offset;
        length_a = reset_length();
        length_b = reset_length();
        kinds[kind]++;
        case (kind)
            0: pulse_reset(0, length_a);
            1: pulse_reset(1, length_a);
            2: begin
                // Both, overlapping by at least the minimum length
                offset = time'($urandom_range(30000));
                fork
                    pulse_reset(0, length_a + offset);
                    begin
                        #(offset);
                        pulse_reset(1, length_b);
                    end
                join
            end
            3: begin
                pulse_reset(0, length_a);
                #($urandom_range(120000));
                pulse_reset(1, length_b);
            end
            4: begin
                pulse_reset(1, length_a);
                #($urandom_range(120000));
                pulse_reset(0, length_b);
            end
            default: begin
                pulse_reset($urandom_range(1), length_a);
                #($urandom_range(60000));
                pulse_reset($urandom_range(1), length_b);
            end
        endcase
    endtask

    task automatic settle();
        int waited;
        sources_on = 1'b0;
        ready_rate = 100;
        waited     = 0;
        while (waited < 4000 && (draining || u_readout.packet !== 2'd0 || u_readout.queue_count !== 0
                                 || u_readout.status_pending !== 1'b0 || u_fifo.write_state !== 2'b00
                                 || u_fifo.read_state !== 2'b00 || rd_valid !== 1'b0
                                 || m_axis_tvalid !== 1'b0)) begin
            @(posedge clk);
            waited++;
        end
        repeat (20) @(posedge host_clk);
        if (waited >= 4000) begin
            fail($sformatf("readout did not drain: draining %0b packet %0d queue %0d status %0b states %0d %0d rd_valid %0b tvalid %0b level %0d",
                           draining, u_readout.packet, u_readout.queue_count, u_readout.status_pending,
                           u_fifo.write_state, u_fifo.read_state, rd_valid, m_axis_tvalid, fifo_level));
        end
        if (in_packet) begin
            fail("a packet is still open on m_axis after the drain");
        end
        if (need_abort) begin
            fail("no aborted-packet word after a host reset");
        end
        if (pushed_word.size() != 0 && (clear_marks.size() == 0 || clear_marks[$] != pushed_word.size())) begin
            if (candidates.size() == 0 || candidates.max()[0] != pushed_word.size() - 1) begin
                fail($sformatf("words lost without a reset: %0d written, last delivered index %0d", pushed_word.size(),
                               candidates.size() == 0 ? -1 : candidates.max()[0]));
            end
        end
    endtask

    // Four records fill the FIFO while the host waits, and the fourth stalls in it. A status request and then a
    // spectrum become pending behind it, and the status record must go before the spectrum.
    task automatic strobe(ref bit request);
        @(negedge clk);
        request = 1'b1;
        @(negedge clk);
        request = 1'b0;
    endtask

    task automatic order_test();
        string text;
        string expected;
        int    waited;

        waited = 0;
        while (need_abort && waited < 1000) begin
            @(posedge clk);
            waited++;
        end
        ready_rate = 0;
        repeat (20) @(posedge host_clk);
        delivered_types.delete();

        repeat (4) begin
            strobe(directed_record);
        end
        waited = 0;
        while (waited < 1000 && !(fifo_full === 1'b1 && u_readout.packet === 2'd1 && u_readout.queue_count === 3'd1)) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= 1000) begin
            fail("order test: the fourth record never stalled on a full FIFO");
        end

        strobe(directed_status);
        repeat (4) @(posedge clk);
        strobe(directed_spectrum);
        repeat (4) @(posedge clk);
        if (!(u_readout.status_pending === 1'b1 && spec_valid === 1'b1 && u_readout.packet === 2'd1)) begin
            fail($sformatf("order test: status pending %b, spectrum valid %b, packet %0d before the host takes words",
                           u_readout.status_pending, spec_valid, u_readout.packet));
        end

        settle();
        text = "";
        foreach (delivered_types[i]) begin
            text = {text, $sformatf(" %02x", delivered_types[i])};
        end
        expected = " b7 b7 b7 b7 c5 5a";
        if (text != expected) begin
            fail($sformatf("order test: packets%s, expected%s", text, expected));
        end else begin
            $display("order test: packets%s", text);
        end
    endtask

    int notices_before = 0;

    initial begin
        int seed;
        int kind;
        seed = SEED;
        void'($urandom(seed));
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        #(MIN_RESET + 20000);
        rst_n_pin      = 1'b1;
        host_rst_n_pin = 1'b1;
        repeat (10) @(posedge clk);
        order_test();

        for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
            record_rate  = $urandom_range(3) == 0 ? 200 : $urandom_range(40);
            status_rate  = $urandom_range(300);
            spectrum_gap = $urandom_range(200);
            case ($urandom_range(3))
                0:       ready_rate = 100;
                1:       ready_rate = 5;
                default: ready_rate = $urandom_range(100, 20);
            endcase
            // Metal revision: 0x00, 0xFF, each bit alone at 1, each bit alone at 0, then drawn
            if (iteration == 0) begin
                metal_revision = 8'h00;
            end else if (iteration == 1) begin
                metal_revision = 8'hFF;
            end else if (iteration < 10) begin
                metal_revision = 8'h01 << (iteration - 2);
            end else if (iteration < 18) begin
                metal_revision = ~(8'h01 << (iteration - 10));
            end else begin
                metal_revision = 8'($urandom);
            end

            sources_on = 1'b1;
            #($urandom_range(8000000, 300000));

            kind = iteration < 6 ? iteration : $urandom_range(5);
            notices_before = host_reset_notices;
            reset_event(kind);
            #($urandom_range(4000000, 200000));
            settle();
            if (kind == 1 && host_reset_notices != notices_before + 1) begin
                fail($sformatf("%0d host reset notices for one host reset", host_reset_notices - notices_before));
            end
            if (kind == 0 && host_reset_notices != notices_before) begin
                fail("host reset notice after a core reset alone");
            end
        end

        $display("clk half period %0d ps, host_clk half period %0d ps", clk_half, HOST_HALF);
        $display("resets: core %0d, host %0d, both %0d, core then host %0d, host then core %0d, pairs %0d",
                 kinds[0], kinds[1], kinds[2], kinds[3], kinds[4], kinds[5]);
        $display("words pushed %0d, delivered %0d, packets: spectra %0d records %0d status %0d",
                 pushed_word.size(), delivered, spectra_sent, records_sent, status_sent);
        $display("status records checked whole %0d", status_checked);
        $display("aborted words %0d (closing a cut packet %0d), packets abandoned %0d, records dropped %0d",
                 aborts, flush_aborts, abandons, drops_seen);
        $display("host reset notices %0d, FIFO clears %0d, words spoiled by a core reset %0d", host_reset_notices,
                 clear_marks.size(), spoiled_words);
        $display("longest flush: %0d clk cycles, %0d host_clk cycles", write_flush_max, read_flush_max);
        $display("longest time from the last release to both sides running: %0d ps", release_to_run_max);
        if (delivered < 10000 || flush_aborts == 0 || abandons == 0 || drops_seen == 0 || status_checked == 0) begin
            fail("stimulus too weak");
        end
        for (int i = 0; i < 8; i++) begin
            if (revision_bits_seen[i][0] == 0 || revision_bits_seen[i][1] == 0) begin
                fail($sformatf("metal revision bit %0d sent %0d times at 0 and %0d times at 1", i,
                               revision_bits_seen[i][0], revision_bits_seen[i][1]));
            end
        end
        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
            $fatal(1, "pna_readout_tb failed");
        end
    end

endmodule
