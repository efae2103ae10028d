include = "signoff/hpf_filter.limits.toml"
design = "designs/hpf_filter.json"

[vars]
# the run folder under build/flow that the level comes from
run = "main"

[files]
synth = "build/flow/hpf_filter/$run/results/asap7/hpf_filter/base/1_2_yosys.v"
odb = "build/flow/hpf_filter/$run/results/asap7/hpf_filter/base/6_final.odb"
gds = "build/flow/hpf_filter/$run/results/asap7/hpf_filter/base/6_final.gds"

# port budgets of the partition, derived in the flow document
[[timing.port]]
name = "fv_*"
modes = ["func", "mbist"]
input_ns = [0.015, 0.470]
output_ns = [0.0, 0.659]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The scan ports carry data only in shift; elsewhere they keep a nominal budget.
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.015, 0.094]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.094]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.015, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.015, 0.659]
output_ns = [0.0, 0.659]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.015, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/hpf_filter/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hpf_filter/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpf_filter/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hpf_filter/capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# macros of the rest of the slice, for the bench that tests this level in place
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"
