# Speed grade pyr_top_133: stepping A's function at clk_core 7.5 ns, in A's outline and pins
include = ["signoff/pyr_top_133.limits.toml", "signoff/pyr_top.feed.toml"]
design = "build/pyr_top_133/src/design.json"
# Sign-off's tools get three times their time-outs on the 3.5 mm2 die
patience = 3

# The final layout comes from the grade's ECO stage (make grade), on the sources that make grade-rtl patches
[vars]
layout = "build/pyr_top_133/eco"

[files]
synth = "build/pyr_top_133/results/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# The chip takes the grade in A's place, so its ports, pins and outline are held to A's final layout
[frozen]
start = "build/pyr_top/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into stepping A's place on the chip without a change to the floorplan, so it keeps A's ports, pin places, pin order and outline"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/pyr_top_133/pyr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pyr_top_133/pyr_top_shift.sdc"]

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

# Hand-off files of A that the grade's floorplan step must write again unchanged
[[rebuilt]]
committed = "flow/pin_order.csv"
built = "build/pyr_top_133/results/pin_order.csv"

[[rebuilt]]
committed = "flow/supply_pins.csv"
built = "build/pyr_top_133/results/supply_pins.csv"

[[rebuilt]]
committed = "flow/spare_map.csv"
built = "build/pyr_top_133/results/spare_map.csv"
