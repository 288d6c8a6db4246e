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

[[crossing]]
scheme = "synchroniser"
from = ["u_*_rx_fifo.*slip_toggle_q", "u_up_tx_fifo.*restart_toggle_q"]
reason = "toggles: a slip of an RX FIFO on the port clock, and an underflow of the upstream TX port half, each taken into the core through a two-flop synchronizer"

# the ECO's own targets. The patch is about 500 cells: 420 gates and 24 flops
# from the cone copy, some twenty buffers that keep nets within the fanout
# limit, and the hold and slew cells of the repair. It makes about 600 nets and
# touches as many, so 2,500 leaves room for the repair's rerouting.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 2500
