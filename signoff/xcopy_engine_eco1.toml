# Copy engine with the CONTROL register ECO: sign-off configuration
include = ["signoff/xcopy_engine_eco1.limits.toml", "signoff/power_sources.toml", "signoff/xcopy_engine_eco1_frozen.toml"]
design = "build/eco1/src/design.json"

# The netlists are compared with the synthesis of the patched RTL, which make writes with the
# frozen synthesis script and settings; the layout is release 1.0's routed database with the
# gate-level patch

[files]
synth = "build/eco1/synth/synth.v"
odb = "build/eco1/flow/final.odb"
gds = "build/eco1/flow/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan: flops are swapped for scan flops and stitched into eight chains on the placed database,
# so the netlists are compared in functional mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains by the flow after global placement; scan_out is tied low in the RTL"

# Clock-domain crossings of the register block (Plan, clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge"]
reason = "four-phase handshake between the APB and core sides of the register block, each direction through a two-flop sync_bit"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2_q"]
reason = "the core reset, already synchronised to core_clk, reaches the APB side only through that side's own synchronisers: the two-flop sync_bit, which ends an access left waiting across a core reset, and the reset synchroniser core_reset_stage and core_running_now, which it clears at once and which gives apb_pslverr to a core register access that ends during the reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_address", "u_apb_regs.hold_write", "u_apb_regs.hold_data"]
reason = "the APB side loads address, direction and data before it raises the request and holds them until the acknowledge returns; the core side reads them only on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_hold", "u_apb_regs.refused_hold"]
reason = "the core side loads the read data and the refusal with the acknowledge and holds them until the request falls; the APB side reads them only on its synchronised acknowledge"

# Input bits that the specification leaves unread (Interface specification)
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits 1:0 are ignored: registers are 32-bit words"

[[allow]]
what = "unread_input"
names = ["drv_cq_data[0]", "drv_cq_data[1]", "drv_cq_data[2]", "drv_cq_data[3]", "drv_cq_data[4]", "drv_cq_data[5]", "drv_cq_data[6]", "drv_cq_data[7]", "drv_cq_data[8]", "drv_cq_data[9]", "drv_cq_data[10]", "drv_cq_data[11]", "drv_cq_data[12]", "drv_cq_data[13]", "drv_cq_data[14]", "drv_cq_data[15]", "drv_cq_data[16]", "drv_cq_data[17]", "drv_cq_data[18]", "drv_cq_data[19]", "drv_cq_data[20]", "drv_cq_data[21]", "drv_cq_data[22]", "drv_cq_data[23]", "drv_cq_data[24]", "drv_cq_data[25]", "drv_cq_data[26]", "drv_cq_data[27]", "drv_cq_data[28]", "drv_cq_data[29]", "drv_cq_data[30]", "drv_cq_data[31]", "drv_cq_data[32]", "drv_cq_data[33]", "drv_cq_data[34]", "drv_cq_data[35]", "drv_cq_data[36]", "drv_cq_data[37]", "drv_cq_data[38]", "drv_cq_data[39]", "drv_cq_data[40]", "drv_cq_data[41]", "drv_cq_data[42]", "drv_cq_data[43]", "drv_cq_data[44]", "drv_cq_data[45]", "drv_cq_data[46]", "drv_cq_data[47]", "drv_cq_data[48]", "drv_cq_data[49]", "drv_cq_data[50]", "drv_cq_data[51]", "drv_cq_data[52]", "drv_cq_data[53]", "drv_cq_data[54]", "drv_cq_data[55]", "drv_cq_data[56]", "drv_cq_data[57]", "drv_cq_data[58]", "drv_cq_data[59]", "drv_cq_data[60]", "drv_cq_data[61]", "drv_cq_data[62]", "drv_cq_data[63]", "drv_cq_data[64]", "drv_cq_data[65]", "drv_cq_data[66]", "drv_cq_data[67]", "drv_cq_data[68]", "drv_cq_data[69]", "drv_cq_data[70]", "drv_cq_data[71]", "drv_cq_data[72]", "drv_cq_data[73]", "drv_cq_data[74]", "drv_cq_data[75]", "drv_cq_data[76]", "drv_cq_data[77]", "drv_cq_data[78]", "drv_cq_data[79]", "drv_cq_data[80]", "drv_cq_data[81]", "drv_cq_data[82]", "drv_cq_data[83]", "drv_cq_data[84]", "drv_cq_data[85]", "drv_cq_data[86]", "drv_cq_data[87]", "drv_cq_data[88]", "drv_cq_data[89]", "drv_cq_data[90]", "drv_cq_data[91]", "drv_cq_data[92]", "drv_cq_data[93]", "drv_cq_data[94]", "drv_cq_data[95]", "drv_cq_data[112]"]
reason = "the engine reads only the command identifier (bits 111:96) and the status field (bits 127:113) of a completion queue entry"

[[allow]]
what = "unread_input"
names = ["host_cmd_tkeep[0]", "host_cmd_tkeep[1]", "host_cmd_tkeep[2]", "host_cmd_tkeep[4]", "host_cmd_tkeep[5]", "host_cmd_tkeep[6]", "host_cmd_tkeep[8]", "host_cmd_tkeep[9]", "host_cmd_tkeep[10]", "host_cmd_tkeep[12]", "host_cmd_tkeep[13]", "host_cmd_tkeep[14]", "host_cmd_tkeep[16]", "host_cmd_tkeep[17]", "host_cmd_tkeep[18]", "host_cmd_tkeep[20]", "host_cmd_tkeep[21]", "host_cmd_tkeep[22]", "host_cmd_tkeep[24]", "host_cmd_tkeep[25]", "host_cmd_tkeep[26]", "host_cmd_tkeep[28]", "host_cmd_tkeep[29]", "host_cmd_tkeep[30]"]
reason = "on a list's last beat tkeep is read once for each four-byte word, at the bit of its last byte, since every list field ends on a four-byte boundary"

[[allow]]
what = "unread_input"
names = ["host_cmd_tuser[13]", "host_cmd_tuser[14]", "host_cmd_tuser[15]", "host_cmd_tuser[28]", "host_cmd_tuser[29]", "host_cmd_tuser[30]"]
reason = "bits 15:13 and 30:28 of a list's first-beat tuser are reserved"


# Committed copies of the generated patch, chain order, frozen table and feed points
[[rebuilt]]
committed = "eco/control_patch.tcl"
built = "build/eco1/patch/control_patch.tcl"

[[rebuilt]]
committed = "eco/control_scan_chains.txt"
built = "build/eco1/patch/control_scan_chains.txt"

[[rebuilt]]
committed = "signoff/xcopy_engine_eco1_frozen.toml"
built = "build/eco1/patch/xcopy_engine_eco1_frozen.toml"

[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/flow/power_sources.toml"

# Targets of the ECO (Plan, first functional ECO)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1120

[[goal]]
figure = "nets_rerouted"
max = 3506

# Release faults: each own check on a bad input planted in the copy's built views of the ECO
# level (or in the floorplan report and constraints, which the ECO shares with release 1.0)
[[fault]]
name = "eco1_scan_enable_tied"
build = "python3 tests/faults/plant.py --level xcopy_engine_eco1 scan_enable"
command = "bash tests/faults/own_check.sh scan_shift xcopy_engine_eco1"
says = "wrong bits"
needs = ["build/eco1/flow/final.v", "build/eco1/flow/scan_chains.txt"]
release = true

[[fault]]
name = "eco1_flop_held_after_reset"
build = "python3 tests/faults/plant.py --level xcopy_engine_eco1 reset_x"
command = "bash tests/faults/own_check.sh reset_x xcopy_engine_eco1"
says = "unknown after reset"
needs = ["build/eco1/synth/synth.v"]
release = true

[[fault]]
name = "eco1_slvt_heavy"
build = "python3 tests/faults/plant.py --level xcopy_engine_eco1 slvt_share"
command = "bash tests/faults/own_check.sh slvt_share xcopy_engine_eco1"
says = "FAIL check_slvt_share: SLVT"
needs = ["build/eco1/flow/final.odb"]
release = true

[[fault]]
name = "eco1_clock_sink_cut"
build = "python3 tests/faults/plant.py --level xcopy_engine_eco1 clock_tree"
command = "bash tests/faults/own_check.sh clock_tree xcopy_engine_eco1"
says = "flip-flops and macros but"
needs = ["build/eco1/flow/final.odb", "build/eco1/flow/final.spef"]
release = true

[[fault]]
name = "eco1_m8_shape"
build = "python3 tests/faults/plant.py --level xcopy_engine_eco1 upper_layers"
command = "bash tests/faults/own_check.sh upper_layers xcopy_engine_eco1"
says = "1 shapes above M7"
needs = ["build/eco1/flow/final.gds"]
release = true

[[fault]]
name = "eco1_floorplan_report_garbled"
build = "python3 tests/faults/plant.py --level xcopy_engine_eco1 utilization"
command = "bash tests/faults/own_check.sh utilization xcopy_engine_eco1"
says = "cannot read utilization_pct"
needs = ["build/eco1/flow/final.odb", "build/flow/4_placed.odb"]
release = true

[[fault]]
name = "eco1_clock_slew_limit"
build = "python3 tests/faults/plant.py --level xcopy_engine_eco1 clock_slew"
command = "bash tests/faults/own_check.sh clock_slew xcopy_engine_eco1"
says = "clock pin slews over the limit"
needs = ["build/eco1/flow/final.odb", "build/eco1/flow/final.spef"]
release = true

[[fault]]
name = "eco1_abstract_short_of_north_edge"
build = "python3 tests/faults/plant.py --level xcopy_engine_eco1 abstract"
command = "bash tests/faults/own_check.sh abstract xcopy_engine_eco1"
says = "leave part of the die open"
needs = ["build/eco1/flow/handoff/xcopy_engine.lef", "build/eco1/flow/final.def"]
release = true
