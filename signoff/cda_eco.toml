# Sign-off configuration of the clock gate test enable ECO on release 1.1
include = "signoff/cda.limits.toml"
design = "build/eco/src/design.json"

# The patched RTL, its synthesis and the ECO layout
[files]
synth = "build/eco/synth/cda.v"
def = "build/eco/route/final.def"
gds = "build/eco/route/final.gds"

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
reason = "scan_mode hands both resets straight to the flops in shift and capture"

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

# Metal-only change on the routed release 1.1
# The cells, their places and the fill, the pins and their order, and the
# outline stay as they were. Metal1 to Metal5 and their vias carry the
# rewired test enables, so the layers held here are those above them. The
# grid's Metal5 straps share their layer with signal wires and are not
# compared by this table; eco/compare.py holds the whole supply grid, every
# cell and every net outside the touched list to the start DEF instead.
[frozen]
start = "build/route/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO: clock gate test pins move from the scan_mode tree to the scan_en tree"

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
max = 49
