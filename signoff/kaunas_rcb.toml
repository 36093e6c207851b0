include = ["signoff/kaunas_rcb.limits.toml", "signoff/kaunas_rcb.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/kaunas_rcb.v"
odb = "build/flow/results/asap7/kaunas_rcb/base/6_final.odb"
gds = "build/flow/results/asap7/kaunas_rcb/base/6_final.gds"
