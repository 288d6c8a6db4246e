`timescale 1ns / 1ps

module scan_capture_tb;

    `include "se_delay.vh"

    reg         clk_tst = 1'b0;
    reg         rst_tst_n = 1'b0;
    reg         tst_se = 1'b1;
    reg  [15:0] tst_si = 16'h0000;
    wire [15:0] tst_so;
    wire [1:0]  tst_phase;
    reg  [31:0] up_rx_data = 32'h0;
    reg  [3:0]  up_rx_k = 4'h0;
    reg  [31:0] dn_rx_data = 32'h0;
    reg  [3:0]  dn_rx_k = 4'h0;
    reg  [31:0] loc_ul_tdata = 32'h0;
    reg  [4:0]  loc_ul_tdest = 5'h0;
    reg  [2:0]  loc_flags = 3'h0;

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
        .tst_se          (tst_se),
        .tst_si          (tst_si),
        .tst_so          (tst_so),
        .tst_phase       (tst_phase),
        .tst_mbist_start (1'b0),
        .tst_mbist_done  (),
        .tst_mbist_fail  (),
        .up_rx_data      (up_rx_data),
        .up_rx_k         (up_rx_k),
        .up_tx_data      (),
        .up_tx_k         (),
        .dn_rx_data      (dn_rx_data),
        .dn_rx_k         (dn_rx_k),
        .dn_tx_data      (),
        .dn_tx_k         (),
        .loc_dl_tdata    (),
        .loc_dl_tdest    (),
        .loc_dl_tlast    (),
        .loc_dl_tvalid   (),
        .loc_dl_tready   (loc_flags[0]),
        .loc_ul_tdata    (loc_ul_tdata),
        .loc_ul_tdest    (loc_ul_tdest),
        .loc_ul_tlast    (loc_flags[1]),
        .loc_ul_tvalid   (loc_flags[2]),
        .loc_ul_tready   ()
    );

    `include "flops.vh"

    // The tester waits this long after every change of tst_se before the next clk_tst edge.
    localparam integer SE_WAIT = $rtoi($ceil(SE_DELAY)) + 10;
    localparam integer CHANGED_PERCENT = 2;

    // shift clock monitor
    // roots are the twelve clock mux outputs, 3 * group + {core, up, dn}
    integer root_edges [0:11];
    integer quiet_edges;
    reg     stopped = 1'b0;
    realtime se_changed = -1.0e9;

    genvar root;
    generate
        for (root = 0; root < 12; root = root + 1) begin : g_root
            always @(posedge roots[root]) begin
                root_edges[root] = root_edges[root] + 1;
                if (stopped || $realtime - se_changed < SE_WAIT) begin
                    if (quiet_edges < 3)
                        $display("shift clock root %0d (group %0d) rose at %0.1f ns, %0s", root, root / 3, $realtime,
                                 stopped ? "clk_tst stopped" : "too soon after tst_se changed");
                    quiet_edges = quiet_edges + 1;
                end
            end
        end
    endgenerate

    always @(posedge clk_tst)
        if (stopped || $realtime - se_changed < SE_WAIT) begin
            if (quiet_edges < 3)
                $display("clk_tst rose at %0.1f ns, too soon after tst_se changed", $realtime);
            quiet_edges = quiet_edges + 1;
        end

    // results
    integer passed = 0;
    integer failed = 0;

    task automatic result(input string name, input integer wrong);
        if (wrong == 0) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL: %0s", name);
        end
    endtask

    function automatic integer length_of(input integer chain);
        length_of = LENGTHS[chain * 16 +: 16];
    endfunction

    function automatic integer offset_of(input integer chain);
        offset_of = OFFSETS[chain * 16 +: 16];
    endfunction

    // patterns: bit k of a chain enters at its group's shift edge k + 1
    reg [MAX_LENGTH-1:0] pattern [0:31];
    reg [1:0]            last_phase = 2'b00;
    integer              seed = 32'h0ca97e5;

    // One clk_tst period. The scan flops' clock pins are sampled in the high phase, and
    // the tester reads tst_phase at the falling edge to learn which group's shift clock rose.
    reg [FLOPS-1:0] clk_high;

    task automatic pulse(output integer group);
        clk_tst = 1'b1;
        #2;
        clk_high = flop_clk;
        #3;
        clk_tst = 1'b0;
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
    endtask

    task automatic clear_edges;
        for (int index = 0; index < 12; index = index + 1)
            root_edges[index] = 0;
    endtask

    // Shift MAX_LENGTH bits into every chain. With compare set, tst_so is checked
    // against expected. Bit 0 is on tst_so before the first edge, and the last flop
    // of a chain comes out first.
    integer unload_wrong [0:15];

    task automatic shift(input integer pass, input reg compare, input reg [FLOPS-1:0] expected);
        integer shifts [0:3];
        integer group;
        integer length;
        integer pulses;
        integer stray;
        pulses = 0;
        stray = 0;
        for (int index = 0; index < 4; index = index + 1)
            shifts[index] = 0;
        for (int chain = 0; chain < 16; chain = chain + 1) begin
            unload_wrong[chain] = 0;
            tst_si[chain] = pattern[16 * pass + chain][0];
            if (compare && tst_so[chain] !== expected[offset_of(chain) + length_of(chain) - 1])
                unload_wrong[chain] = unload_wrong[chain] + 1;
        end
        while (shifts[3] < MAX_LENGTH && pulses < 4 * MAX_LENGTH + 8) begin
            pulse(group);
            pulses = pulses + 1;
            if (group < 0 || shifts[group] >= MAX_LENGTH) begin
                if (shifts[0] > 0)
                    stray = stray + 1;
            end else begin
                shifts[group] = shifts[group] + 1;
                for (int chain = 4 * group; chain < 4 * group + 4; chain = chain + 1) begin
                    length = length_of(chain);
                    if (compare && shifts[group] < length
                        && tst_so[chain] !== expected[offset_of(chain) + length - 1 - shifts[group]]) begin
                        if (unload_wrong[chain] < 3)
                            $display("chain %0d: unload bit %0d is %b, captured %b", chain, shifts[group],
                                     tst_so[chain], expected[offset_of(chain) + length - 1 - shifts[group]]);
                        unload_wrong[chain] = unload_wrong[chain] + 1;
                    end
                    if (shifts[group] < MAX_LENGTH)
                        tst_si[chain] = pattern[16 * pass + chain][shifts[group]];
                end
            end
            #5;
        end
        if (stray != 0 || shifts[0] != MAX_LENGTH || shifts[1] != MAX_LENGTH || shifts[2] != MAX_LENGTH)
            $display("shift %0d: %0d pulses, group edges %0d %0d %0d %0d, %0d pulses with no new group edge", pass,
                     pulses, shifts[0], shifts[1], shifts[2], shifts[3], stray);
    endtask

    // every scan flop against the pattern it was loaded with
    task automatic check_load(input string name, input integer pass);
        integer wrong;
        integer length;
        integer index;
        for (int chain = 0; chain < 16; chain = chain + 1) begin
            wrong = 0;
            length = length_of(chain);
            for (int position = 0; position < length; position = position + 1) begin
                index = offset_of(chain) + position;
                if (flop_q[index] !== pattern[16 * pass + chain][MAX_LENGTH - 1 - position]) begin
                    if (wrong < 3)
                        $display("chain %0d: %0s flop %0d (%0s) holds %b, loaded %b", chain, name, position,
                                 flop_names[index], flop_q[index], pattern[16 * pass + chain][MAX_LENGTH - 1 - position]);
                    wrong = wrong + 1;
                end
            end
            result($sformatf("%0s, chain %0d: %0d of %0d flops wrong", name, chain, wrong, length), wrong);
        end
    endtask

    // each group's shift clocks rose the given number of times since clear_edges
    task automatic check_edges(input string name, input integer count);
        integer wrong;
        for (int group = 0; group < 4; group = group + 1) begin
            wrong = 0;
            for (int domain = 0; domain < 3; domain = domain + 1)
                if (root_edges[3 * group + domain] != count)
                    wrong = wrong + 1;
            result($sformatf("%0s, group %0d: shift clock roots rose %0d %0d %0d times, not %0d", name, group,
                             root_edges[3 * group], root_edges[3 * group + 1], root_edges[3 * group + 2], count), wrong);
        end
    endtask

    // Change tst_se with clk_tst stopped and wait. Neither a shift clock nor a flop
    // may move in the meantime.
    task automatic change_se(input string name, input reg value);
        reg [FLOPS-1:0] held;
        integer moved;
        quiet_edges = 0;
        stopped = 1'b1;
        #10;
        held = flop_q;
        tst_se = value;
        se_changed = $realtime;
        #(SE_WAIT);
        moved = 0;
        for (int index = 0; index < FLOPS; index = index + 1)
            if (flop_q[index] !== held[index])
                moved = moved + 1;
        result($sformatf("%0s: %0d clock edges and %0d flops changed while clk_tst was stopped", name, quiet_edges,
                         moved), quiet_edges + moved);
        stopped = 1'b0;
    endtask

    reg [FLOPS-1:0] sample_q [0:4];
    reg [FLOPS-1:0] sample_d [0:3];
    reg [FLOPS-1:0] clocked [0:3];
    integer         gated [0:15];
    integer         group;
    integer         index;
    integer         edge_wrong [0:15];
    integer         race_wrong [0:15];
    integer         changed [0:15];
    integer         group_changed;
    integer         group_flops;
    integer         changed_total;

    initial begin
        for (int pass = 0; pass < 32; pass = pass + 1)
            for (int bit_index = 0; bit_index < MAX_LENGTH; bit_index = bit_index + 1)
                pattern[pass][bit_index] = $random(seed);
        {up_rx_data, up_rx_k, dn_rx_data, dn_rx_k, loc_ul_tdata, loc_ul_tdest, loc_flags} =
            {$random(seed), $random(seed), $random(seed), $random(seed)};
        result($sformatf("chain list: %0d problems against the netlist", LIST_PROBLEMS), LIST_PROBLEMS);
        quiet_edges = 0;
        clear_edges();

        // reset
        repeat (6) pulse(group);
        #2;
        rst_tst_n = 1'b1;
        #3;
        clear_edges();

        // load
        shift(0, 1'b0, '0);
        check_edges("load", MAX_LENGTH);
        #1;
        check_load("load", 0);
        change_se("tst_se to 0", 1'b0);

        // capture over one divider cycle
        // The memory models are empty, so the registers beside the SRAMs capture 0.
        clear_edges();
        for (int step = 0; step < 4; step = step + 1) begin
            sample_q[step] = flop_q;
            sample_d[step] = flop_d;
            clocked[step] = ~flop_clk;
            pulse(group);
            clocked[step] = clocked[step] & clk_high;
            result($sformatf("capture edge %0d reached group %0d", step, group), group != step);
            #5;
        end
        sample_q[4] = flop_q;
        check_edges("capture", 1);

        // A flop is clocked and changes only at its own group's edge, unless a clock
        // gate holds it. A clocked flop takes the D it had just before the edge, and a
        // different value means that D moved within the edge's own time step, which is
        // a race in zero-delay simulation.
        changed_total = 0;
        for (int chain = 0; chain < 16; chain = chain + 1) begin
            group = chain / 4;
            edge_wrong[chain] = 0;
            race_wrong[chain] = 0;
            changed[chain] = 0;
            gated[chain] = 0;
            for (int position = 0; position < length_of(chain); position = position + 1) begin
                index = offset_of(chain) + position;
                for (int step = 0; step < 4; step = step + 1)
                    if (sample_q[step + 1][index] !== sample_q[step >= group ? 4 : 0][index]
                        || (clocked[step][index] && step != group)) begin
                        if (edge_wrong[chain] < 3)
                            $display("chain %0d: flop %0d (%0s) of group %0d was clocked or changed at capture edge %0d",
                                     chain, position, flop_names[index], group, step);
                        edge_wrong[chain] = edge_wrong[chain] + 1;
                    end
                if (!clocked[group][index])
                    gated[chain] = gated[chain] + 1;
                if (sample_q[4][index] !== (clocked[group][index] ? sample_d[group][index] : sample_q[0][index])) begin
                    if (race_wrong[chain] < 3)
                        $display("chain %0d: flop %0d (%0s) captured %b, its D was %b before the edge, %0s", chain,
                                 position, flop_names[index], sample_q[4][index], sample_d[group][index],
                                 clocked[group][index] ? "clocked" : "not clocked");
                    race_wrong[chain] = race_wrong[chain] + 1;
                end
                if (sample_q[4][index] !== sample_q[0][index])
                    changed[chain] = changed[chain] + 1;
            end
            changed_total = changed_total + changed[chain];
            result($sformatf("capture, chain %0d: %0d of %0d flops clocked or changed away from their group's edge",
                             chain, edge_wrong[chain], length_of(chain)), edge_wrong[chain]);
            result($sformatf("capture, chain %0d: %0d of %0d flops did not capture their D", chain, race_wrong[chain],
                             length_of(chain)), race_wrong[chain]);
        end

        // A capture that changes few flops points at a clock or scan-enable fault.
        for (group = 0; group < 4; group = group + 1) begin
            group_changed = 0;
            group_flops = 0;
            for (int chain = 4 * group; chain < 4 * group + 4; chain = chain + 1) begin
                group_changed = group_changed + changed[chain];
                group_flops = group_flops + length_of(chain);
            end
            $display("capture changed %0d of %0d flops of group %0d (%0.1f%%)", group_changed, group_flops, group,
                     100.0 * group_changed / group_flops);
            result($sformatf("capture, group %0d: only %0d of %0d flops changed", group, group_changed, group_flops),
                   group_changed * 100 < CHANGED_PERCENT * group_flops);
        end

        // unload while the second pattern goes in
        change_se("tst_se to 1", 1'b1);
        clear_edges();
        shift(1, 1'b1, sample_q[4]);
        check_edges("unload", MAX_LENGTH);
        for (int chain = 0; chain < 16; chain = chain + 1)
            result($sformatf("unload, chain %0d: %0d of %0d bits differ from the captured flops", chain,
                             unload_wrong[chain], length_of(chain)), unload_wrong[chain]);
        #1;
        check_load("second load", 1);

        $display("chain  group  flops  gated  changed  away  races  unload");
        for (int chain = 0; chain < 16; chain = chain + 1)
            $display("%5d  %5d  %5d  %5d  %7d  %4d  %5d  %6d", chain, chain / 4, length_of(chain), gated[chain],
                     changed[chain], edge_wrong[chain], race_wrong[chain], unload_wrong[chain]);
        $display("tst_se wait %0d ns, capture changed %0d of %0d flops", SE_WAIT, changed_total, FLOPS);
        $display("scan capture: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "scan capture failed");
        $finish;
    end

    initial begin
        #(100 * (4 * MAX_LENGTH + 200) + 4 * SE_WAIT);
        $display("scan capture: time-out");
        $display("scan capture: %0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "scan capture: time-out");
    end

endmodule
