include = "signoff/hpf_top.limits.toml"
design = "designs/hpf_top.json"
patience = 4

[vars]
# the run folders under build/flow that the level and its partitions come from
run = "main"
lane_run = "main"
filter_run = "main"

[files]
synth = "build/flow/hpf_top/$run/results/asap7/hpf_top/base/1_2_yosys.v"
odb = "build/flow/hpf_top/$run/results/asap7/hpf_top/base/6_final.odb"
gds = "build/flow/hpf_top/$run/results/asap7/hpf_top/base/6_final.gds"

# ports that the locked budgets leave out in a mode: the scan ports in the
# functional modes and the data ports in the scan modes
# The scan ports carry data only in shift; elsewhere they keep a nominal budget.
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.094]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.094]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/hpf_top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hpf_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpf_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hpf_top/capture.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "hpf_lane"
lef = "build/flow/hpf_lane/$lane_run/results/asap7/hpf_lane/base/hpf_lane.lef"
gds = "build/flow/hpf_lane/$lane_run/results/asap7/hpf_lane/base/6_final.gds"
lib = { slow = "build/flow/hpf_lane/$lane_run/results/asap7/hpf_lane/base/hpf_lane_slow.lib", fast = "build/flow/hpf_lane/$lane_run/results/asap7/hpf_lane/base/hpf_lane_fast.lib", typical = "build/flow/hpf_lane/$lane_run/results/asap7/hpf_lane/base/hpf_lane_typ.lib" }

[[macro]]
name = "hpf_filter"
lef = "build/flow/hpf_filter/$filter_run/results/asap7/hpf_filter/base/hpf_filter.lef"
gds = "build/flow/hpf_filter/$filter_run/results/asap7/hpf_filter/base/6_final.gds"
lib = { slow = "build/flow/hpf_filter/$filter_run/results/asap7/hpf_filter/base/hpf_filter_slow.lib", fast = "build/flow/hpf_filter/$filter_run/results/asap7/hpf_filter/base/hpf_filter_fast.lib", typical = "build/flow/hpf_filter/$filter_run/results/asap7/hpf_filter/base/hpf_filter_typ.lib" }

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word aligned; the byte offset bits are not decoded"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's own chains stitched by the flow after synthesis"

# APB bridge and core config bus
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_config.acknowledge"]
reason = "request and acknowledge of the four-phase handshake between pclk and core_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_reset"]
reason = "the core reset enters the APB domain through its own synchronizer, so that an access to the core domain in reset completes with an error"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write", "u_apb_bridge.request_wdata", "u_apb_bridge.request_addr"]
to = ["u_config.command_write", "u_config.command_wdata", "u_config.command_addr"]
reason = "the command is held from before the request rises until after the acknowledge, and the core side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.response_rdata"]
to = ["u_apb_bridge.apb_prdata"]
reason = "the response is held from before the acknowledge rises, and the bridge loads it on the synchronized acknowledge"

# reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "both resets are asserted at any phase and synchronized on both edges in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "test_mode selects the raw reset pins in the scan modes, so the pins act directly on the flops"
