# Sarnen-ME sign-off configuration

include = "signoff/sarnen_me.common.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/results/asap7/sarnen_me/base/1_synth.v"
odb = "build/flow/7_final.odb"
gds = "build/flow/7_final.gds"
