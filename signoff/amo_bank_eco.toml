# Metal-only ECO of the bank, outside the build: its files are built at commit 3450f9c

include = "signoff/amo_bank.limits.toml"
design = "designs/amo_bank_eco.json"

[files]
synth = "build/eco/amo_bank/synth/amo_bank.v"
def = "build/amo_bank/results/asap7/amo_bank/eco/6_final.def"
gds = "build/amo_bank/results/asap7/amo_bank/eco/6_final.gds"

# A metal-only ECO on the base's routed database: ports, pins, outline, placement, every cell and
# fill cell and the clock tree stay as the base has them; only the changed nets' wires on M2 to M6
# and their vias are new. No layer is frozen whole: every new connection to a cell pin needs a
# VIA12, which the check counts on M1.
[frozen]
start = "build/amo_bank/results/asap7/amo_bank/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/macros/fakeregfile_128x64.sv"]

# Functional mode, with scan off
[[mode]]
name = "func"
sdc = ["constraints/amo_bank.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/amo_bank.sdc"]

# Bank ports, against the mean clock arrival inside the bank. Inputs arrive 0.80 ns after the
# clock, but for the ready inputs, which may steer the output registers' hold and arrive at 0.60 ns.
[[timing.port]]
name = ["l2_req_ready", "ret_ready"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan flops and chains come from the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement"

# Port bits that the bank has no use for
[[allow]]
what = "unread_input"
names = ["in0_data[139]", "in0_data[138]", "in1_data[139]", "in1_data[138]", "l2_rsp_data[95]", "l2_rsp_data[94]", "l2_rsp_data[93]", "l2_rsp_data[92]", "l2_rsp_data[91]", "l2_rsp_data[90]", "l2_rsp_data[89]", "l2_rsp_data[87]", "l2_rsp_data[86]", "l2_rsp_data[85]", "l2_rsp_data[84]", "l2_rsp_data[83]", "l2_rsp_data[82]", "l2_rsp_data[81]", "l2_rsp_data[80]", "l2_rsp_data[79]", "l2_rsp_data[78]", "l2_rsp_data[77]", "l2_rsp_data[76]", "l2_rsp_data[75]", "l2_rsp_data[74]", "l2_rsp_data[73]", "l2_rsp_data[72]", "l2_rsp_data[71]", "l2_rsp_data[70]", "l2_rsp_data[69]", "l2_rsp_data[68]"]
reason = "the top rejects misaligned atomics, so address bits 1:0 arrive as zero; of an L2 response the bank reads only the fault bit of the status, and of the tag only the entry (bits 67:64), since it keeps each entry's page, bank and generation itself"

# Outline at RTL freeze
[[goal]]
figure = "die_width_um"
min = 136.511
max = 136.513

[[goal]]
figure = "die_height_um"
min = 85.319
max = 85.321

# Fanout limit of the constraints, from the grade's 70 ps transition
[timing]
max_fanout = 32

# The ECO's runs. workload_refill takes and returns at the workload's rates, every run that prints a
# park figure parks within the bound, and so does the hold-back case of entry_reuse.
[[goal]]
figure = "bench_min_take_per_cycle"
min = 2.0

[[goal]]
figure = "bench_min_return_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_park_cycles_max"
max = 9

[[goal]]
figure = "bench_hold_back_park_cycles_max"
max = 9

# No cell added, removed, resized or moved since the base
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
