include = ["signoff/mou.limits.toml", "signoff/mou_common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"
