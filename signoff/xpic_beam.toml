include = "signoff/xpic_beam.limits.toml"
design = "designs/xpic_beam.json"

[files]
synth = "build/xpic_beam/1_synth.v"
def = "build/xpic_beam/final.def"
gds = "build/xpic_beam/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/xpic_beam_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpic_beam_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# PORT BUDGETS
# Derived from the top floorplan in the constraints notes.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["core_rst_n", "core_mem_off"]
modes = ["func"]
input_ns = [0.1, 2.5]

[[timing.port]]
name = ["beam_in_*", "rb_*", "dw_*", "dsk_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.1, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["beam_out_*"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["fb_data*", "fb_valid", "fb_frame"]
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"
both_edges = true

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after the floorplan"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["fb_rst_n"]
modes = ["func"]
reason = "lane reset port, asserted asynchronously and released through the lane's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*u_elastic*write_gray"]
reason = "Gray write pointer of the elastic buffer, fb_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["*u_elastic*read_gray"]
reason = "Gray read pointer of the elastic buffer, core_clk to fb_clk"

[[crossing]]
scheme = "synchroniser"
from = ["*u_elastic*write_alive"]
reason = "lane reset state, fb_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["*u_elastic*read_alive"]
reason = "core reset state, core_clk to fb_clk"

[[crossing]]
scheme = "qualified"
from = ["*u_elastic*entries*"]
reason = "elastic buffer entries, read only after the write pointer has crossed"

# HAND-OFF VIEWS
# Written by make handoff from the signed-off database.
[[rebuilt]]
committed = "views/xpic_beam/*.lef"
built = "build/handoff/xpic_beam/*.lef"

[[rebuilt]]
committed = "views/xpic_beam/*.lib"
built = "build/handoff/xpic_beam/*.lib"

# DECKS
# The kit's extra rules run on every sign-off, the release included.
[decks]
extra_rules = true

# POWER
[power]
workload = "test=workload"
