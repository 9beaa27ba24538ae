[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/tuloma_fft.func.sdc"]
vars = { ABUTMENT_PORTS = "$abutment_ports" }

[[mode]]
name = "shift"
sdc = ["constraints/tuloma_fft.shift.sdc"]
vars = { ABUTMENT_PORTS = "$abutment_ports" }

# ports the specification leaves to the project
[[timing.port]]
name = ["scan_in[15]"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out[15]"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads
# The north and south ports' entries come from the level's own file, included ahead of this one.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and passes a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode takes each domain reset straight from its pin while the chains shift"

# ring and core handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.write_request", "u_config.write_ack"]
reason = "four-phase request and acknowledge of a ring write"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.copy_request", "u_ring_node.copy_ack"]
reason = "four-phase request and acknowledge of the configuration and status copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.reset_level"]
reason = "core-in-reset level that marks the ring copy stale"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write_address", "u_ring_node.write_data"]
reason = "write payload, held from launch until the acknowledge returns and applied on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.copy_bundle"]
reason = "configuration and status snapshot, held from launch until the acknowledge returns and captured on the synchronized request"

# utilization of cells and macros over the core (taps, fill and decap aside)
[[goal]]
figure = "core_utilization_pct"
value = "100.0 * (cell_area_um2 + macro_area_um2) / core_area_um2"
min = 52.0
max = 54.0

