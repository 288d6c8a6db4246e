include = ["signoff/adm.limits.toml", "signoff/adm.common.toml", "signoff/adm-$variant.toml"]
name = "adm_slip-$variant"
design = "build/eco_slip/design.json"
patience = 4

[vars]
variant = "func"

[files]
synth = "build/flow/results/ihp-sg13g2/adm/slip_synth/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/adm/slip/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/adm/slip/6_final.gds"

# the routed database of release 1.0, which the ECO may only add to
[frozen]
start = "build/flow/results/ihp-sg13g2/adm/c3/6_final.odb"
keep = ["pins", "outline", "placement"]
reason = "release 1.1 is a functional ECO on the frozen database of release 1.0"

# the ECO's own targets. The patch is about 750 cells: 712 gates and 24 flops
# from the proved cones (eco/cones.py, run slip8; its first estimate of about
# 500 came from cones that reused inner nets and were wrong), some twenty
# buffers that keep nets within the fanout limit, and the cells of the repair
# stage; diodes are not counted. The nets routed again are those the patch
# makes (about 700), those whose pins it changes and those that cross its
# cells or diodes: 1,871 by the script's count in run slip8, and sign-off
# counted 1.38 times the script's figure in run slip7 (2,019 for 1,461). The
# bound was 2,500 for the first patch and is 3,500 for this one.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 3500
