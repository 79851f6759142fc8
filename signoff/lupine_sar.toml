include = "signoff/lupine_sar.limits.toml"
design = "designs/lupine_sar.json"

[vars]
port_views = "build/pnr/lupine_port"

[files]
synth = "build/syn/lupine_sar/lupine_sar.v"
def = "build/pnr/lupine_sar/final.def"
gds = "build/pnr/lupine_sar/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lupine_sar/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lupine_sar/shift.sdc"]

# the scan ports share the west edge with the core clock, and take the fabric's budget in functional mode
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# the partition, hardened at its own level, whose placed views an early run reads
[[macro]]
name = "lupine_port"
lef = "$port_views/lupine_port.lef"
gds = "$port_views/final.gds"
lib = { slow = "$port_views/lupine_port_slow.lib", fast = "$port_views/lupine_port_fast.lib", typical = "$port_views/lupine_port_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot"]
reason = "the slave serves every access alike, whatever its protection attributes"

[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out", "u_port*.scan_in"]
modes = ["func"]
reason = "the chains run from the top's own segment through every partition to the pins, and nothing reads them while scan_en is 0"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "raw resets, each synchronized on its own clock root before any register reads it"

[[crossing]]
scheme = "other"
from = ["line_rst_n*"]
to = ["u_port*.line_rst_n"]
reason = "each raw line reset goes straight to its partition, which synchronizes it on its line clock root"
