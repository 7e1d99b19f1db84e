# Sign-off configuration of the frame alignment ECO on release 3.1
include = "signoff/cda.limits.toml"
design = "build/eco/src/design.json"

# The patched RTL, the 3.1 synthesis with the same patch in its netlist
# (eco/synth_patch.py) and the ECO layout
# A fresh synthesis of the patched RTL drew the decision and reconstruction
# units anew, and equiv left 199 multiplier registers undecided against it;
# make eco-equiv proves that fresh synthesis equal to the patched RTL.
[files]
synth = "build/eco/synth/cda_31_patched.v"
def = "build/eco/route/final.def"
gds = "build/eco/route/final.gds"

# The flow reads the PDK's own technology LEF, whose via rules the DEF names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset, released through u_ring_reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode hands both resets straight to the flops during shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.cfg_req_q*"]
reason = "configuration request into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.cfg_ack_q*"]
reason = "configuration acknowledge back to the ring"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held_ctrl*", "u_config_sync.held_scr_x*", "u_config_sync.held_scr_y*", "u_config_sync.held_pilot*", "u_config_sync.held_thresh*"]
reason = "held configuration word, loaded on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.stat_req_q*"]
reason = "status request into the ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.stat_ack_q*"]
reason = "status acknowledge back to the core"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.stat_state*", "u_config_sync.stat_boundary*", "u_config_sync.stat_nactive*", "u_config_sync.stat_slot_count*", "u_config_sync.stat_events*"]
reason = "held status word, loaded on the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan"

# Run the main IHP rules only, as a release of over 10,000 cells does: the
# extra rules take over an hour on this core and run on one thread.
[decks]
extra_rules = false

# Metal-only change on the routed release 3.1
# The cells, their places and the fill, the pins and their order, and the
# outline stay as they were. Metal1 to Metal5 and their vias carry the new
# wiring, so the layers held here are those above them. The grid's Metal5
# straps share their layer with signal wires and are not compared by this
# table; eco/compare.py holds the whole supply grid, every cell and every net
# outside the touched list to the start DEF instead.
[frozen]
start = "build/route/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO: the ring node's frame alignment flag is wired from one spare cluster"

# No cell may change, and only the touched nets may be routed again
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

# Length of build/eco/route/touched_nets.txt
[[goal]]
figure = "nets_rerouted"
max = 14

# The bench's frame alignment cases fail on the 3.1 ring node
# The build puts the unpatched ring node into the patched copy, so the
# ring_reset run with its cut-frame case must fail.
[[fault]]
name = "frame_rule_absent"
build = "cp rtl/cda_ring_node.sv build/eco/src/rtl/cda_ring_node.sv"
fails = "bench"

# The ECO's wiring is checked against the patched netlist
# The build swaps the nets of the spare inverter that reads the registered
# valid and the spare NAND that reads the ring input in the final DEF, so the
# layout no longer matches the patched netlist.
[[fault]]
name = "swapped_eco_pins"
build = "python3 eco/swap_def_pins.py build/eco/route/final.def build/eco/route/used_spares.txt"
fails = "equiv"
