include = "signoff/xpic_top.limits.toml"
design = "design.json"

[files]
synth = "build/xpic_top/1_synth.v"
def = "build/xpic_top/final.def"
gds = "build/xpic_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/xpic_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpic_top_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "xpic_beam"
lef = "build/xpic_beam/final_views/xpic_beam.lef"
gds = "build/xpic_beam/final.gds"
lib = { slow_1p08V_125C = "build/xpic_beam/final_views/xpic_beam_slow.lib", typ_1p20V_25C = "build/xpic_beam/final_views/xpic_beam_typ.lib", fast_1p32V_m40C = "build/xpic_beam/final_views/xpic_beam_fast.lib" }

# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "tx_ready"
modes = ["func"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are swapped in and stitched after the floorplan"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset port, synchronized on assertion and release"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "register port reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["fb_rst_n0", "fb_rst_n1", "fb_rst_n2", "fb_rst_n3"]
modes = ["func"]
reason = "lane reset ports run straight to the partitions, which synchronize them"

[[crossing]]
scheme = "synchroniser"
from = ["*u_reg_port*request_toggle"]
reason = "register request toggle, cfg_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["*u_reg_port*acknowledge_toggle"]
reason = "register acknowledge toggle, core_clk to cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["*u_core_reset*reset_q"]
reason = "core reset state, core_clk to cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["*u_cfg_reset*stage_2"]
reason = "configuration reset state, cfg_clk to core_clk"

[[crossing]]
scheme = "qualified"
from = ["*u_reg_port*hold_we", "*u_reg_port*hold_addr", "*u_reg_port*hold_wdata"]
reason = "request held stable while the request toggle crosses"

[[crossing]]
scheme = "qualified"
from = ["*u_reg_port*response_data"]
reason = "read data held stable while the acknowledge toggle crosses"

# HAND-OFF VIEWS
# Written by make handoff from the signed-off database.
[[rebuilt]]
committed = "views/xpic_top/*.lef"
built = "build/handoff/xpic_top/*.lef"

[[rebuilt]]
committed = "views/xpic_top/*.lib"
built = "build/handoff/xpic_top/*.lib"

# DECKS
# The kit's extra rules run on every sign-off, the release included.
[decks]
extra_rules = true

# POWER
[power]
workload = "test=workload"

# FAULTS
# Broken copies of the RTL that the bench must catch: the beam mute's capture
# stage, masks, resets and read-back, and the scheduler without the dwell
# report at a new session (finding V1).

[[fault]]
name = "capture_next_transfer"
patch = "tests/cases/mute_faults/capture_next_transfer.patch"
fails = "bench"

[[fault]]
name = "capture_previous_transfer"
patch = "tests/cases/mute_faults/capture_previous_transfer.patch"
fails = "bench"

[[fault]]
name = "capture_stage10"
patch = "tests/cases/mute_faults/capture_stage10.patch"
fails = "bench"

[[fault]]
name = "capture_stage8"
patch = "tests/cases/mute_faults/capture_stage8.patch"
fails = "bench"

[[fault]]
name = "cfg_reset_clears_mute"
patch = "tests/cases/mute_faults/cfg_reset_clears_mute.patch"
fails = "bench"

[[fault]]
name = "first_transfer_unmuted"
patch = "tests/cases/mute_faults/first_transfer_unmuted.patch"
fails = "bench"

[[fault]]
name = "lms_stopped_by_mute"
patch = "tests/cases/mute_faults/lms_stopped_by_mute.patch"
fails = "bench"

[[fault]]
name = "no_core_reset_mute"
patch = "tests/cases/mute_faults/no_core_reset_mute.patch"
fails = "bench"

[[fault]]
name = "no_neighbour_mask"
patch = "tests/cases/mute_faults/no_neighbour_mask.patch"
fails = "bench"

[[fault]]
name = "no_readback_mute"
patch = "tests/cases/mute_faults/no_readback_mute.patch"
fails = "bench"

[[fault]]
name = "no_weight_mask"
patch = "tests/cases/mute_faults/no_weight_mask.patch"
fails = "bench"

[[fault]]
name = "replay_dropped"
patch = "tests/cases/mute_faults/replay_dropped.patch"
fails = "bench"

[[fault]]
name = "no_session_report"
patch = "tests/cases/session_faults/no_session_report.patch"
fails = "bench"
