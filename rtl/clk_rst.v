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
    input        tst_se,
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
    wire [1:0] div_clk_n;
    wire [3:0] shift_clk;
    reg        div_run_q;
    reg  [1:0] div_hold_q;
    reg  [1:0] div_q;
    reg        func_run_q;

    // shift-clock divider
    always @(posedge clk_tst or negedge rst_tst_s) begin
        if (!rst_tst_s)
            div_run_q <= 1'b0;
        else
            div_run_q <= 1'b1;
    end

    // The counter is cleared one clk_tst edge after the gate enables fall and
    // held by a reset one edge later, never directly by rst_tst_n, because a
    // direct clear would race the enables into the gate latches and could let
    // a shift clock rise. div_hold_q has no reset for the same reason.
    always @(posedge clk_tst) begin
        div_hold_q[0] <= div_run_q;
        div_hold_q[1] <= div_hold_q[0];
    end

    always @(posedge clk_tst or negedge div_hold_q[1]) begin
        if (!div_hold_q[1]) begin
            div_q <= 2'b00;
        end else begin
            div_q[0] <= div_hold_q[0] & ~div_q[1];
            div_q[1] <= div_hold_q[0] & div_q[0];
        end
    end

    assign div_clk_n = ~div_q;
    assign tst_phase = div_q;

    // shift-clock gates
    // The scan enable is kept off the gates so that a reset stops the shift
    // clocks in every mode.
    clock_gate u_sgate0 (
        .clk     (div_q[0]),
        .en      (div_run_q),
        .test_en (1'b0),
        .gclk    (shift_clk[0])
    );

    clock_gate u_sgate1 (
        .clk     (div_q[1]),
        .en      (div_run_q),
        .test_en (1'b0),
        .gclk    (shift_clk[1])
    );

    clock_gate u_sgate2 (
        .clk     (div_clk_n[0]),
        .en      (div_run_q),
        .test_en (1'b0),
        .gclk    (shift_clk[2])
    );

    clock_gate u_sgate3 (
        .clk     (div_clk_n[1]),
        .en      (div_run_q),
        .test_en (1'b0),
        .gclk    (shift_clk[3])
    );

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
