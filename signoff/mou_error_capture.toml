include = ["signoff/mou_error_capture.limits.toml", "signoff/mou_common.toml"]
design = "eco/error_capture/design.json"

[files]
synth = "build/error_capture/results/1_synth.v"
odb = "build/error_capture/results/6_final.odb"
gds = "build/error_capture/results/6_final.gds"
