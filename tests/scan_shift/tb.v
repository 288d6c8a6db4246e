`timescale 1ns / 1ps

module scan_shift_tb;

    `include "chains.vh"

    reg         clk_tst = 1'b0;
    reg         rst_tst_n = 1'b0;
    reg  [15:0] tst_si = 16'h0000;
    wire [15:0] tst_so;
    wire [1:0]  tst_phase;

    adm dut (
        .clk_core        (1'b0),
        .clk_up          (1'b0),
        .clk_dn          (1'b0),
        .clk_tst         (clk_tst),
        .rst_core_n      (1'b1),
        .rst_up_n        (1'b1),
        .rst_dn_n        (1'b1),
        .rst_tst_n       (rst_tst_n),
        .tst_mode        (1'b1),
        .tst_se          (1'b1),
        .tst_si          (tst_si),
        .tst_so          (tst_so),
        .tst_phase       (tst_phase),
        .tst_mbist_start (1'b0),
        .tst_mbist_done  (),
        .tst_mbist_fail  (),
        .up_rx_data      (32'h0),
        .up_rx_k         (4'h0),
        .up_tx_data      (),
        .up_tx_k         (),
        .dn_rx_data      (32'h0),
        .dn_rx_k         (4'h0),
        .dn_tx_data      (),
        .dn_tx_k         (),
        .loc_dl_tdata    (),
        .loc_dl_tdest    (),
        .loc_dl_tlast    (),
        .loc_dl_tvalid   (),
        .loc_dl_tready   (1'b0),
        .loc_ul_tdata    (32'h0),
        .loc_ul_tdest    (5'h0),
        .loc_ul_tlast    (1'b0),
        .loc_ul_tvalid   (1'b0),
        .loc_ul_tready   ()
    );

    always #5 clk_tst = ~clk_tst;

    // A pattern of twice the longest chain is shifted through every chain, so each
    // chain is loaded and then unloaded while the next half goes in.
    localparam integer SHIFTS = 2 * MAX_LENGTH + 2;

    reg [SHIFTS-1:0] pattern [0:15];
    integer          shifts [0:3];
    integer          errors [0:15];
    integer          checked [0:15];
    reg  [1:0]       last_phase;
    integer          chain;
    integer          group;
    integer          bit_index;
    integer          length;
    integer          seed;
    integer          failed;

    initial begin
        seed = 32'h5ca1ab1e;
        for (chain = 0; chain < 16; chain = chain + 1) begin
            for (bit_index = 0; bit_index < SHIFTS; bit_index = bit_index + 1)
                pattern[chain][bit_index] = $random(seed);
            errors[chain] = 0;
            checked[chain] = 0;
            tst_si[chain] = pattern[chain][0];
        end
        for (group = 0; group < 4; group = group + 1)
            shifts[group] = 0;
        repeat (6) @(posedge clk_tst);
        rst_tst_n = 1'b1;
    end

    // The tester reads tst_phase half a clk_tst cycle after each edge to learn which
    // group's shift clock rose, then checks that group's outputs and drives its next bits.
    initial last_phase = 2'b00;

    always @(negedge clk_tst) begin
        group = -1;
        if (!last_phase[0] && tst_phase[0])
            group = 0;
        else if (!last_phase[1] && tst_phase[1])
            group = 1;
        else if (last_phase[0] && !tst_phase[0])
            group = 2;
        else if (last_phase[1] && !tst_phase[1])
            group = 3;
        last_phase = tst_phase;
        if (group >= 0 && shifts[group] < SHIFTS) begin
            for (chain = 4 * group; chain < 4 * group + 4; chain = chain + 1) begin
                length = LENGTHS[chain * 16 +: 16];
                bit_index = shifts[group] - length + 1;
                if (bit_index >= 0) begin
                    checked[chain] = checked[chain] + 1;
                    if (tst_so[chain] !== pattern[chain][bit_index]) begin
                        if (errors[chain] < 3)
                            $display("chain %0d: shift %0d gave %b, loaded %b", chain, shifts[group],
                                     tst_so[chain], pattern[chain][bit_index]);
                        errors[chain] = errors[chain] + 1;
                    end
                end
                if (shifts[group] + 1 < SHIFTS)
                    tst_si[chain] = pattern[chain][shifts[group] + 1];
            end
            shifts[group] = shifts[group] + 1;
        end
    end

    initial begin
        wait (shifts[0] == SHIFTS && shifts[1] == SHIFTS && shifts[2] == SHIFTS && shifts[3] == SHIFTS);
        failed = 0;
        for (chain = 0; chain < 16; chain = chain + 1) begin
            $display("chain %2d  group %0d  %4d flops  %4d bits compared  %0d wrong", chain, chain / 4,
                     LENGTHS[chain * 16 +: 16], checked[chain], errors[chain]);
            if (errors[chain] != 0 || checked[chain] == 0)
                failed = failed + 1;
        end
        $display("%0d passed, %0d failed", 16 - failed, failed);
        if (failed != 0)
            $fatal(1, "scan shift failed");
        $finish;
    end

    initial begin
        #(40 * (SHIFTS + 20));
        $fatal(1, "scan shift: time-out, shift clocks reached %0d %0d %0d %0d edges",
               shifts[0], shifts[1], shifts[2], shifts[3]);
    end

endmodule
