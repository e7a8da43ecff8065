# Sarnen-ME metal-fix drill sign-off configuration

include = "signoff/sarnen_me.common.toml"
name = "sarnen_me-drill"
design = "build/drill/design.json"
patience = 3

# The reference is the release RTL with the revision patch, synthesized again, and the
# layout is the faulty build's final database after the change list.
[files]
synth = "build/drill/fixed/build/synth/results/asap7/sarnen_me/base/1_synth.v"
odb = "build/drill/fixed/build/fix/8_fix.odb"
gds = "build/drill/fixed/build/fix/8_fix.gds"

[frozen]
start = "build/drill/base/build/flow/7_final.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only fix: every cell, fill and place as in the faulty build, and the M8 and M9 grid with its vias unchanged"

# a fix in metal alone
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The fix stage reports 13 changed nets: 9 of the spare connections and 2 for each of the
# two revision bits that flip. Every one must be rerouted, and no other.
[[goal]]
figure = "nets_rerouted"
min = 13
max = 13
