include = ["signoff/adm.limits.toml", "signoff/adm-$variant.toml"]
name = "adm-$variant"
design = "design.json"
patience = 4

[vars]
variant = "func"

[files]
synth = "build/flow/results/ihp-sg13g2/adm/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/adm/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/adm/base/6_final.gds"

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
