include = ["signoff/catmint_fru_rev2_1ghz.limits.toml", "signoff/catmint_fru.bumps.toml"]
name = "catmint_fru_rev2_1ghz"
design = "rev2/design_1ghz.json"

# The func SS timing audit took 54 minutes at 131,600 cells, against a 60-minute time-out, and ran
# out of time on a loaded machine. Twice the time-outs.
patience = 2

# the layout's folder; a kept copy of an earlier run can be named with -D layout=...
[vars]
layout = "build/rev2_1ghz/flow/final"

[files]
synth = "build/rev2_1ghz/synth/catmint_fru.v"
def = "$layout/catmint_fru.def"
gds = "$layout/catmint_fru.gds"

# Two runs are named after the workload test; power and the rate figures come from the sustained
# workload of the specification.
[power]
workload = "test=workload,case_root=cases,ring_period_ns=8.038"

# modes
[[mode]]
name = "func"
sdc = ["constraints/catmint_fru_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/catmint_fru_1ghz.shift.sdc"]

# our own macro models: the kit has none for fakeram7_64x256
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# every port: a BUFx4 driver and a 4 fF load (one BUFx4 input and about 20 um of wire)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports: timed in func although nothing uses them there, and at 4 ns in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# functional ports keep their budgets in shift, where their neighbours hold still
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset inputs, each synchronised by two flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cross_req", "u_regs.cross_ack", "u_regs.core_in_reset"]
reason = "four-phase handshake flags of the register ring and the core reset state seen by the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cross_write", "u_ring.cross_addr", "u_ring.cross_wdata", "u_regs.cross_rdata"]
reason = "held while the request or acknowledge flag is high, and read only after that flag is synchronised"


# The grade drops into the 900 MHz block's place.
[frozen]
start = "build/rev2/flow/final/catmint_fru.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in for the 900 MHz block: the 1 GHz layout keeps the 900 MHz layout's ports, pin shapes, pin order and outline"

# The grade's power aim: 36 mW of stated macro power, and the rest of release 1.2's 98.5 mW at the
# same energy per cycle at 1 GHz (69.4 mW), plus 3% for SLVT leakage and sizing. Its static drop
# stays within 1.25% so that the chip keeps 1.75% of the 3% budget.
[[goal]]
figure = "power_mw"
max = 109

[[goal]]
figure = "ir_drop_pct"
max = 1.25
