include = ["signoff/adm.limits.toml", "signoff/adm.common.toml", "signoff/adm-$variant.toml"]
name = "adm-$variant"
design = "design.json"
patience = 4

[vars]
variant = "func"
flow_variant = "c9"

[files]
synth = "build/flow/results/ihp-sg13g2/adm/$flow_variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/adm/$flow_variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/adm/$flow_variant/6_final.gds"

