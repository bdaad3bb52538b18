// ------------------------------------------------------------------
// pna_decimator.sv  CIC decimator with set framing
// ------------------------------------------------------------------

module pna_decimator (
    input  logic        clk,
    input  logic        ungated_clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        run,
    input  logic        in_valid,
    input  logic [15:0] in_e,
    input  logic [8:0]  decim,
    input  logic [14:0] set_m,
    input  logic [5:0]  norm_shift,
    input  logic [15:0] norm_gain,
    output logic        dec_valid,
    output logic [15:0] dec_data,
    output logic [8:0]  dec_index,
    output logic        dec_frame_first,
    output logic        dec_frame_last,
    output logic [8:0]  dec_set_r,
    output logic [14:0] dec_set_m,
    output logic        dec_restart,
    output logic        clock_enable
);

    logic               run_seen;
    logic               run_start;
    logic               sample;
    logic               emit;

    logic [8:0]         set_r;
    logic [14:0]        set_frames;
    logic [5:0]         set_shift;
    logic [15:0]        set_gain;
    logic               set_restart;

    logic signed [39:0] integ1;
    logic signed [39:0] integ2;
    logic signed [39:0] integ3;
    logic [8:0]         count;
    logic [8:0]         count_next;

    logic [8:0]         index;
    logic [14:0]        frame;
    logic               frame_end;
    logic               set_end;

    logic [5:0]         pipe_shift;
    logic [15:0]        pipe_gain;

    logic [7:0]         valid_pipe;
    logic signed [39:0] stage_word;
    logic signed [39:0] stage_next;
    logic signed [39:0] delay1;
    logic signed [39:0] delay2;
    logic signed [39:0] delay3;
    logic signed [23:0] scaled;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [40:0] product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [25:0] product_shifted;

    assign run_start = run & ~run_seen;
    assign sample    = in_valid & run & run_seen;

    assign count_next = count + 9'd1;
    assign emit       = sample & (count_next == set_r);
    assign frame_end  = (index == 9'd511);
    assign set_end    = frame_end & (frame == set_frames - 15'd1);

    // Clock request
    // The gate samples this in the cycle before the edge it opens, so requests are taken from the same cycle's
    // inputs and from every flop that still has to change.
    assign clock_enable = (run ^ run_seen) | (in_valid & run) | (|valid_pipe) | dec_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_seen <= 1'b0;
        end else begin
            run_seen <= run;
        end
    end

    // ------------------------------------------------------------------
    // Bank clocks
    // ------------------------------------------------------------------

    // The banks below load on gates of their own, taken from the ungated clock so that no gate follows the unit's
    // own. Each enable is ANDed with the unit's request.
    localparam int BANKS = 9;

    localparam int INTEGRATORS = 0;
    localparam int SET         = 1;
    localparam int TAGS        = 2;
    localparam int STAGE       = 3;
    localparam int DELAY1      = 4;
    localparam int DELAY2      = 5;
    localparam int DELAY3      = 6;
    localparam int OUTPUT      = 7;
    localparam int POSITION    = 8;

    logic [BANKS-1:0] bank_load;
    logic [BANKS-1:0] bank_clk;

    assign bank_load[INTEGRATORS] = run_start | sample;
    assign bank_load[SET]         = run_start | (emit & set_end);
    assign bank_load[TAGS]        = emit;
    assign bank_load[STAGE]       = ((|valid_pipe[2:0]) & ~run_start) | valid_pipe[3] | valid_pipe[4];
    assign bank_load[DELAY1]      = valid_pipe[0] | run_start;
    assign bank_load[DELAY2]      = valid_pipe[1] | run_start;
    assign bank_load[DELAY3]      = valid_pipe[2] | run_start;
    assign bank_load[OUTPUT]      = valid_pipe[7];
    assign bank_load[POSITION]    = run_start | emit;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        pna_clock_gate u_gate (
            .clk     (ungated_clk),
            .enable  (bank_load[b] & clock_enable),
            .scan_en (scan_en),
            .gclk    (bank_clk[b])
        );
    end

    // ------------------------------------------------------------------
    // Integrators
    // ------------------------------------------------------------------

    always_ff @(posedge bank_clk[INTEGRATORS] or negedge rst_n) begin
        if (!rst_n) begin
            integ1 <= '0;
            integ2 <= '0;
            integ3 <= '0;
            count  <= '0;
        end else if (run_start) begin
            integ1 <= '0;
            integ2 <= '0;
            integ3 <= '0;
            count  <= '0;
        end else begin
            integ1 <= integ1 + 40'(signed'(in_e));
            integ2 <= integ2 + integ1;
            integ3 <= integ3 + integ2;
            count  <= emit ? 9'd0 : count_next;
        end
    end

    // ------------------------------------------------------------------
    // Set and frame position
    // ------------------------------------------------------------------

    always_ff @(posedge bank_clk[SET] or negedge rst_n) begin
        if (!rst_n) begin
            set_r       <= 9'd16;
            set_frames  <= 15'd1;
            set_shift   <= '0;
            set_gain    <= '0;
            set_restart <= 1'b0;
        end else begin
            set_r       <= decim;
            set_frames  <= set_m;
            set_shift   <= norm_shift;
            set_gain    <= norm_gain;
            set_restart <= run_start;
        end
    end

    always_ff @(posedge bank_clk[POSITION] or negedge rst_n) begin
        if (!rst_n) begin
            index <= '0;
            frame <= '0;
        end else if (run_start) begin
            index <= '0;
            frame <= '0;
        end else if (emit) begin
            index <= index + 9'd1;
            if (set_end) begin
                frame <= '0;
            end else if (frame_end) begin
                frame <= frame + 15'd1;
            end
        end
    end

    // Tags of the sample in the combs
    // Emissions are at least 16 cycles apart and the pipeline is shorter, so one set of tags serves it.
    always_ff @(posedge bank_clk[TAGS] or negedge rst_n) begin
        if (!rst_n) begin
            pipe_shift      <= '0;
            pipe_gain       <= '0;
            dec_index       <= '0;
            dec_frame_first <= 1'b0;
            dec_frame_last  <= 1'b0;
            dec_set_r       <= '0;
            dec_set_m       <= '0;
            dec_restart     <= 1'b0;
        end else begin
            pipe_shift      <= set_shift;
            pipe_gain       <= set_gain;
            dec_index       <= index;
            dec_frame_first <= (frame == 15'd0);
            dec_frame_last  <= (frame == set_frames - 15'd1);
            dec_set_r       <= set_r;
            dec_set_m       <= set_frames;
            dec_restart     <= set_restart;
        end
    end

    // Pipeline valid flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
        end else if (!run || run_start) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[6:0], emit};
        end
    end

    // ------------------------------------------------------------------
    // Combs, normalizing shift and sat24
    // ------------------------------------------------------------------

    // One word carries the sample through the three combs, the shift and sat24 in turn, because emissions are at
    // least 16 cycles apart. The gain multiplier reads its low 24 bits once sat24 has written them.
    always_comb begin
        if (valid_pipe[0]) begin
            stage_next = integ3 - delay1;
        end else if (valid_pipe[1]) begin
            stage_next = stage_word - delay2;
        end else if (valid_pipe[2]) begin
            stage_next = stage_word - delay3;
        end else if (valid_pipe[3]) begin
            stage_next = stage_word >>> pipe_shift;
        end else if (stage_word > 40'sd8388607) begin
            stage_next = 40'sh7FFFFF;
        end else if (stage_word < -40'sd8388608) begin
            stage_next = -40'sh800000;
        end else begin
            stage_next = stage_word;
        end
    end

    always_ff @(posedge bank_clk[STAGE] or negedge rst_n) begin
        if (!rst_n) begin
            stage_word <= '0;
        end else begin
            stage_word <= stage_next;
        end
    end

    assign scaled = stage_word[23:0];

    always_ff @(posedge bank_clk[DELAY1] or negedge rst_n) begin
        if (!rst_n) begin
            delay1 <= '0;
        end else begin
            delay1 <= run_start ? '0 : integ3;
        end
    end

    always_ff @(posedge bank_clk[DELAY2] or negedge rst_n) begin
        if (!rst_n) begin
            delay2 <= '0;
        end else begin
            delay2 <= run_start ? '0 : stage_word;
        end
    end

    always_ff @(posedge bank_clk[DELAY3] or negedge rst_n) begin
        if (!rst_n) begin
            delay3 <= '0;
        end else begin
            delay3 <= run_start ? '0 : stage_word;
        end
    end

    // Gain
    pna_multiplier #(
        .A_WIDTH (24),
        .B_WIDTH (17)
    ) u_gain (
        .clk     (clk),
        .rst_n   (rst_n),
        .a       (scaled),
        .b       ({1'b0, pipe_gain}),
        .product (product)
    );

    assign product_shifted = product[40:15];

    // ------------------------------------------------------------------
    // sat16 and output
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
        end else begin
            dec_valid <= valid_pipe[7] & run;
        end
    end

    always_ff @(posedge bank_clk[OUTPUT] or negedge rst_n) begin
        if (!rst_n) begin
            dec_data <= '0;
        end else if (product_shifted > 26'sd32767) begin
            dec_data <= 16'h7FFF;
        end else if (product_shifted < -26'sd32768) begin
            dec_data <= 16'h8000;
        end else begin
            dec_data <= product_shifted[15:0];
        end
    end

    // ------------------------------------------------------------------
    // Gate checks
    // ------------------------------------------------------------------

`ifndef SYNTHESIS
    // No bank may be due to load while the unit's gate is closed. Where the unit runs on a free clock, every
    // register must also hold through a cycle that the unit's request leaves out.
    bank_load_requested: assert property (@(posedge ungated_clk) disable iff (!rst_n)
        (|bank_load) |-> clock_enable);

    // One sample at a time in the stage word
    stage_word_single: assert property (@(posedge ungated_clk) disable iff (!rst_n)
        emit |-> valid_pipe == '0);

    unit_idle_holds: assert property (@(posedge ungated_clk) disable iff (!rst_n)
        !clock_enable |=> $stable({run_seen, integ1, integ2, integ3, count, set_r, set_frames, set_shift, set_gain,
                                   set_restart, index, frame, pipe_shift, pipe_gain, dec_index, dec_frame_first,
                                   dec_frame_last, dec_set_r, dec_set_m, dec_restart, valid_pipe, stage_word, delay1,
                                   delay2, delay3, product, dec_valid, dec_data}));
`endif

endmodule
