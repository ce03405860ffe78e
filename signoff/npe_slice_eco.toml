# Sign-off of a metal-only ECO trial (make eco-trial): the final database after flow/eco_metal.tcl has implemented a
# change list on a copy of the release database. Only frozen, equiv, crossings, drc, lvs and slack are run on it.
# The modes, macros, scan insertion, crossings and port settings below are those of signoff/npe_slice.toml.
include = "signoff/npe_slice.limits.toml"
name = "npe_slice_eco"
design = "design.json"
patience = 4

# flow: the release database's build folder; trial: the trial's own build folder.
[vars]
flow = "build/flow"
trial = "build/eco/trial_status"

[files]
synth = "$trial/synth/1_synth.v"
odb = "$trial/eco.odb"
gds = "$trial/eco.gds"

# A metal-only ECO keeps every cell of the release database in its place, fill and taps too, and the ports, pin
# shapes and outline; only wires and vias change.
[frozen]
start = "$flow/6_final.odb"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "flow/eco_metal.tcl only reconnects pins of placed cells, spare cells among them, and routes the changed nets again"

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
