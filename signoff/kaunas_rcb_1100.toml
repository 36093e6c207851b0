include = ["signoff/kaunas_rcb_1100.limits.toml"]
design = "design_1100.json"
patience = 4

# Release 1.2's patched RTL, synthesised for the grade.
[files]
synth = "build/g1100/synth/kaunas_rcb.v"
odb = "build/flow/results/asap7/kaunas_rcb/g1100/6_final.odb"
gds = "build/flow/results/asap7/kaunas_rcb/g1100/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/kaunas_rcb_1100.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/kaunas_rcb_1100.sdc"]
vars = { SDC_MODE = "shift" }

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/sram_report_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/sram_report_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"

# PORTS IN SHIFT MODE AND SCAN PORTS
# The specification budgets the functional ports in func. In shift they keep
# the same budgets, and the scan ports get 40% of the 10 ns shift period. In
# func the scan ports get 40% of the grade's core period, as in the SDC.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ldpc_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "uci_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3636]
output_ns = [0.0, 0.3636]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_trans[0]"]
reason = "the AHB-Lite slave takes every transfer as a single access and does not use the protection signals, so HBURST, HPROT and the sequential bit of HTRANS change nothing (Interface, AHB-Lite slave)"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.commit_req", "u_core_ctrl.commit_ack", "u_core_ctrl.tx_open", "u_core_ctrl.tag_sticky", "u_ahb_regs.u_sync_busy0.d", "u_ahb_regs.u_sync_busy1.d"]
reason = "commit handshake and status levels, each into a two-flop synchroniser of the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_n"]
reason = "asynchronous core reset pin into its three-stage synchroniser on clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_reset.stage1_n"]
reason = "asynchronous AHB reset pin into its three-stage synchroniser on hclk"

[[crossing]]
scheme = "reset"
from = ["u_ahb_reset.stage2_n", "u_core_reset.stage2_n"]
reason = "each domain's synchronised reset, which the other domain sees through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.g_word[*].g_stored.value", "u_ahb_regs.commit_new", "u_ahb_regs.commit_ctx", "u_ahb_regs.ack_reserved"]
reason = "configuration of a commit, held by the AHB side from the request until the synchronised acknowledgement returns, and loaded on clk only when the synchronised request is seen"
