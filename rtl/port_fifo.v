module port_fifo #(
    parameter READ_MODE = 0
) (
    input         wr_clk,
    input         store_clk,
    input         wr_rst_n,
    input         wr_en,
    input  [35:0] wr_data,
    output        wr_hyperframe,
    output        wr_mark,
    output [5:0]  wr_fill,
    input         rd_clk,
    input         rd_rst_n,
    input         rd_en,
    input         rd_hyperframe,
    input         rd_mark,
    output [35:0] rd_data,
    output [5:0]  rd_count,
    output        rd_peer_reset,
    output        slip,
    output        wr_restart
);

    localparam READ_CORE  = 0;
    localparam READ_UP_TX = 1;
    localparam READ_DN_TX = 2;

    // the TX start waits 32 word cycles from the RX K28.5 word on the pins
    localparam [4:0] START_DELAY = 5'd29;

    function [5:0] gray_to_bin;
        input [5:0] gray;
        integer bit_index;
        begin
            gray_to_bin[5] = gray[5];
            for (bit_index = 4; bit_index >= 0; bit_index = bit_index - 1)
                gray_to_bin[bit_index] = gray_to_bin[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    // write half
    wire         wr_peer_run;
    wire         wr_clear;
    wire [5:0]   rptr_gray_sync;
    wire         full;
    wire         write;
    wire [5:0]   wptr_next;
    wire         k28_5_in;
    reg  [5:0]   wr_rptr_q;
    reg  [5:0]   wptr_q;
    reg  [5:0]   wptr_gray_q;
    reg          hyperframe_q;
    wire         wr_accept;
    wire [1151:0] mem_flat;
    wire [5:0]   wr_rptr_bin;
    reg  [5:0]   rptr_gray_q;

    sync_2ff u_sync_rd_rst (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_rst_n),
        .q     (wr_peer_run)
    );

    assign wr_clear = ~wr_peer_run;

    sync_2ff #(.WIDTH(6)) u_sync_rptr (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rptr_gray_q),
        .q     (rptr_gray_sync)
    );

    assign wr_rptr_bin = gray_to_bin(rptr_gray_sync);
    assign full = (wptr_q[5] != wr_rptr_q[5]) && (wptr_q[4:0] == wr_rptr_q[4:0]);
    assign k28_5_in = wr_data[35] & (wr_data[31:24] == 8'hBC);
    assign write = wr_en & ~full & ~wr_clear & wr_accept;
    assign wptr_next = wptr_q + {5'd0, write};

    // slip, a word dropped because the FIFO is full
    wire wr_slip = wr_en & full & ~wr_clear;

    // A reset of the reader moves the synchronized read pointer up to a cycle
    // before the clear arrives, which can show a false full for that cycle, so
    // a slip is held a cycle and dropped if the clear comes.
    reg  wr_slip_q;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n)
            wr_slip_q <= 1'b0;
        else
            wr_slip_q <= wr_slip;
    end

    // The downstream TX half takes no word after a clear or a lost word until
    // the next hyperframe start, so its port half never starts inside a frame.
    // The core keeps framing through a downstream reset.
    generate
        if (READ_MODE != READ_DN_TX) begin : g_any_accept
            assign wr_accept = 1'b1;
        end else begin : g_frame_accept
            reg framed_q;

            assign wr_accept = framed_q | k28_5_in;

            always @(posedge wr_clk or negedge wr_rst_n) begin
                if (!wr_rst_n)
                    framed_q <= 1'b0;
                else if (wr_clear || (wr_en && full))
                    framed_q <= 1'b0;
                else if (write)
                    framed_q <= 1'b1;
            end
        end
    endgenerate

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_rptr_q <= 6'd0;
        end else begin
            wr_rptr_q <= wr_rptr_bin;
        end
    end

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wptr_q <= 6'd0;
            wptr_gray_q <= 6'd0;
            hyperframe_q <= 1'b0;
        end else if (wr_clear) begin
            wptr_q <= 6'd0;
            wptr_gray_q <= 6'd0;
            hyperframe_q <= 1'b0;
        end else begin
            wptr_q <= wptr_next;
            wptr_gray_q <= wptr_next ^ {1'b0, wptr_next[5:1]};
            hyperframe_q <= wr_en & k28_5_in;
        end
    end

    assign wr_hyperframe = hyperframe_q;

    // hyperframe mark for a reader on another port clock
    reg mark_q;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n)
            mark_q <= 1'b0;
        else if (wr_en & k28_5_in)
            mark_q <= ~mark_q;
    end

    assign wr_mark = mark_q;

    // storage
    // The rows run on their own tree of the write clock, so that the port
    // domains have flops in every scan group.
    genvar row;
    generate
        for (row = 0; row < 32; row = row + 1) begin : g_row
            reg [35:0] word_q;

            // The rows take no reset. A reset of the writer would change words
            // that the other half can still read until its own clear arrives.
            always @(posedge store_clk) begin
                if (write && (wptr_q[4:0] == row))
                    word_q <= wr_data;
            end

            assign mem_flat[row*36 +: 36] = word_q;
        end
    endgenerate

    // read half
    wire        rd_peer_run;
    wire        rd_clear;
    wire [5:0]  wptr_gray_sync;
    wire [5:0]  count;
    wire        read;
    wire        discard;
    wire [35:0] head;
    reg  [5:0]  rd_wptr_q;
    reg  [5:0]  rptr_q;
    reg  [35:0] data_q;
    wire [5:0]  rptr_next;
    wire [5:0]  rd_wptr_bin;

    sync_2ff u_sync_wr_rst (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_rst_n),
        .q     (rd_peer_run)
    );

    assign rd_clear = ~rd_peer_run;

    sync_2ff #(.WIDTH(6)) u_sync_wptr (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wptr_gray_q),
        .q     (wptr_gray_sync)
    );

    assign rd_wptr_bin = gray_to_bin(wptr_gray_sync);

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_wptr_q <= 6'd0;
        end else begin
            rd_wptr_q <= rd_wptr_bin;
        end
    end

    assign count = rd_wptr_q - rptr_q;
    assign head = mem_flat[rptr_q[4:0]*36 +: 36];
    assign rptr_next = rptr_q + {5'd0, read | discard};

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rptr_q <= 6'd0;
            rptr_gray_q <= 6'd0;
        end else if (rd_clear) begin
            rptr_q <= 6'd0;
            rptr_gray_q <= 6'd0;
        end else begin
            rptr_q <= rptr_next;
            rptr_gray_q <= rptr_next ^ {1'b0, rptr_next[5:1]};
        end
    end

    assign rd_data = data_q;
    assign rd_count = count;
    assign rd_peer_reset = rd_clear;

    generate
        if (READ_MODE == READ_CORE) begin : g_core_read

            assign read = rd_en & (count != 6'd0) & ~rd_clear;
            assign discard = 1'b0;

            always @(posedge rd_clk or negedge rd_rst_n) begin
                if (!rd_rst_n)
                    data_q <= 36'd0;
                else if (rd_clear)
                    data_q <= 36'd0;
                else if (read)
                    data_q <= head;
            end

            assign wr_fill = 6'd0;

            // Slips reach the core as a toggle. A reset of either half can move
            // the toggle or the flops behind it, so no slip is taken while the
            // reader is cleared and for three cycles after.
            reg       slip_toggle_q;
            wire      slip_toggle_sync;
            reg       slip_toggle_seen_q;
            reg       slip_edge_q;
            reg [1:0] slip_arm_q;

            always @(posedge wr_clk or negedge wr_rst_n) begin
                if (!wr_rst_n)
                    slip_toggle_q <= 1'b0;
                else if (wr_slip)
                    slip_toggle_q <= ~slip_toggle_q;
            end

            sync_2ff u_sync_slip (
                .clk   (rd_clk),
                .rst_n (rd_rst_n),
                .d     (slip_toggle_q),
                .q     (slip_toggle_sync)
            );

            always @(posedge rd_clk or negedge rd_rst_n) begin
                if (!rd_rst_n) begin
                    slip_toggle_seen_q <= 1'b0;
                    slip_edge_q <= 1'b0;
                    slip_arm_q <= 2'd0;
                end else begin
                    slip_toggle_seen_q <= slip_toggle_sync;
                    slip_edge_q <= (slip_arm_q == 2'd3) & (slip_toggle_sync ^ slip_toggle_seen_q);
                    if (rd_clear)
                        slip_arm_q <= 2'd0;
                    else if (slip_arm_q != 2'd3)
                        slip_arm_q <= slip_arm_q + 2'd1;
                end
            end

            assign slip = slip_edge_q & ~rd_clear;
            assign wr_restart = 1'b0;

        end else if (READ_MODE == READ_UP_TX) begin : g_up_tx_read

            localparam [1:0] WAIT = 2'd0;
            localparam [1:0] DELAY = 2'd1;
            localparam [1:0] RUN = 2'd2;

            reg [1:0] state_q;
            reg [4:0] delay_q;
            wire      due;

            // The port half discards what the FIFO holds while it waits, and an
            // underflow restarts the framer at its next frame with X = 0, so that
            // the port half starts again as at link start with the same pin delay.
            assign due = (state_q == RUN) | ((state_q == DELAY) & (delay_q == 5'd0));
            assign read = (due | (state_q == WAIT)) & (count != 6'd0) & ~rd_clear;
            assign discard = 1'b0;

            always @(posedge rd_clk or negedge rd_rst_n) begin
                if (!rd_rst_n) begin
                    state_q <= WAIT;
                    delay_q <= 5'd0;
                end else if (rd_clear) begin
                    state_q <= WAIT;
                    delay_q <= 5'd0;
                end else begin
                    case (state_q)
                        WAIT: begin
                            if (rd_hyperframe) begin
                                state_q <= DELAY;
                                delay_q <= START_DELAY;
                            end
                        end
                        DELAY: begin
                            if (delay_q != 5'd0)
                                delay_q <= delay_q - 5'd1;
                            else if (read)
                                state_q <= RUN;
                            else
                                state_q <= WAIT;
                        end
                        default: begin
                            if (!read)
                                state_q <= WAIT;
                        end
                    endcase
                end
            end

            always @(posedge rd_clk or negedge rd_rst_n) begin
                if (!rd_rst_n)
                    data_q <= 36'd0;
                else if (read & due)
                    data_q <= head;
                else
                    data_q <= 36'd0;
            end

            // underflow, handed to the framer as a toggle
            reg  restart_toggle_q;
            wire restart_toggle_sync;
            reg  restart_toggle_seen_q;

            always @(posedge rd_clk or negedge rd_rst_n) begin
                if (!rd_rst_n)
                    restart_toggle_q <= 1'b0;
                else if ((state_q == RUN) & ~read & ~rd_clear)
                    restart_toggle_q <= ~restart_toggle_q;
            end

            sync_2ff u_sync_restart (
                .clk   (wr_clk),
                .rst_n (wr_rst_n),
                .d     (restart_toggle_q),
                .q     (restart_toggle_sync)
            );

            always @(posedge wr_clk or negedge wr_rst_n) begin
                if (!wr_rst_n)
                    restart_toggle_seen_q <= 1'b0;
                else
                    restart_toggle_seen_q <= restart_toggle_sync;
            end

            assign wr_restart = restart_toggle_sync ^ restart_toggle_seen_q;
            assign wr_fill = 6'd0;
            assign slip = wr_slip_q & ~wr_clear;

        end else if (READ_MODE == READ_DN_TX) begin : g_dn_tx_read

            reg        run_q;
            reg  [5:0] fill_q;
            reg        fill_toggle_q;
            wire       start;
            wire       head_k28_5;
            wire       fill_toggle_sync;
            reg        fill_toggle_seen_q;
            reg  [5:0] wr_fill_q;
            wire       mark_sync;
            reg        mark_seen_q;
            reg  [5:0] since_mark_q;

            // The port half starts only at a hyperframe start. While it waits it
            // drops every word ahead of the next K28.5 word, so an underflow never
            // restarts it inside a frame.
            assign head_k28_5 = head[35] & (head[31:24] == 8'hBC);
            assign start = ~run_q & (count >= 6'd2) & head_k28_5 & ~rd_clear;
            assign read = (start | run_q) & (count != 6'd0) & ~rd_clear;
            assign discard = ~run_q & (count != 6'd0) & ~head_k28_5 & ~rd_clear;

            // The core writes a frame in bursts, so the words seen at the start do not
            // follow the start's phase, but the cycles since the upstream hyperframe mark
            // do. The mark is followed through a downstream reset, which can fall between
            // a mark and the frame written after it, so these flops take no reset.
            sync_2ff u_sync_mark (
                .clk   (rd_clk),
                .rst_n (1'b1),
                .d     (rd_mark),
                .q     (mark_sync)
            );

            always @(posedge rd_clk) begin
                mark_seen_q <= mark_sync;
                if (mark_sync != mark_seen_q)
                    since_mark_q <= 6'd0;
                else if (since_mark_q != 6'd63)
                    since_mark_q <= since_mark_q + 6'd1;
            end

            always @(posedge rd_clk or negedge rd_rst_n) begin
                if (!rd_rst_n) begin
                    run_q <= 1'b0;
                    fill_q <= 6'd0;
                    fill_toggle_q <= 1'b0;
                end else if (rd_clear) begin
                    run_q <= 1'b0;
                end else begin
                    run_q <= read;
                    if (start) begin
                        fill_q <= since_mark_q;
                        fill_toggle_q <= ~fill_toggle_q;
                    end
                end
            end

            always @(posedge rd_clk or negedge rd_rst_n) begin
                if (!rd_rst_n)
                    data_q <= 36'd0;
                else if (read)
                    data_q <= head;
                else
                    data_q <= 36'd0;
            end

            // fill handed to the core; fill_q is stable for many cycles after the toggle
            sync_2ff u_sync_fill (
                .clk   (wr_clk),
                .rst_n (wr_rst_n),
                .d     (fill_toggle_q),
                .q     (fill_toggle_sync)
            );

            always @(posedge wr_clk or negedge wr_rst_n) begin
                if (!wr_rst_n) begin
                    fill_toggle_seen_q <= 1'b0;
                    wr_fill_q <= 6'd0;
                end else begin
                    fill_toggle_seen_q <= fill_toggle_sync;
                    if (fill_toggle_sync != fill_toggle_seen_q)
                        wr_fill_q <= fill_q;
                end
            end

            assign wr_fill = wr_fill_q;
            assign slip = wr_slip_q & ~wr_clear;
            assign wr_restart = 1'b0;

        end
    endgenerate

endmodule
