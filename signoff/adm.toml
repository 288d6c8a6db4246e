include = ["signoff/adm.limits.toml", "signoff/adm-$variant.toml"]
name = "adm-$variant"
design = "design.json"
patience = 4

[vars]
variant = "func"
flow_variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/adm/$flow_variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/adm/$flow_variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/adm/$flow_variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { tst_se = 0, tst_mode = 0 }
ports = ["tst_so*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

# The divider runs on the test clock in every mode. The specification's limits
# give the test clock for the test modes only; the functional mode holds it to
# the same period and uncertainty.
[[timing.clock]]
name = "clk_tst"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Yosys writes the queue write of loc_dl (an indexed part-select on a packed
# vector) as a part-select with a negative base, which Verilator 5.046 reads
# as zeros, so every run that drains dropped samples fails with no mutant on.
[[mutants.keep]]
module = "loc_dl"
reason = "the netlist that Yosys writes for its queue write simulates wrongly under Verilator 5.046 (negative part-select base)"

[[coverage.exclude]]
module = "ul_remap"
text = ["tail0_valid ? tail0_addr", "tail0_valid ? tail0_word", "if (head0_valid) begin",
        "tail1_valid ? tail1_addr", "tail1_valid ? tail1_word", "if (head1_valid) begin"]
reason = "downstream slots reach ul_remap at most two cycles in a row (slots 6 and 7 complete in one word), so a bank's write queue never holds a second slot"

[[coverage.exclude]]
module = "mbist"
text = ["else if (mismatch != 14'd0)"]
reason = "a miscompare needs a defective memory; the memory models have no fault and the bench may not force one inside the design"

[[coverage.exclude]]
module = "up_framer"
text = ["slot_q <= slot_ok ? ul_slot_data : 30'd0;"]
reason = "ul_remap runs every core frame in sync once the 256-cycle table clear is over, and sync takes two hyperframes after any reset, so every slot that the framer takes is presented"
