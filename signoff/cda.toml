# Sign-off configuration of cda
include = "signoff/cda.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/cda.v"
def = "build/route/final.def"
gds = "build/route/final.gds"

# The flow reads the PDK's own technology LEF, whose via rules the DEF names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# Mends of release 3.3, each planted back in a copy of rtl/
# The capture read check that looks back across a core reset fires in the
# core_reset run's resets during analysis.
[[fault]]
name = "capture_check_across_reset"
build = "sed -i -f tests/faults/capture_check_across_reset.sed rtl/cda_capture.sv"
fails = "bench"

# The status channel without its hold after a core reset: the core_reset
# run's resets against a status word in flight leave STATUS at 1, 2 or 3.
[[fault]]
name = "status_hold_absent"
build = "sed -i -f tests/faults/status_hold_absent.sed rtl/cda_config_sync.sv"
fails = "bench"

# The 4PAM amplitude as half the mean magnitude: the records of pam4share,
# pam4share8 and every other case with a 4PAM branch differ from the model.
[[fault]]
name = "pam_amplitude_mean"
build = "sed -i -f tests/faults/pam_amplitude_mean.sed rtl/cda_decision.sv"
fails = "bench"

# The write-queue check at the first step of the next symbol: it fires in
# case sf4queue, whose word leaves intact in that symbol's second step.
[[fault]]
name = "queue_check_at_first_step"
build = "sed -i -f tests/faults/queue_check_at_first_step.sed rtl/cda_decision.sv"
fails = "bench"

# A write queue of four places: in case queuefull it refuses pushes and holds
# a word past the second step of its next symbol.
[[fault]]
name = "queue_four_words"
build = "sed -i -f tests/faults/queue_four_words.sed rtl/cda_decision.sv"
fails = "bench"

# C0 of every entry's Q branch cleared to 1 instead of 0: in case splitedge,
# whose SF16 code misses the split by one step, the spreading-factor test
# splits the code and the record differs from the model.
[[fault]]
name = "child_sum_cleared_to_one"
build = "sed -i -f tests/faults/child_sum_cleared_to_one.sed rtl/cda_decision.sv"
fails = "bench"
