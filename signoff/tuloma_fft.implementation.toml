[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/tuloma_fft.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tuloma_fft.shift.sdc"]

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

# drivers and loads, north and south from the abutting instance
[[timing.port]]
name = ["timebase_in*", "ring_in_*"]
driver = "SDFHx2_ASAP7_75t_L"

[[timing.port]]
name = ["timebase_out*", "ring_out_*"]
load_ff = 0.5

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

[power]
mode = "func"
# The chip feeds each rail through bumps about 50 um apart, over every other M9 strap of the rail and five times
# along the block's height. A bump's 16 um pad lands on the strap under it, so each bump is three points along
# that strap, 7.5 um apart.
sources.VDD = [["M9", 10.76, 17.99], ["M9", 10.76, 25.49], ["M9", 10.76, 32.99], ["M9", 53.96, 17.99], ["M9", 53.96, 25.49], ["M9", 53.96, 32.99], ["M9", 97.16, 17.99], ["M9", 97.16, 25.49], ["M9", 97.16, 32.99], ["M9", 140.36, 17.99], ["M9", 140.36, 25.49], ["M9", 140.36, 32.99], ["M9", 10.76, 68.96], ["M9", 10.76, 76.46], ["M9", 10.76, 83.96], ["M9", 53.96, 68.96], ["M9", 53.96, 76.46], ["M9", 53.96, 83.96], ["M9", 97.16, 68.96], ["M9", 97.16, 76.46], ["M9", 97.16, 83.96], ["M9", 140.36, 68.96], ["M9", 140.36, 76.46], ["M9", 140.36, 83.96], ["M9", 10.76, 119.94], ["M9", 10.76, 127.44], ["M9", 10.76, 134.94], ["M9", 53.96, 119.94], ["M9", 53.96, 127.44], ["M9", 53.96, 134.94], ["M9", 97.16, 119.94], ["M9", 97.16, 127.44], ["M9", 97.16, 134.94], ["M9", 140.36, 119.94], ["M9", 140.36, 127.44], ["M9", 140.36, 134.94], ["M9", 10.76, 170.92], ["M9", 10.76, 178.42], ["M9", 10.76, 185.92], ["M9", 53.96, 170.92], ["M9", 53.96, 178.42], ["M9", 53.96, 185.92], ["M9", 97.16, 170.92], ["M9", 97.16, 178.42], ["M9", 97.16, 185.92], ["M9", 140.36, 170.92], ["M9", 140.36, 178.42], ["M9", 140.36, 185.92], ["M9", 10.76, 221.89], ["M9", 10.76, 229.39], ["M9", 10.76, 236.89], ["M9", 53.96, 221.89], ["M9", 53.96, 229.39], ["M9", 53.96, 236.89], ["M9", 97.16, 221.89], ["M9", 97.16, 229.39], ["M9", 97.16, 236.89], ["M9", 140.36, 221.89], ["M9", 140.36, 229.39], ["M9", 140.36, 236.89]]
sources.VSS = [["M9", 7.56, 17.99], ["M9", 7.56, 25.49], ["M9", 7.56, 32.99], ["M9", 50.76, 17.99], ["M9", 50.76, 25.49], ["M9", 50.76, 32.99], ["M9", 93.96, 17.99], ["M9", 93.96, 25.49], ["M9", 93.96, 32.99], ["M9", 137.16, 17.99], ["M9", 137.16, 25.49], ["M9", 137.16, 32.99], ["M9", 7.56, 68.96], ["M9", 7.56, 76.46], ["M9", 7.56, 83.96], ["M9", 50.76, 68.96], ["M9", 50.76, 76.46], ["M9", 50.76, 83.96], ["M9", 93.96, 68.96], ["M9", 93.96, 76.46], ["M9", 93.96, 83.96], ["M9", 137.16, 68.96], ["M9", 137.16, 76.46], ["M9", 137.16, 83.96], ["M9", 7.56, 119.94], ["M9", 7.56, 127.44], ["M9", 7.56, 134.94], ["M9", 50.76, 119.94], ["M9", 50.76, 127.44], ["M9", 50.76, 134.94], ["M9", 93.96, 119.94], ["M9", 93.96, 127.44], ["M9", 93.96, 134.94], ["M9", 137.16, 119.94], ["M9", 137.16, 127.44], ["M9", 137.16, 134.94], ["M9", 7.56, 170.92], ["M9", 7.56, 178.42], ["M9", 7.56, 185.92], ["M9", 50.76, 170.92], ["M9", 50.76, 178.42], ["M9", 50.76, 185.92], ["M9", 93.96, 170.92], ["M9", 93.96, 178.42], ["M9", 93.96, 185.92], ["M9", 137.16, 170.92], ["M9", 137.16, 178.42], ["M9", 137.16, 185.92], ["M9", 7.56, 221.89], ["M9", 7.56, 229.39], ["M9", 7.56, 236.89], ["M9", 50.76, 221.89], ["M9", 50.76, 229.39], ["M9", 50.76, 236.89], ["M9", 93.96, 221.89], ["M9", 93.96, 229.39], ["M9", 93.96, 236.89], ["M9", 137.16, 221.89], ["M9", 137.16, 229.39], ["M9", 137.16, 236.89]]

# utilization of cells and macros over the core (taps, fill and decap aside)
[[goal]]
figure = "core_utilization_pct"
value = "100.0 * (cell_area_um2 + macro_area_um2) / core_area_um2"
min = 52.0
max = 54.0

