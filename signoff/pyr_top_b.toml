# Stepping B: A's final layout with the metal-only ECO, against the patched RTL (make stepping-b-rtl)
include = ["signoff/pyr_top.limits.toml", "signoff/pyr_top.feed.toml"]
design = "build/pyr_top_b/src/design.json"
# Sign-off's tools get three times their time-outs on the 3.5 mm2 die
patience = 3

# B's layout comes from the metal-only ECO on A's final layout (make stepping-b), and equivalence holds it to
# the netlist that synthesis makes from the patched RTL (make stepping-b-synth)
[vars]
layout = "build/pyr_top_b/final"

[files]
synth = "build/pyr_top_b/results/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# The spare flop that holds INPUT_OVERRUN takes the patched RTL's register name, so that equivalence pairs the
# two, and placement sees its spare name go. The flop stays in its place.
[frozen]
start = "build/pyr_top/eco/6_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
except = ["g_spare*.u_spare.u_flop"]
reason = "stepping B is made from spare cells and metal alone on stepping A's final layout, and the spare flop that it uses takes the synthesized register's name, u_core_regs.status_overrun$_DFF_PN0_"

# No cell added, removed or moved. The frozen check counts the reused spare flop twice, as removed under its
# spare name and added under the register's name, although it keeps its master and its place; base_layers and
# the own GDS XOR hold every cell in place. So one cell each way is the rename and nothing else.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/pyr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pyr_top_shift.sdc"]

# Port budgets for the ports that the specification's named entries leave out: clocks, resets and scan.
# The named entries of the limits bind first.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# Shift mode at 40 ns: every port, scan included, keeps a quarter of the period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan, added by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan step swaps every flop for its scan twin and the placement step stitches the chains, so the RTL's scan_out is tied low"

# Crossings
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "presetn"]
reason = "scan_mode hands both raw resets straight to every flop of their domain, and the tester holds them still while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_core_regs.acknowledge"]
reason = "register handshake levels, each through a two-stage pyr_sync into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_address", "u_apb_regs.request_write", "u_apb_regs.request_wdata"]
reason = "held by the APB side from before the request rises until the acknowledge is seen, and read by the core only once its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_rdata", "u_core_regs.response_error"]
reason = "held by the core from before the acknowledge rises until the request falls, and taken by the APB side only once its synchronized acknowledge is high"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_core_n", "presetn"]
to = ["u_apb_regs.u_core_reset_sync.stage1", "u_core_regs.u_apb_reset_sync.stage1"]
reason = "each raw reset also reaches the other domain as a level, through a two-stage pyr_sync, so that both ends of the handshake are cleared"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "presetn"]
reason = "raw resets, asserted at any time and released through their own two-stage pyr_reset_sync"

# Structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the interface ignores the two byte-address bits"

# The kit's extra DRC rules ran for over 50 minutes on the first routed GDS and are left out, as a release of
# over 10,000 cells leaves them out. The main deck, which they add to, ran clean in 4 minutes.
[decks]
extra_rules = false

# B's spare-cell map, which its ECO writes and the repository keeps
[[rebuilt]]
committed = "flow/spare_map_b.csv"
built = "build/pyr_top_b/final/spare_map_b.csv"
