include = ["signoff/kaunas_rcb.limits.toml", "signoff/kaunas_rcb.common.toml"]
design = "eco/design.json"
patience = 4

# The patched RTL's netlist, so that equiv and rtl judge the new function.
[files]
synth = "build/eco/synth/kaunas_rcb.v"
odb = "build/flow/results/asap7/kaunas_rcb/eco/6_final.odb"
gds = "build/flow/results/asap7/kaunas_rcb/eco/6_final.gds"

# RELEASE 1.1 AS THE START
[frozen]
start = "build/flow/results/asap7/kaunas_rcb/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_ahb_regs.u_sync_busy0.d$_SDFF_PN0_", "u_ahb_regs.u_sync_busy1.d$_SDFF_PN0_", "_110868_"]
reason = "the ECO gives the two context-busy registers their names in the patched netlist, the status registers of the change take the names they had, and the inverter between a context-busy register and its synchroniser drives nothing after the change and is removed"

# PLAN OF THE CHANGE
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "nets_rerouted"
max = 40
