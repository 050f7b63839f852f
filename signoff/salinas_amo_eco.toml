# Metal-only ECO of the bank, outside the build: its files are built at commit 3450f9c

include = "signoff/salinas_amo.limits.toml"
design = "designs/salinas_amo_eco.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "amo_bank"
lef = "build/amo_bank/results/asap7/amo_bank/eco/amo_bank.lef"
gds = "build/amo_bank/results/asap7/amo_bank/eco/6_final.gds"
lib = { slow = "build/amo_bank/results/asap7/amo_bank/eco/amo_bank_slow.lib", typical = "build/amo_bank/results/asap7/amo_bank/eco/amo_bank_typ.lib", fast = "build/amo_bank/results/asap7/amo_bank/eco/amo_bank_fast.lib" }

# Fanout limit of the constraints, from the grade's 70 ps transition
[timing]
max_fanout = 32

[files]
synth = "build/salinas_amo/synth/salinas_amo.v"
def = "build/salinas_amo/results/asap7/salinas_amo/eco/6_final.def"
gds = "build/salinas_amo/results/asap7/salinas_amo/eco/6_final.gds"

# The top is frozen whole: only the bank macro inside it changes, by its metal-only ECO. make eco-top
# copies the base's DEF into the ECO's results and merges it again with the patched bank's GDS; the
# frozen check refuses the start layout itself as the final one.
[frozen]
start = "build/salinas_amo/results/asap7/salinas_amo/base/6_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

# Functional mode, with scan off and the reset synchronizers in use
[[mode]]
name = "func"
sdc = ["constraints/salinas_amo.sdc"]

# Scan shift at 100 MHz on both clocks, with the reset ports in place of the synchronizers
[[mode]]
name = "shift"
sdc = ["constraints/salinas_amo.sdc"]

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode the reset ports stand in for the synchronizer outputs, and the tester drives them as data"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, so that no port accepts a transfer from the moment its reset is asserted, and released through a two-flop synchronizer in each domain; the raw reset clears that synchronizer and reaches the synchronous resets and the port gates only through its output, a path that the reset scheme, which wants the raw reset as data into a chain, cannot follow; the bench's reset runs and the four-state simulation test it"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request$*", "u_reg_block.acknowledge$*"]
reason = "the request and the acknowledge each reach the other clock through a two-flop synchronizer; the clk domain's reset state does too, and counts with the reset entries above, since it starts at rst_n"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.request_write$*", "u_reg_bridge.request_word*", "u_reg_bridge.request_wdata*", "u_reg_block.read_data*"]
reason = "address, write data and read data are held from before their request or acknowledge rises until the other side has seen it fall"

# Reset runs from the simulator's random and all-ones start states
[[extra_bench]]
top = "salinas_amo_reset_tb"
files = ["build/eco/src/tb/amo_tb_pkg.sv", "build/eco/src/tb/amo_tb_request.sv", "build/eco/src/tb/amo_tb_return.sv", "build/eco/src/tb/amo_tb_l2.sv", "build/eco/src/tb/amo_tb_mmu.sv", "build/eco/src/tb/amo_tb_csr.sv", "build/eco/src/tb/salinas_amo_reset_tb.sv"]
inc = ["build/eco/src/tb"]
timescale = "1ns/1ps"
plusargs = [
  "+start=random +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
  "+start=random +seed=2 +verilator+rand+reset+2 +verilator+seed+23",
  "+start=ones +seed=3 +verilator+rand+reset+1",
]

# Scan flops and chains come from the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement"

# Port bits that the top has no use for
[[allow]]
what = "unread_input"
names = ["csr_addr[1]", "csr_addr[0]", "csr_wdata[31]", "csr_wdata[30]", "csr_wdata[29]", "csr_wdata[28]", "csr_wdata[27]", "csr_wdata[26]", "csr_wdata[25]", "csr_wdata[24]", "csr_wdata[23]", "csr_wdata[22]", "csr_wdata[21]", "csr_wdata[20]", "csr_wdata[19]", "csr_wdata[18]", "csr_wdata[17]", "csr_wdata[16]", "csr_wdata[15]", "csr_wdata[14]", "csr_wdata[13]", "csr_wdata[12]", "csr_wdata[11]", "csr_wdata[10]", "csr_wdata[9]", "csr_wdata[8]", "csr_wdata[7]", "csr_wdata[6]", "csr_wdata[5]", "csr_wdata[4]", "csr_wdata[3]", "csr_wdata[2]", "mmu_notice[11]", "mmu_notice[10]", "mmu_notice[9]", "mmu_notice[8]", "mmu_notice[7]", "mmu_notice[6]", "mmu_notice[5]", "mmu_notice[4]", "mmu_notice[3]", "mmu_notice[2]", "mmu_notice[1]", "mmu_notice[0]"]
reason = "registers are 32-bit words, so address bits 1:0 are zero, and the only writable bits are CTRL's enable and drain in bits 1:0; a notice names a 4-KB page, so its bits 11:0 are not compared"

# Outline at RTL freeze
[[goal]]
figure = "die_width_um"
min = 577.151
max = 577.153

[[goal]]
figure = "die_height_um"
min = 246.779
max = 246.781

# The ECO's runs. workload_refill takes and returns at the workload's rates, every run that prints a
# park figure parks within the bound, and so does the hold-back case of entry_reuse. The locked goals
# hold the workload run alone.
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
