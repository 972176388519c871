# viu release 1.4 sign-off configuration: the view select on the spare-cell base

include = "signoff/viu.limits.toml"
design = "eco/view_select/design.json"

# Layout results, which another folder can replace (-D results=FOLDER)
[vars]
results = "build/metal_eco/flow"

# The layout's own synthesis of the doubly patched RTL
[files]
synth = "build/metal_eco/synth/viu.v"
def = "$results/final.def"
gds = "$results/final.gds"

# Platform from the kit set-up script
[platform]
lef = ["build/kit/lef/asap7_tech_1x_201209.lef",
       "build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/kit/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "build/kit/lef/fakeram_256x128.lef"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/viu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/viu_shift.sdc"]

# Memory model
# The kit's model ORs a write into the old word, so the project's own view,
# in which a write replaces the word, stands for the macro.
[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; spare flops join no chain"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["flow_tlast", "fill_left_tlast", "fill_right_tlast"]
reason = "the specification leaves TLAST of the input streams uninterpreted"

# Fill FIFO pointers, both directions
[[crossing]]
scheme = "synchroniser"
from = ["left_fifo.write_gray", "right_fifo.write_gray", "left_fifo.read_gray", "right_fifo.read_gray"]
reason = "Gray-coded pointers, one bit changes a step"

# Fill reset into the running core
[[crossing]]
scheme = "synchroniser"
from = ["fill_rst_n"]
to = ["fill_reset_crossing.first"]
reason = "the core keeps running through a fill reset and sees both of its edges through a two-flop synchronizer"

# Fill FIFO words
[[crossing]]
scheme = "qualified"
from = ["left_fifo.slot*.word", "right_fifo.slot*.word"]
reason = "a word is read only after its write pointer has passed the synchronizer"

# Resets into each domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "fill_rst_n"]
modes = ["func"]
reason = "each reset reaches each domain through a reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "fill_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers stay outside the chains, so shift reaches them as in func"

# Power from the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
