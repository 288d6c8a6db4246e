module clk_rst (
    input        clk_core,
    input        clk_up,
    input        clk_dn,
    input        clk_tst,
    input        rst_core_n,
    input        rst_up_n,
    input        rst_dn_n,
    input        rst_tst_n,
    input        tst_mode,
    input        mbist_hold,
    output [3:0] clk_core_g,
    output [3:0] clk_up_g,
    output [3:0] clk_dn_g,
    output       rst_core_n_s,
    output       rst_func_n,
    output       rst_up_n_s,
    output       rst_dn_n_s,
    output [1:0] tst_phase
);

    wire       rst_tst_s;
    wire [3:0] shift_clk;
    wire [3:0] shift_next;
    reg  [1:0] phase_q;
    reg        func_run_q;

    // shift-clock divider
    // Every shift clock comes straight from a flop that rst_tst_n clears, so a
    // reset can only make a shift clock fall. shift_clk0 and shift_clk1 are the
    // Johnson counter. shift_clk2 and shift_clk3 follow their inverses but stay
    // low until the counter has first set them, so after reset they rise in turn.
    assign shift_next[0] = ~shift_clk[1];
    assign shift_next[1] = shift_clk[0];
    assign shift_next[2] = shift_clk[1] & (shift_clk[0] | shift_clk[2]);
    assign shift_next[3] = ~shift_clk[0] & (shift_clk[1] | shift_clk[3]);

    clock_flop u_sflop0 (
        .clk   (clk_tst),
        .rst_n (rst_tst_s),
        .d     (shift_next[0]),
        .q     (shift_clk[0])
    );

    clock_flop u_sflop1 (
        .clk   (clk_tst),
        .rst_n (rst_tst_s),
        .d     (shift_next[1]),
        .q     (shift_clk[1])
    );

    clock_flop u_sflop2 (
        .clk   (clk_tst),
        .rst_n (rst_tst_s),
        .d     (shift_next[2]),
        .q     (shift_clk[2])
    );

    clock_flop u_sflop3 (
        .clk   (clk_tst),
        .rst_n (rst_tst_s),
        .d     (shift_next[3]),
        .q     (shift_clk[3])
    );

    // state copy for the tester, so that no clock net reaches a port
    always @(posedge clk_tst or negedge rst_tst_s) begin
        if (!rst_tst_s)
            phase_q <= 2'b00;
        else
            phase_q <= shift_next[1:0];
    end

    assign tst_phase = phase_q;

    // clock muxes
    clock_mux u_cmux_core0 (.clk0(clk_core), .clk1(shift_clk[0]), .sel(tst_mode), .clk_out(clk_core_g[0]));
    clock_mux u_cmux_core1 (.clk0(clk_core), .clk1(shift_clk[1]), .sel(tst_mode), .clk_out(clk_core_g[1]));
    clock_mux u_cmux_core2 (.clk0(clk_core), .clk1(shift_clk[2]), .sel(tst_mode), .clk_out(clk_core_g[2]));
    clock_mux u_cmux_core3 (.clk0(clk_core), .clk1(shift_clk[3]), .sel(tst_mode), .clk_out(clk_core_g[3]));

    clock_mux u_cmux_up0 (.clk0(clk_up), .clk1(shift_clk[0]), .sel(tst_mode), .clk_out(clk_up_g[0]));
    clock_mux u_cmux_up1 (.clk0(clk_up), .clk1(shift_clk[1]), .sel(tst_mode), .clk_out(clk_up_g[1]));
    clock_mux u_cmux_up2 (.clk0(clk_up), .clk1(shift_clk[2]), .sel(tst_mode), .clk_out(clk_up_g[2]));
    clock_mux u_cmux_up3 (.clk0(clk_up), .clk1(shift_clk[3]), .sel(tst_mode), .clk_out(clk_up_g[3]));

    clock_mux u_cmux_dn0 (.clk0(clk_dn), .clk1(shift_clk[0]), .sel(tst_mode), .clk_out(clk_dn_g[0]));
    clock_mux u_cmux_dn1 (.clk0(clk_dn), .clk1(shift_clk[1]), .sel(tst_mode), .clk_out(clk_dn_g[1]));
    clock_mux u_cmux_dn2 (.clk0(clk_dn), .clk1(shift_clk[2]), .sel(tst_mode), .clk_out(clk_dn_g[2]));
    clock_mux u_cmux_dn3 (.clk0(clk_dn), .clk1(shift_clk[3]), .sel(tst_mode), .clk_out(clk_dn_g[3]));

    // reset synchronizers
    reset_sync u_rsync_core (
        .clk        (clk_core_g[0]),
        .rst_n_in   (rst_core_n),
        .test_mode  (tst_mode),
        .test_rst_n (rst_tst_n),
        .rst_n_out  (rst_core_n_s)
    );

    reset_sync u_rsync_up (
        .clk        (clk_up_g[0]),
        .rst_n_in   (rst_up_n),
        .test_mode  (tst_mode),
        .test_rst_n (rst_tst_n),
        .rst_n_out  (rst_up_n_s)
    );

    reset_sync u_rsync_dn (
        .clk        (clk_dn_g[0]),
        .rst_n_in   (rst_dn_n),
        .test_mode  (tst_mode),
        .test_rst_n (rst_tst_n),
        .rst_n_out  (rst_dn_n_s)
    );

    // The divider keeps its own synchronized reset in the test modes, where
    // it produces the shift clocks.
    reset_sync u_rsync_tst (
        .clk        (clk_tst),
        .rst_n_in   (rst_tst_n),
        .test_mode  (1'b0),
        .test_rst_n (rst_tst_n),
        .rst_n_out  (rst_tst_s)
    );

    // functional core reset
    always @(posedge clk_core_g[0] or negedge rst_core_n_s) begin
        if (!rst_core_n_s)
            func_run_q <= 1'b0;
        else
            func_run_q <= ~mbist_hold;
    end

    assign rst_func_n = tst_mode ? rst_tst_n : func_run_q;

endmodule
