include = "signoff/npe_slice.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder. A kept run is judged with -D flow=build/flow/NAME.
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# The ECO stage starts from the routed database and may only swap threshold-voltage twins, add delay cells at hold
# endpoints and add a buffer ahead of the clock pin of a port register clocked too early, with their fill and
# wires. Ports, logic, the rest of the clock tree, pins and the outline must stay.
[frozen]
start = "$flow/5_route.odb"
keep = ["ports", "logic", "clock_tree", "pins", "outline"]
except = ["eco_clock_*", "u_front_end.u_input_stage.beat_valid$_SDFF_PP0_", "u_front_end.u_input_stage.field_open$_SDFFE_PP0P_"]
reason = "the ECO stage puts a buffer of its own (eco_clock_N) ahead of the clock pin of each port register that it reads more than 50 ps before the mean clock arrival at SS, so that port skew stays within its limit (flow/eco_apply.tcl); in the layout of 6465831 (release 1.2) these are the two registers named here, and the buffers are added clock-tree cells; the registers differ from layout to layout, so a new layout names its own"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Synthesis recodes the ring node's receive state one-hot (four flops for the RTL's two). With its reset following
# ring_in_valid, the rtl check pairs the recoded flops with the RTL's by name and fails on them and on what they feed;
# the same RTL synthesised with the encoding kept passed the check in full. Listed here, the states are left unpaired
# and the check still proves all but the same 7 compare points as before.
[[retimed]]
registers = ["u_ring_node.receive_state"]
reason = "synthesis recodes the ring node's receive state one-hot, four flops for the RTL's two, so the RTL's two flops have no partner of the same name; the same RTL synthesised with the encoding kept passed the rtl check in full"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.node_request", "u_ring_agent.agent_acknowledge"]
reason = "request and acknowledge of the ring handshake, each a level held until the other side has answered"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command_byte", "u_ring_node.index_word", "u_ring_node.held_entry"]
reason = "the node holds command, index and entry from raising its request until the acknowledge, and the agent copies them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_agent.response_status", "u_ring_agent.response_length", "u_ring_agent.response_payload"]
reason = "the agent holds the response from raising its acknowledge until the request falls, and the node copies it only once the synchronized acknowledge is seen"

# Ports that the specification's budgets leave out: the clock and reset pins, the scan pins, and every
# port in the shift mode. The values are the SDC's, and the functional budgets stand in the shift mode too.
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"
optional = true

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 4
