// ------------------------------------------------------------------
// pna_power.sv  Bin power accumulation and spectrum drain
// ------------------------------------------------------------------

module pna_power (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,

    input  logic        bin_valid,
    input  logic [7:0]  bin_index,
    input  logic [15:0] bin_re,
    input  logic [15:0] bin_im,
    input  logic        bin_first_of_set,
    input  logic        bin_last_of_set,
    input  logic [8:0]  bin_set_r,
    input  logic [14:0] bin_set_m,
    input  logic        bin_restart,

    input  logic        host_reset_seen,
    input  logic        drain_abort,

    output logic        power0_men,
    output logic        power0_wen,
    output logic        power0_ren,
    output logic [7:0]  power0_addr,
    output logic [47:0] power0_din,
    input  logic [47:0] power0_dout,
    output logic        power1_men,
    output logic        power1_wen,
    output logic        power1_ren,
    output logic [7:0]  power1_addr,
    output logic [47:0] power1_din,
    input  logic [47:0] power1_dout,

    output logic        spec_valid,
    output logic [63:0] spec_word,
    output logic        spec_last,
    input  logic        spec_ready,

    output logic        clock_enable
);

    typedef enum logic [1:0] {
        DRAIN_IDLE,
        DRAIN_WAIT,
        DRAIN_HEADER,
        DRAIN_BINS
    } drain_state_t;

    logic run_seen;
    logic run_start;

    assign run_start = run & ~run_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_seen <= 1'b0;
        end else begin
            run_seen <= run;
        end
    end

    // ------------------------------------------------------------------
    // Bin power
    // ------------------------------------------------------------------

    logic [3:0]         acc_valid;
    logic [7:0]         acc_index [4];
    logic [3:0]         acc_first;
    logic               acc_last;
    logic [8:0]         acc_r;
    logic [14:0]        acc_m;
    logic               acc_restart;
    logic signed [15:0] operand;
    logic signed [15:0] operand_im;
    logic signed [31:0] square;
    logic [32:0]        bin_power;

    // One squarer takes the real part in the cycle after the bin and the imaginary part in the next, which a bin
    // every two cycles allows. The operand is chosen on the D side, to keep the select out of the squarer path.
    // The squarer has no sum register, so that each square is added in the cycle after its partial products and
    // the bin power is ready at the same cycle as with a squarer for each part.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand    <= '0;
            operand_im <= '0;
        end else begin
            operand <= bin_valid ? bin_re : operand_im;
            if (bin_valid) begin
                operand_im <= bin_im;
            end
        end
    end

    pna_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .SUM_STAGE(1'b0)) u_square (.clk(clk), .rst_n(rst_n), .a(operand), .b(operand), .product(square));

    // The real square is loaded first and the imaginary one added a cycle later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_power <= '0;
        end else if (acc_valid[1]) begin
            bin_power <= 33'(unsigned'(square));
        end else if (acc_valid[2]) begin
            bin_power <= bin_power + 33'(unsigned'(square));
        end
    end

    // Tags along the power pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_valid   <= '0;
            acc_first   <= '0;
            acc_last    <= 1'b0;
            acc_r       <= '0;
            acc_m       <= '0;
            acc_restart <= 1'b0;
            for (int i = 0; i < 4; i++) begin
                acc_index[i] <= '0;
            end
        end else begin
            acc_valid <= run ? {acc_valid[2:0], bin_valid} : 4'd0;
            acc_first <= {acc_first[2:0], bin_first_of_set};
            acc_index[0] <= bin_index;
            for (int i = 1; i < 4; i++) begin
                acc_index[i] <= acc_index[i-1];
            end
            if (bin_valid) begin
                acc_last    <= bin_last_of_set;
                acc_r       <= bin_set_r;
                acc_m       <= bin_set_m;
                acc_restart <= bin_restart;
            end
        end
    end

    // ------------------------------------------------------------------
    // Set bookkeeping
    // ------------------------------------------------------------------

    drain_state_t drain_state;
    logic         fill_buffer;
    logic         drain_buffer;
    logic         acc_read;
    logic         acc_write;
    logic         acc_blocked;
    logic         set_done;
    logic         set_spoiled;
    logic         drain_busy;
    logic [15:0]  sequence_number;
    logic         lost_pending;
    logic         restart_pending;
    logic         host_reset_pending;
    logic [15:0]  header_sequence;
    logic [14:0]  header_m;
    logic [8:0]   header_r;
    logic         header_lost;
    logic         header_restart;
    logic         header_host_reset;
    logic [47:0]  acc_word [2];
    logic [47:0]  acc_sum;

    assign drain_busy = (drain_state != DRAIN_IDLE);

    // A set restarted by RUN fills power0 even while an older drain still reads it. Its spectra then skip the
    // buffer and the set is dropped at its end.
    assign acc_blocked = drain_busy & (drain_buffer == fill_buffer);
    assign acc_read    = acc_valid[0] & ~acc_first[0] & ~acc_blocked;
    assign acc_write   = acc_valid[3] & run & ~acc_blocked;
    assign set_done    = acc_valid[3] & run & acc_last & (acc_index[3] == 8'd255);

    assign acc_sum = (acc_first[3] ? 48'd0 : acc_word[fill_buffer]) + 48'(bin_power);

    // Accumulated words, straight into flops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_word[0] <= '0;
            acc_word[1] <= '0;
        end else begin
            acc_word[0] <= power0_dout;
            acc_word[1] <= power1_dout;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_buffer        <= 1'b0;
            drain_buffer       <= 1'b0;
            set_spoiled        <= 1'b0;
            sequence_number    <= '0;
            lost_pending       <= 1'b0;
            restart_pending    <= 1'b0;
            header_sequence    <= '0;
            header_m           <= '0;
            header_r           <= '0;
            header_lost        <= 1'b0;
            header_restart     <= 1'b0;
        end else if (run_start) begin
            fill_buffer <= 1'b0;
            set_spoiled <= 1'b0;
        end else begin
            if (acc_valid[3] && run && acc_blocked) begin
                set_spoiled <= 1'b1;
            end
            if (set_done) begin
                sequence_number <= sequence_number + 16'd1;
                set_spoiled     <= 1'b0;
                if (drain_busy || set_spoiled || acc_blocked) begin
                    lost_pending    <= 1'b1;
                    restart_pending <= restart_pending | acc_restart;
                end else begin
                    drain_buffer    <= fill_buffer;
                    fill_buffer     <= ~fill_buffer;
                    header_sequence <= sequence_number;
                    header_m        <= acc_m;
                    header_r        <= acc_r;
                    header_lost     <= lost_pending;
                    header_restart  <= restart_pending | acc_restart;
                    lost_pending    <= 1'b0;
                    restart_pending <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Drain
    // ------------------------------------------------------------------

    logic        drain_start;
    logic        pop;
    logic        drain_read;
    logic [8:0]  read_bin;
    logic [7:0]  out_bin;
    logic [2:0]  read_flight;
    logic [1:0]  queue_count;
    logic [47:0] queue_word [2];
    logic        push;
    logic [2:0]  reserved;

    assign drain_start = set_done & ~drain_busy & ~set_spoiled & ~acc_blocked;
    assign pop         = spec_valid & spec_ready;
    assign push        = read_flight[2];
    assign reserved    = 3'(queue_count) + 3'(read_flight[0]) + 3'(read_flight[1]) + 3'(read_flight[2]);
    assign drain_read  = (drain_state == DRAIN_BINS) & ~drain_abort & ~read_bin[8] & (reserved < 3'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_state        <= DRAIN_IDLE;
            host_reset_pending <= 1'b0;
            header_host_reset  <= 1'b0;
            read_bin           <= '0;
            out_bin            <= '0;
            read_flight        <= '0;
            queue_count        <= '0;
            queue_word[0]      <= '0;
            queue_word[1]      <= '0;
        end else begin
            host_reset_pending <= host_reset_pending | host_reset_seen;

            read_flight <= {read_flight[1:0], drain_read};

            case (drain_state)
                DRAIN_IDLE: begin
                    if (drain_start) begin
                        drain_state <= DRAIN_WAIT;
                    end
                end
                DRAIN_WAIT: begin
                    if (!drain_abort) begin
                        drain_state        <= DRAIN_HEADER;
                        header_host_reset  <= host_reset_pending | host_reset_seen;
                        host_reset_pending <= 1'b0;
                        read_bin           <= '0;
                        out_bin            <= '0;
                        queue_count        <= '0;
                    end
                end
                DRAIN_HEADER: begin
                    if (drain_abort) begin
                        drain_state <= DRAIN_IDLE;
                    end else if (pop) begin
                        drain_state <= DRAIN_BINS;
                    end
                end
                default: begin
                    if (drain_abort || (pop && out_bin == 8'd255)) begin
                        drain_state <= DRAIN_IDLE;
                        read_flight <= '0;
                        queue_count <= '0;
                    end else begin
                        if (drain_read) begin
                            read_bin <= read_bin + 9'd1;
                        end
                        if (pop) begin
                            out_bin <= out_bin + 8'd1;
                        end
                        if (push && (pop || queue_count == 2'd0)) begin
                            queue_word[0] <= acc_word[drain_buffer];
                        end else if (pop) begin
                            queue_word[0] <= queue_word[1];
                        end
                        if (push && !(pop || queue_count == 2'd0)) begin
                            queue_word[1] <= acc_word[drain_buffer];
                        end
                        queue_count <= queue_count + 2'(push) - 2'(pop);
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Spectrum stream
    // ------------------------------------------------------------------

    always_comb begin
        spec_valid = 1'b0;
        spec_last  = 1'b0;
        spec_word  = '0;
        if (drain_state == DRAIN_HEADER) begin
            spec_valid = 1'b1;
            spec_word  = {8'h5A, 5'd0, header_restart, header_host_reset, header_lost, header_sequence, header_m,
                          header_r, 8'h00};
        end else if (drain_state == DRAIN_BINS) begin
            spec_valid = (queue_count != 2'd0);
            spec_last  = (out_bin == 8'd255);
            spec_word  = {8'h00, out_bin, queue_word[0]};
        end
    end

    // ------------------------------------------------------------------
    // Power buffer ports
    // ------------------------------------------------------------------

    logic        power_men  [2];
    logic        power_wen  [2];
    logic [7:0]  power_addr [2];
    logic [47:0] power_din  [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < 2; n++) begin
                power_men[n]  <= 1'b0;
                power_wen[n]  <= 1'b0;
                power_addr[n] <= '0;
                power_din[n]  <= '0;
            end
        end else begin
            for (int n = 0; n < 2; n++) begin
                power_men[n] <= 1'b0;
                power_wen[n] <= 1'b0;
                if (drain_busy && drain_buffer == n[0]) begin
                    if (drain_read) begin
                        power_men[n]  <= 1'b1;
                        power_addr[n] <= read_bin[7:0];
                    end
                end else if (fill_buffer == n[0] && run) begin
                    if (acc_write) begin
                        power_men[n]  <= 1'b1;
                        power_wen[n]  <= 1'b1;
                        power_addr[n] <= acc_index[3];
                        power_din[n]  <= acc_sum;
                    end else if (acc_read) begin
                        power_men[n]  <= 1'b1;
                        power_addr[n] <= acc_index[0];
                    end
                end
            end
        end
    end

    assign power0_men  = power_men[0];
    assign power0_wen  = power_wen[0];
    assign power0_ren  = power_men[0] & ~power_wen[0];
    assign power0_addr = power_addr[0];
    assign power0_din  = power_din[0];
    assign power1_men  = power_men[1];
    assign power1_wen  = power_wen[1];
    assign power1_ren  = power_men[1] & ~power_wen[1];
    assign power1_addr = power_addr[1];
    assign power1_din  = power_din[1];

    // ------------------------------------------------------------------
    // Clock request
    // ------------------------------------------------------------------

    assign clock_enable = (run ^ run_seen) | bin_valid | (|acc_valid) | drain_busy | host_reset_seen
                        | (|read_flight) | power_men[0] | power_men[1];

`ifndef SYNTHESIS
    // ------------------------------------------------------------------
    // Clock request checks
    // ------------------------------------------------------------------

    // The load conditions of the registers, written apart from the clock request. The squarer and its operand
    // count only while a bin is in flight, because RUN may leave them stale with no bin that reads them.
    logic square_settled;
    logic pipeline_due;
    logic port_due;
    logic set_due;
    logic drain_due;

    assign square_settled = (u_square.partial_low == u_square.low_next) && (u_square.partial_high == u_square.high_next);
    assign pipeline_due = bin_valid | ((run ? {acc_valid[2:0], bin_valid} : 4'd0) != acc_valid)
                        | (acc_valid[0] & (operand != operand_im)) | ((|acc_valid[1:0]) & ~square_settled)
                        | acc_valid[1] | acc_valid[2];
    assign port_due     = power_men[0] | power_men[1] | acc_write | acc_read | drain_read;
    assign set_due      = (run ^ run_seen) | set_done | (acc_valid[3] & run & acc_blocked);
    assign drain_due    = drain_busy | host_reset_seen | (|read_flight);

    // The gate samples the request while the clock is low, so the request after each edge decides the next one
    // An unknown reset does not switch an assertion off, so these wait for rst_n to stand at 1.
    gate_request_covers_loads: assert property (@(negedge clk) disable iff (rst_n !== 1'b1)
        !clock_enable |-> !(pipeline_due | port_due | set_due | drain_due));

    // The shared squarer takes a bin every two cycles at most
    bin_spacing: assert property (@(negedge clk) disable iff (rst_n !== 1'b1) !(bin_valid && acc_valid[0]));
`endif

endmodule
