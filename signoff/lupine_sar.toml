include = "signoff/lupine_sar.limits.toml"
design = "designs/lupine_sar.json"

# the flat layout holds the eight partitions too, so its tools take several times a block's time
patience = 3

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

# bumps on M9 at a 40 um pitch, 20 um over the band, VDD and VSS columns 20 um apart; three feed points on the
# strap under each 16 um pad
[power]
sources.VDD = [
  ["M9", 7.2, 14.0], ["M9", 7.2, 20.0], ["M9", 7.2, 26.0], ["M9", 7.2, 54.0], ["M9", 7.2, 60.0], ["M9", 7.2, 66.0],
  ["M9", 7.2, 94.0], ["M9", 7.2, 100.0], ["M9", 7.2, 106.0], ["M9", 7.2, 134.0], ["M9", 7.2, 140.0], ["M9", 7.2, 146.0],
  ["M9", 7.2, 174.0], ["M9", 7.2, 180.0], ["M9", 7.2, 186.0], ["M9", 7.2, 194.0], ["M9", 7.2, 200.0], ["M9", 7.2, 206.0],
  ["M9", 7.2, 214.0], ["M9", 7.2, 220.0], ["M9", 7.2, 226.0], ["M9", 7.2, 234.0], ["M9", 7.2, 240.0], ["M9", 7.2, 246.0],
  ["M9", 7.2, 254.0], ["M9", 7.2, 260.0], ["M9", 7.2, 266.0], ["M9", 7.2, 294.0], ["M9", 7.2, 300.0], ["M9", 7.2, 306.0],
  ["M9", 7.2, 334.0], ["M9", 7.2, 340.0], ["M9", 7.2, 346.0], ["M9", 7.2, 374.0], ["M9", 7.2, 380.0], ["M9", 7.2, 386.0],
  ["M9", 47.2, 14.0], ["M9", 47.2, 20.0], ["M9", 47.2, 26.0], ["M9", 47.2, 54.0], ["M9", 47.2, 60.0], ["M9", 47.2, 66.0],
  ["M9", 47.2, 94.0], ["M9", 47.2, 100.0], ["M9", 47.2, 106.0], ["M9", 47.2, 134.0], ["M9", 47.2, 140.0], ["M9", 47.2, 146.0],
  ["M9", 47.2, 174.0], ["M9", 47.2, 180.0], ["M9", 47.2, 186.0], ["M9", 47.2, 194.0], ["M9", 47.2, 200.0], ["M9", 47.2, 206.0],
  ["M9", 47.2, 214.0], ["M9", 47.2, 220.0], ["M9", 47.2, 226.0], ["M9", 47.2, 234.0], ["M9", 47.2, 240.0], ["M9", 47.2, 246.0],
  ["M9", 47.2, 254.0], ["M9", 47.2, 260.0], ["M9", 47.2, 266.0], ["M9", 47.2, 294.0], ["M9", 47.2, 300.0], ["M9", 47.2, 306.0],
  ["M9", 47.2, 334.0], ["M9", 47.2, 340.0], ["M9", 47.2, 346.0], ["M9", 47.2, 374.0], ["M9", 47.2, 380.0], ["M9", 47.2, 386.0],
  ["M9", 87.2, 14.0], ["M9", 87.2, 20.0], ["M9", 87.2, 26.0], ["M9", 87.2, 54.0], ["M9", 87.2, 60.0], ["M9", 87.2, 66.0],
  ["M9", 87.2, 94.0], ["M9", 87.2, 100.0], ["M9", 87.2, 106.0], ["M9", 87.2, 134.0], ["M9", 87.2, 140.0], ["M9", 87.2, 146.0],
  ["M9", 87.2, 174.0], ["M9", 87.2, 180.0], ["M9", 87.2, 186.0], ["M9", 87.2, 194.0], ["M9", 87.2, 200.0], ["M9", 87.2, 206.0],
  ["M9", 87.2, 214.0], ["M9", 87.2, 220.0], ["M9", 87.2, 226.0], ["M9", 87.2, 234.0], ["M9", 87.2, 240.0], ["M9", 87.2, 246.0],
  ["M9", 87.2, 254.0], ["M9", 87.2, 260.0], ["M9", 87.2, 266.0], ["M9", 87.2, 294.0], ["M9", 87.2, 300.0], ["M9", 87.2, 306.0],
  ["M9", 87.2, 334.0], ["M9", 87.2, 340.0], ["M9", 87.2, 346.0], ["M9", 87.2, 374.0], ["M9", 87.2, 380.0], ["M9", 87.2, 386.0],
  ["M9", 127.2, 14.0], ["M9", 127.2, 20.0], ["M9", 127.2, 26.0], ["M9", 127.2, 54.0], ["M9", 127.2, 60.0], ["M9", 127.2, 66.0],
  ["M9", 127.2, 94.0], ["M9", 127.2, 100.0], ["M9", 127.2, 106.0], ["M9", 127.2, 134.0], ["M9", 127.2, 140.0], ["M9", 127.2, 146.0],
  ["M9", 127.2, 174.0], ["M9", 127.2, 180.0], ["M9", 127.2, 186.0], ["M9", 127.2, 194.0], ["M9", 127.2, 200.0], ["M9", 127.2, 206.0],
  ["M9", 127.2, 214.0], ["M9", 127.2, 220.0], ["M9", 127.2, 226.0], ["M9", 127.2, 234.0], ["M9", 127.2, 240.0], ["M9", 127.2, 246.0],
  ["M9", 127.2, 254.0], ["M9", 127.2, 260.0], ["M9", 127.2, 266.0], ["M9", 127.2, 294.0], ["M9", 127.2, 300.0], ["M9", 127.2, 306.0],
  ["M9", 127.2, 334.0], ["M9", 127.2, 340.0], ["M9", 127.2, 346.0], ["M9", 127.2, 374.0], ["M9", 127.2, 380.0], ["M9", 127.2, 386.0],
  ["M9", 167.2, 14.0], ["M9", 167.2, 20.0], ["M9", 167.2, 26.0], ["M9", 167.2, 54.0], ["M9", 167.2, 60.0], ["M9", 167.2, 66.0],
  ["M9", 167.2, 94.0], ["M9", 167.2, 100.0], ["M9", 167.2, 106.0], ["M9", 167.2, 134.0], ["M9", 167.2, 140.0], ["M9", 167.2, 146.0],
  ["M9", 167.2, 174.0], ["M9", 167.2, 180.0], ["M9", 167.2, 186.0], ["M9", 167.2, 194.0], ["M9", 167.2, 200.0], ["M9", 167.2, 206.0],
  ["M9", 167.2, 214.0], ["M9", 167.2, 220.0], ["M9", 167.2, 226.0], ["M9", 167.2, 234.0], ["M9", 167.2, 240.0], ["M9", 167.2, 246.0],
  ["M9", 167.2, 254.0], ["M9", 167.2, 260.0], ["M9", 167.2, 266.0], ["M9", 167.2, 294.0], ["M9", 167.2, 300.0], ["M9", 167.2, 306.0],
  ["M9", 167.2, 334.0], ["M9", 167.2, 340.0], ["M9", 167.2, 346.0], ["M9", 167.2, 374.0], ["M9", 167.2, 380.0], ["M9", 167.2, 386.0],
  ["M9", 207.2, 14.0], ["M9", 207.2, 20.0], ["M9", 207.2, 26.0], ["M9", 207.2, 54.0], ["M9", 207.2, 60.0], ["M9", 207.2, 66.0],
  ["M9", 207.2, 94.0], ["M9", 207.2, 100.0], ["M9", 207.2, 106.0], ["M9", 207.2, 134.0], ["M9", 207.2, 140.0], ["M9", 207.2, 146.0],
  ["M9", 207.2, 174.0], ["M9", 207.2, 180.0], ["M9", 207.2, 186.0], ["M9", 207.2, 194.0], ["M9", 207.2, 200.0], ["M9", 207.2, 206.0],
  ["M9", 207.2, 214.0], ["M9", 207.2, 220.0], ["M9", 207.2, 226.0], ["M9", 207.2, 234.0], ["M9", 207.2, 240.0], ["M9", 207.2, 246.0],
  ["M9", 207.2, 254.0], ["M9", 207.2, 260.0], ["M9", 207.2, 266.0], ["M9", 207.2, 294.0], ["M9", 207.2, 300.0], ["M9", 207.2, 306.0],
  ["M9", 207.2, 334.0], ["M9", 207.2, 340.0], ["M9", 207.2, 346.0], ["M9", 207.2, 374.0], ["M9", 207.2, 380.0], ["M9", 207.2, 386.0],
  ["M9", 247.2, 14.0], ["M9", 247.2, 20.0], ["M9", 247.2, 26.0], ["M9", 247.2, 54.0], ["M9", 247.2, 60.0], ["M9", 247.2, 66.0],
  ["M9", 247.2, 94.0], ["M9", 247.2, 100.0], ["M9", 247.2, 106.0], ["M9", 247.2, 134.0], ["M9", 247.2, 140.0], ["M9", 247.2, 146.0],
  ["M9", 247.2, 174.0], ["M9", 247.2, 180.0], ["M9", 247.2, 186.0], ["M9", 247.2, 194.0], ["M9", 247.2, 200.0], ["M9", 247.2, 206.0],
  ["M9", 247.2, 214.0], ["M9", 247.2, 220.0], ["M9", 247.2, 226.0], ["M9", 247.2, 234.0], ["M9", 247.2, 240.0], ["M9", 247.2, 246.0],
  ["M9", 247.2, 254.0], ["M9", 247.2, 260.0], ["M9", 247.2, 266.0], ["M9", 247.2, 294.0], ["M9", 247.2, 300.0], ["M9", 247.2, 306.0],
  ["M9", 247.2, 334.0], ["M9", 247.2, 340.0], ["M9", 247.2, 346.0], ["M9", 247.2, 374.0], ["M9", 247.2, 380.0], ["M9", 247.2, 386.0],
  ["M9", 287.2, 14.0], ["M9", 287.2, 20.0], ["M9", 287.2, 26.0], ["M9", 287.2, 54.0], ["M9", 287.2, 60.0], ["M9", 287.2, 66.0],
  ["M9", 287.2, 94.0], ["M9", 287.2, 100.0], ["M9", 287.2, 106.0], ["M9", 287.2, 134.0], ["M9", 287.2, 140.0], ["M9", 287.2, 146.0],
  ["M9", 287.2, 174.0], ["M9", 287.2, 180.0], ["M9", 287.2, 186.0], ["M9", 287.2, 194.0], ["M9", 287.2, 200.0], ["M9", 287.2, 206.0],
  ["M9", 287.2, 214.0], ["M9", 287.2, 220.0], ["M9", 287.2, 226.0], ["M9", 287.2, 234.0], ["M9", 287.2, 240.0], ["M9", 287.2, 246.0],
  ["M9", 287.2, 254.0], ["M9", 287.2, 260.0], ["M9", 287.2, 266.0], ["M9", 287.2, 294.0], ["M9", 287.2, 300.0], ["M9", 287.2, 306.0],
  ["M9", 287.2, 334.0], ["M9", 287.2, 340.0], ["M9", 287.2, 346.0], ["M9", 287.2, 374.0], ["M9", 287.2, 380.0], ["M9", 287.2, 386.0],
  ["M9", 327.2, 14.0], ["M9", 327.2, 20.0], ["M9", 327.2, 26.0], ["M9", 327.2, 54.0], ["M9", 327.2, 60.0], ["M9", 327.2, 66.0],
  ["M9", 327.2, 94.0], ["M9", 327.2, 100.0], ["M9", 327.2, 106.0], ["M9", 327.2, 134.0], ["M9", 327.2, 140.0], ["M9", 327.2, 146.0],
  ["M9", 327.2, 174.0], ["M9", 327.2, 180.0], ["M9", 327.2, 186.0], ["M9", 327.2, 194.0], ["M9", 327.2, 200.0], ["M9", 327.2, 206.0],
  ["M9", 327.2, 214.0], ["M9", 327.2, 220.0], ["M9", 327.2, 226.0], ["M9", 327.2, 234.0], ["M9", 327.2, 240.0], ["M9", 327.2, 246.0],
  ["M9", 327.2, 254.0], ["M9", 327.2, 260.0], ["M9", 327.2, 266.0], ["M9", 327.2, 294.0], ["M9", 327.2, 300.0], ["M9", 327.2, 306.0],
  ["M9", 327.2, 334.0], ["M9", 327.2, 340.0], ["M9", 327.2, 346.0], ["M9", 327.2, 374.0], ["M9", 327.2, 380.0], ["M9", 327.2, 386.0],
  ["M9", 367.2, 14.0], ["M9", 367.2, 20.0], ["M9", 367.2, 26.0], ["M9", 367.2, 54.0], ["M9", 367.2, 60.0], ["M9", 367.2, 66.0],
  ["M9", 367.2, 94.0], ["M9", 367.2, 100.0], ["M9", 367.2, 106.0], ["M9", 367.2, 134.0], ["M9", 367.2, 140.0], ["M9", 367.2, 146.0],
  ["M9", 367.2, 174.0], ["M9", 367.2, 180.0], ["M9", 367.2, 186.0], ["M9", 367.2, 194.0], ["M9", 367.2, 200.0], ["M9", 367.2, 206.0],
  ["M9", 367.2, 214.0], ["M9", 367.2, 220.0], ["M9", 367.2, 226.0], ["M9", 367.2, 234.0], ["M9", 367.2, 240.0], ["M9", 367.2, 246.0],
  ["M9", 367.2, 254.0], ["M9", 367.2, 260.0], ["M9", 367.2, 266.0], ["M9", 367.2, 294.0], ["M9", 367.2, 300.0], ["M9", 367.2, 306.0],
  ["M9", 367.2, 334.0], ["M9", 367.2, 340.0], ["M9", 367.2, 346.0], ["M9", 367.2, 374.0], ["M9", 367.2, 380.0], ["M9", 367.2, 386.0],
  ["M9", 407.2, 14.0], ["M9", 407.2, 20.0], ["M9", 407.2, 26.0], ["M9", 407.2, 54.0], ["M9", 407.2, 60.0], ["M9", 407.2, 66.0],
  ["M9", 407.2, 94.0], ["M9", 407.2, 100.0], ["M9", 407.2, 106.0], ["M9", 407.2, 134.0], ["M9", 407.2, 140.0], ["M9", 407.2, 146.0],
  ["M9", 407.2, 174.0], ["M9", 407.2, 180.0], ["M9", 407.2, 186.0], ["M9", 407.2, 194.0], ["M9", 407.2, 200.0], ["M9", 407.2, 206.0],
  ["M9", 407.2, 214.0], ["M9", 407.2, 220.0], ["M9", 407.2, 226.0], ["M9", 407.2, 234.0], ["M9", 407.2, 240.0], ["M9", 407.2, 246.0],
  ["M9", 407.2, 254.0], ["M9", 407.2, 260.0], ["M9", 407.2, 266.0], ["M9", 407.2, 294.0], ["M9", 407.2, 300.0], ["M9", 407.2, 306.0],
  ["M9", 407.2, 334.0], ["M9", 407.2, 340.0], ["M9", 407.2, 346.0], ["M9", 407.2, 374.0], ["M9", 407.2, 380.0], ["M9", 407.2, 386.0],
  ["M9", 447.2, 14.0], ["M9", 447.2, 20.0], ["M9", 447.2, 26.0], ["M9", 447.2, 54.0], ["M9", 447.2, 60.0], ["M9", 447.2, 66.0],
  ["M9", 447.2, 94.0], ["M9", 447.2, 100.0], ["M9", 447.2, 106.0], ["M9", 447.2, 134.0], ["M9", 447.2, 140.0], ["M9", 447.2, 146.0],
  ["M9", 447.2, 174.0], ["M9", 447.2, 180.0], ["M9", 447.2, 186.0], ["M9", 447.2, 194.0], ["M9", 447.2, 200.0], ["M9", 447.2, 206.0],
  ["M9", 447.2, 214.0], ["M9", 447.2, 220.0], ["M9", 447.2, 226.0], ["M9", 447.2, 234.0], ["M9", 447.2, 240.0], ["M9", 447.2, 246.0],
  ["M9", 447.2, 254.0], ["M9", 447.2, 260.0], ["M9", 447.2, 266.0], ["M9", 447.2, 294.0], ["M9", 447.2, 300.0], ["M9", 447.2, 306.0],
  ["M9", 447.2, 334.0], ["M9", 447.2, 340.0], ["M9", 447.2, 346.0], ["M9", 447.2, 374.0], ["M9", 447.2, 380.0], ["M9", 447.2, 386.0],
  ["M9", 487.2, 14.0], ["M9", 487.2, 20.0], ["M9", 487.2, 26.0], ["M9", 487.2, 54.0], ["M9", 487.2, 60.0], ["M9", 487.2, 66.0],
  ["M9", 487.2, 94.0], ["M9", 487.2, 100.0], ["M9", 487.2, 106.0], ["M9", 487.2, 134.0], ["M9", 487.2, 140.0], ["M9", 487.2, 146.0],
  ["M9", 487.2, 174.0], ["M9", 487.2, 180.0], ["M9", 487.2, 186.0], ["M9", 487.2, 194.0], ["M9", 487.2, 200.0], ["M9", 487.2, 206.0],
  ["M9", 487.2, 214.0], ["M9", 487.2, 220.0], ["M9", 487.2, 226.0], ["M9", 487.2, 234.0], ["M9", 487.2, 240.0], ["M9", 487.2, 246.0],
  ["M9", 487.2, 254.0], ["M9", 487.2, 260.0], ["M9", 487.2, 266.0], ["M9", 487.2, 294.0], ["M9", 487.2, 300.0], ["M9", 487.2, 306.0],
  ["M9", 487.2, 334.0], ["M9", 487.2, 340.0], ["M9", 487.2, 346.0], ["M9", 487.2, 374.0], ["M9", 487.2, 380.0], ["M9", 487.2, 386.0],
  ["M9", 527.2, 14.0], ["M9", 527.2, 20.0], ["M9", 527.2, 26.0], ["M9", 527.2, 54.0], ["M9", 527.2, 60.0], ["M9", 527.2, 66.0],
  ["M9", 527.2, 94.0], ["M9", 527.2, 100.0], ["M9", 527.2, 106.0], ["M9", 527.2, 134.0], ["M9", 527.2, 140.0], ["M9", 527.2, 146.0],
  ["M9", 527.2, 174.0], ["M9", 527.2, 180.0], ["M9", 527.2, 186.0], ["M9", 527.2, 194.0], ["M9", 527.2, 200.0], ["M9", 527.2, 206.0],
  ["M9", 527.2, 214.0], ["M9", 527.2, 220.0], ["M9", 527.2, 226.0], ["M9", 527.2, 234.0], ["M9", 527.2, 240.0], ["M9", 527.2, 246.0],
  ["M9", 527.2, 254.0], ["M9", 527.2, 260.0], ["M9", 527.2, 266.0], ["M9", 527.2, 294.0], ["M9", 527.2, 300.0], ["M9", 527.2, 306.0],
  ["M9", 527.2, 334.0], ["M9", 527.2, 340.0], ["M9", 527.2, 346.0], ["M9", 527.2, 374.0], ["M9", 527.2, 380.0], ["M9", 527.2, 386.0],
  ["M9", 567.2, 14.0], ["M9", 567.2, 20.0], ["M9", 567.2, 26.0], ["M9", 567.2, 54.0], ["M9", 567.2, 60.0], ["M9", 567.2, 66.0],
  ["M9", 567.2, 94.0], ["M9", 567.2, 100.0], ["M9", 567.2, 106.0], ["M9", 567.2, 134.0], ["M9", 567.2, 140.0], ["M9", 567.2, 146.0],
  ["M9", 567.2, 174.0], ["M9", 567.2, 180.0], ["M9", 567.2, 186.0], ["M9", 567.2, 194.0], ["M9", 567.2, 200.0], ["M9", 567.2, 206.0],
  ["M9", 567.2, 214.0], ["M9", 567.2, 220.0], ["M9", 567.2, 226.0], ["M9", 567.2, 234.0], ["M9", 567.2, 240.0], ["M9", 567.2, 246.0],
  ["M9", 567.2, 254.0], ["M9", 567.2, 260.0], ["M9", 567.2, 266.0], ["M9", 567.2, 294.0], ["M9", 567.2, 300.0], ["M9", 567.2, 306.0],
  ["M9", 567.2, 334.0], ["M9", 567.2, 340.0], ["M9", 567.2, 346.0], ["M9", 567.2, 374.0], ["M9", 567.2, 380.0], ["M9", 567.2, 386.0],
  ["M9", 607.2, 14.0], ["M9", 607.2, 20.0], ["M9", 607.2, 26.0], ["M9", 607.2, 54.0], ["M9", 607.2, 60.0], ["M9", 607.2, 66.0],
  ["M9", 607.2, 94.0], ["M9", 607.2, 100.0], ["M9", 607.2, 106.0], ["M9", 607.2, 134.0], ["M9", 607.2, 140.0], ["M9", 607.2, 146.0],
  ["M9", 607.2, 174.0], ["M9", 607.2, 180.0], ["M9", 607.2, 186.0], ["M9", 607.2, 194.0], ["M9", 607.2, 200.0], ["M9", 607.2, 206.0],
  ["M9", 607.2, 214.0], ["M9", 607.2, 220.0], ["M9", 607.2, 226.0], ["M9", 607.2, 234.0], ["M9", 607.2, 240.0], ["M9", 607.2, 246.0],
  ["M9", 607.2, 254.0], ["M9", 607.2, 260.0], ["M9", 607.2, 266.0], ["M9", 607.2, 294.0], ["M9", 607.2, 300.0], ["M9", 607.2, 306.0],
  ["M9", 607.2, 334.0], ["M9", 607.2, 340.0], ["M9", 607.2, 346.0], ["M9", 607.2, 374.0], ["M9", 607.2, 380.0], ["M9", 607.2, 386.0],
  ["M9", 647.2, 14.0], ["M9", 647.2, 20.0], ["M9", 647.2, 26.0], ["M9", 647.2, 54.0], ["M9", 647.2, 60.0], ["M9", 647.2, 66.0],
  ["M9", 647.2, 94.0], ["M9", 647.2, 100.0], ["M9", 647.2, 106.0], ["M9", 647.2, 134.0], ["M9", 647.2, 140.0], ["M9", 647.2, 146.0],
  ["M9", 647.2, 174.0], ["M9", 647.2, 180.0], ["M9", 647.2, 186.0], ["M9", 647.2, 194.0], ["M9", 647.2, 200.0], ["M9", 647.2, 206.0],
  ["M9", 647.2, 214.0], ["M9", 647.2, 220.0], ["M9", 647.2, 226.0], ["M9", 647.2, 234.0], ["M9", 647.2, 240.0], ["M9", 647.2, 246.0],
  ["M9", 647.2, 254.0], ["M9", 647.2, 260.0], ["M9", 647.2, 266.0], ["M9", 647.2, 294.0], ["M9", 647.2, 300.0], ["M9", 647.2, 306.0],
  ["M9", 647.2, 334.0], ["M9", 647.2, 340.0], ["M9", 647.2, 346.0], ["M9", 647.2, 374.0], ["M9", 647.2, 380.0], ["M9", 647.2, 386.0],
  ["M9", 687.2, 14.0], ["M9", 687.2, 20.0], ["M9", 687.2, 26.0], ["M9", 687.2, 54.0], ["M9", 687.2, 60.0], ["M9", 687.2, 66.0],
  ["M9", 687.2, 94.0], ["M9", 687.2, 100.0], ["M9", 687.2, 106.0], ["M9", 687.2, 134.0], ["M9", 687.2, 140.0], ["M9", 687.2, 146.0],
  ["M9", 687.2, 174.0], ["M9", 687.2, 180.0], ["M9", 687.2, 186.0], ["M9", 687.2, 194.0], ["M9", 687.2, 200.0], ["M9", 687.2, 206.0],
  ["M9", 687.2, 214.0], ["M9", 687.2, 220.0], ["M9", 687.2, 226.0], ["M9", 687.2, 234.0], ["M9", 687.2, 240.0], ["M9", 687.2, 246.0],
  ["M9", 687.2, 254.0], ["M9", 687.2, 260.0], ["M9", 687.2, 266.0], ["M9", 687.2, 294.0], ["M9", 687.2, 300.0], ["M9", 687.2, 306.0],
  ["M9", 687.2, 334.0], ["M9", 687.2, 340.0], ["M9", 687.2, 346.0], ["M9", 687.2, 374.0], ["M9", 687.2, 380.0], ["M9", 687.2, 386.0]
]
sources.VSS = [
  ["M9", 4.0, 34.0], ["M9", 4.0, 40.0], ["M9", 4.0, 46.0], ["M9", 4.0, 74.0], ["M9", 4.0, 80.0], ["M9", 4.0, 86.0],
  ["M9", 4.0, 114.0], ["M9", 4.0, 120.0], ["M9", 4.0, 126.0], ["M9", 4.0, 154.0], ["M9", 4.0, 160.0], ["M9", 4.0, 166.0],
  ["M9", 4.0, 174.0], ["M9", 4.0, 180.0], ["M9", 4.0, 186.0], ["M9", 4.0, 194.0], ["M9", 4.0, 200.0], ["M9", 4.0, 206.0],
  ["M9", 4.0, 214.0], ["M9", 4.0, 220.0], ["M9", 4.0, 226.0], ["M9", 4.0, 234.0], ["M9", 4.0, 240.0], ["M9", 4.0, 246.0],
  ["M9", 4.0, 254.0], ["M9", 4.0, 260.0], ["M9", 4.0, 266.0], ["M9", 4.0, 294.0], ["M9", 4.0, 300.0], ["M9", 4.0, 306.0],
  ["M9", 4.0, 334.0], ["M9", 4.0, 340.0], ["M9", 4.0, 346.0], ["M9", 4.0, 374.0], ["M9", 4.0, 380.0], ["M9", 4.0, 386.0],
  ["M9", 44.0, 34.0], ["M9", 44.0, 40.0], ["M9", 44.0, 46.0], ["M9", 44.0, 74.0], ["M9", 44.0, 80.0], ["M9", 44.0, 86.0],
  ["M9", 44.0, 114.0], ["M9", 44.0, 120.0], ["M9", 44.0, 126.0], ["M9", 44.0, 154.0], ["M9", 44.0, 160.0], ["M9", 44.0, 166.0],
  ["M9", 44.0, 174.0], ["M9", 44.0, 180.0], ["M9", 44.0, 186.0], ["M9", 44.0, 194.0], ["M9", 44.0, 200.0], ["M9", 44.0, 206.0],
  ["M9", 44.0, 214.0], ["M9", 44.0, 220.0], ["M9", 44.0, 226.0], ["M9", 44.0, 234.0], ["M9", 44.0, 240.0], ["M9", 44.0, 246.0],
  ["M9", 44.0, 254.0], ["M9", 44.0, 260.0], ["M9", 44.0, 266.0], ["M9", 44.0, 294.0], ["M9", 44.0, 300.0], ["M9", 44.0, 306.0],
  ["M9", 44.0, 334.0], ["M9", 44.0, 340.0], ["M9", 44.0, 346.0], ["M9", 44.0, 374.0], ["M9", 44.0, 380.0], ["M9", 44.0, 386.0],
  ["M9", 84.0, 34.0], ["M9", 84.0, 40.0], ["M9", 84.0, 46.0], ["M9", 84.0, 74.0], ["M9", 84.0, 80.0], ["M9", 84.0, 86.0],
  ["M9", 84.0, 114.0], ["M9", 84.0, 120.0], ["M9", 84.0, 126.0], ["M9", 84.0, 154.0], ["M9", 84.0, 160.0], ["M9", 84.0, 166.0],
  ["M9", 84.0, 174.0], ["M9", 84.0, 180.0], ["M9", 84.0, 186.0], ["M9", 84.0, 194.0], ["M9", 84.0, 200.0], ["M9", 84.0, 206.0],
  ["M9", 84.0, 214.0], ["M9", 84.0, 220.0], ["M9", 84.0, 226.0], ["M9", 84.0, 234.0], ["M9", 84.0, 240.0], ["M9", 84.0, 246.0],
  ["M9", 84.0, 254.0], ["M9", 84.0, 260.0], ["M9", 84.0, 266.0], ["M9", 84.0, 294.0], ["M9", 84.0, 300.0], ["M9", 84.0, 306.0],
  ["M9", 84.0, 334.0], ["M9", 84.0, 340.0], ["M9", 84.0, 346.0], ["M9", 84.0, 374.0], ["M9", 84.0, 380.0], ["M9", 84.0, 386.0],
  ["M9", 124.0, 34.0], ["M9", 124.0, 40.0], ["M9", 124.0, 46.0], ["M9", 124.0, 74.0], ["M9", 124.0, 80.0], ["M9", 124.0, 86.0],
  ["M9", 124.0, 114.0], ["M9", 124.0, 120.0], ["M9", 124.0, 126.0], ["M9", 124.0, 154.0], ["M9", 124.0, 160.0], ["M9", 124.0, 166.0],
  ["M9", 124.0, 174.0], ["M9", 124.0, 180.0], ["M9", 124.0, 186.0], ["M9", 124.0, 194.0], ["M9", 124.0, 200.0], ["M9", 124.0, 206.0],
  ["M9", 124.0, 214.0], ["M9", 124.0, 220.0], ["M9", 124.0, 226.0], ["M9", 124.0, 234.0], ["M9", 124.0, 240.0], ["M9", 124.0, 246.0],
  ["M9", 124.0, 254.0], ["M9", 124.0, 260.0], ["M9", 124.0, 266.0], ["M9", 124.0, 294.0], ["M9", 124.0, 300.0], ["M9", 124.0, 306.0],
  ["M9", 124.0, 334.0], ["M9", 124.0, 340.0], ["M9", 124.0, 346.0], ["M9", 124.0, 374.0], ["M9", 124.0, 380.0], ["M9", 124.0, 386.0],
  ["M9", 164.0, 34.0], ["M9", 164.0, 40.0], ["M9", 164.0, 46.0], ["M9", 164.0, 74.0], ["M9", 164.0, 80.0], ["M9", 164.0, 86.0],
  ["M9", 164.0, 114.0], ["M9", 164.0, 120.0], ["M9", 164.0, 126.0], ["M9", 164.0, 154.0], ["M9", 164.0, 160.0], ["M9", 164.0, 166.0],
  ["M9", 164.0, 174.0], ["M9", 164.0, 180.0], ["M9", 164.0, 186.0], ["M9", 164.0, 194.0], ["M9", 164.0, 200.0], ["M9", 164.0, 206.0],
  ["M9", 164.0, 214.0], ["M9", 164.0, 220.0], ["M9", 164.0, 226.0], ["M9", 164.0, 234.0], ["M9", 164.0, 240.0], ["M9", 164.0, 246.0],
  ["M9", 164.0, 254.0], ["M9", 164.0, 260.0], ["M9", 164.0, 266.0], ["M9", 164.0, 294.0], ["M9", 164.0, 300.0], ["M9", 164.0, 306.0],
  ["M9", 164.0, 334.0], ["M9", 164.0, 340.0], ["M9", 164.0, 346.0], ["M9", 164.0, 374.0], ["M9", 164.0, 380.0], ["M9", 164.0, 386.0],
  ["M9", 204.0, 34.0], ["M9", 204.0, 40.0], ["M9", 204.0, 46.0], ["M9", 204.0, 74.0], ["M9", 204.0, 80.0], ["M9", 204.0, 86.0],
  ["M9", 204.0, 114.0], ["M9", 204.0, 120.0], ["M9", 204.0, 126.0], ["M9", 204.0, 154.0], ["M9", 204.0, 160.0], ["M9", 204.0, 166.0],
  ["M9", 204.0, 174.0], ["M9", 204.0, 180.0], ["M9", 204.0, 186.0], ["M9", 204.0, 194.0], ["M9", 204.0, 200.0], ["M9", 204.0, 206.0],
  ["M9", 204.0, 214.0], ["M9", 204.0, 220.0], ["M9", 204.0, 226.0], ["M9", 204.0, 234.0], ["M9", 204.0, 240.0], ["M9", 204.0, 246.0],
  ["M9", 204.0, 254.0], ["M9", 204.0, 260.0], ["M9", 204.0, 266.0], ["M9", 204.0, 294.0], ["M9", 204.0, 300.0], ["M9", 204.0, 306.0],
  ["M9", 204.0, 334.0], ["M9", 204.0, 340.0], ["M9", 204.0, 346.0], ["M9", 204.0, 374.0], ["M9", 204.0, 380.0], ["M9", 204.0, 386.0],
  ["M9", 244.0, 34.0], ["M9", 244.0, 40.0], ["M9", 244.0, 46.0], ["M9", 244.0, 74.0], ["M9", 244.0, 80.0], ["M9", 244.0, 86.0],
  ["M9", 244.0, 114.0], ["M9", 244.0, 120.0], ["M9", 244.0, 126.0], ["M9", 244.0, 154.0], ["M9", 244.0, 160.0], ["M9", 244.0, 166.0],
  ["M9", 244.0, 174.0], ["M9", 244.0, 180.0], ["M9", 244.0, 186.0], ["M9", 244.0, 194.0], ["M9", 244.0, 200.0], ["M9", 244.0, 206.0],
  ["M9", 244.0, 214.0], ["M9", 244.0, 220.0], ["M9", 244.0, 226.0], ["M9", 244.0, 234.0], ["M9", 244.0, 240.0], ["M9", 244.0, 246.0],
  ["M9", 244.0, 254.0], ["M9", 244.0, 260.0], ["M9", 244.0, 266.0], ["M9", 244.0, 294.0], ["M9", 244.0, 300.0], ["M9", 244.0, 306.0],
  ["M9", 244.0, 334.0], ["M9", 244.0, 340.0], ["M9", 244.0, 346.0], ["M9", 244.0, 374.0], ["M9", 244.0, 380.0], ["M9", 244.0, 386.0],
  ["M9", 284.0, 34.0], ["M9", 284.0, 40.0], ["M9", 284.0, 46.0], ["M9", 284.0, 74.0], ["M9", 284.0, 80.0], ["M9", 284.0, 86.0],
  ["M9", 284.0, 114.0], ["M9", 284.0, 120.0], ["M9", 284.0, 126.0], ["M9", 284.0, 154.0], ["M9", 284.0, 160.0], ["M9", 284.0, 166.0],
  ["M9", 284.0, 174.0], ["M9", 284.0, 180.0], ["M9", 284.0, 186.0], ["M9", 284.0, 194.0], ["M9", 284.0, 200.0], ["M9", 284.0, 206.0],
  ["M9", 284.0, 214.0], ["M9", 284.0, 220.0], ["M9", 284.0, 226.0], ["M9", 284.0, 234.0], ["M9", 284.0, 240.0], ["M9", 284.0, 246.0],
  ["M9", 284.0, 254.0], ["M9", 284.0, 260.0], ["M9", 284.0, 266.0], ["M9", 284.0, 294.0], ["M9", 284.0, 300.0], ["M9", 284.0, 306.0],
  ["M9", 284.0, 334.0], ["M9", 284.0, 340.0], ["M9", 284.0, 346.0], ["M9", 284.0, 374.0], ["M9", 284.0, 380.0], ["M9", 284.0, 386.0],
  ["M9", 324.0, 34.0], ["M9", 324.0, 40.0], ["M9", 324.0, 46.0], ["M9", 324.0, 74.0], ["M9", 324.0, 80.0], ["M9", 324.0, 86.0],
  ["M9", 324.0, 114.0], ["M9", 324.0, 120.0], ["M9", 324.0, 126.0], ["M9", 324.0, 154.0], ["M9", 324.0, 160.0], ["M9", 324.0, 166.0],
  ["M9", 324.0, 174.0], ["M9", 324.0, 180.0], ["M9", 324.0, 186.0], ["M9", 324.0, 194.0], ["M9", 324.0, 200.0], ["M9", 324.0, 206.0],
  ["M9", 324.0, 214.0], ["M9", 324.0, 220.0], ["M9", 324.0, 226.0], ["M9", 324.0, 234.0], ["M9", 324.0, 240.0], ["M9", 324.0, 246.0],
  ["M9", 324.0, 254.0], ["M9", 324.0, 260.0], ["M9", 324.0, 266.0], ["M9", 324.0, 294.0], ["M9", 324.0, 300.0], ["M9", 324.0, 306.0],
  ["M9", 324.0, 334.0], ["M9", 324.0, 340.0], ["M9", 324.0, 346.0], ["M9", 324.0, 374.0], ["M9", 324.0, 380.0], ["M9", 324.0, 386.0],
  ["M9", 364.0, 34.0], ["M9", 364.0, 40.0], ["M9", 364.0, 46.0], ["M9", 364.0, 74.0], ["M9", 364.0, 80.0], ["M9", 364.0, 86.0],
  ["M9", 364.0, 114.0], ["M9", 364.0, 120.0], ["M9", 364.0, 126.0], ["M9", 364.0, 154.0], ["M9", 364.0, 160.0], ["M9", 364.0, 166.0],
  ["M9", 364.0, 174.0], ["M9", 364.0, 180.0], ["M9", 364.0, 186.0], ["M9", 364.0, 194.0], ["M9", 364.0, 200.0], ["M9", 364.0, 206.0],
  ["M9", 364.0, 214.0], ["M9", 364.0, 220.0], ["M9", 364.0, 226.0], ["M9", 364.0, 234.0], ["M9", 364.0, 240.0], ["M9", 364.0, 246.0],
  ["M9", 364.0, 254.0], ["M9", 364.0, 260.0], ["M9", 364.0, 266.0], ["M9", 364.0, 294.0], ["M9", 364.0, 300.0], ["M9", 364.0, 306.0],
  ["M9", 364.0, 334.0], ["M9", 364.0, 340.0], ["M9", 364.0, 346.0], ["M9", 364.0, 374.0], ["M9", 364.0, 380.0], ["M9", 364.0, 386.0],
  ["M9", 404.0, 34.0], ["M9", 404.0, 40.0], ["M9", 404.0, 46.0], ["M9", 404.0, 74.0], ["M9", 404.0, 80.0], ["M9", 404.0, 86.0],
  ["M9", 404.0, 114.0], ["M9", 404.0, 120.0], ["M9", 404.0, 126.0], ["M9", 404.0, 154.0], ["M9", 404.0, 160.0], ["M9", 404.0, 166.0],
  ["M9", 404.0, 174.0], ["M9", 404.0, 180.0], ["M9", 404.0, 186.0], ["M9", 404.0, 194.0], ["M9", 404.0, 200.0], ["M9", 404.0, 206.0],
  ["M9", 404.0, 214.0], ["M9", 404.0, 220.0], ["M9", 404.0, 226.0], ["M9", 404.0, 234.0], ["M9", 404.0, 240.0], ["M9", 404.0, 246.0],
  ["M9", 404.0, 254.0], ["M9", 404.0, 260.0], ["M9", 404.0, 266.0], ["M9", 404.0, 294.0], ["M9", 404.0, 300.0], ["M9", 404.0, 306.0],
  ["M9", 404.0, 334.0], ["M9", 404.0, 340.0], ["M9", 404.0, 346.0], ["M9", 404.0, 374.0], ["M9", 404.0, 380.0], ["M9", 404.0, 386.0],
  ["M9", 444.0, 34.0], ["M9", 444.0, 40.0], ["M9", 444.0, 46.0], ["M9", 444.0, 74.0], ["M9", 444.0, 80.0], ["M9", 444.0, 86.0],
  ["M9", 444.0, 114.0], ["M9", 444.0, 120.0], ["M9", 444.0, 126.0], ["M9", 444.0, 154.0], ["M9", 444.0, 160.0], ["M9", 444.0, 166.0],
  ["M9", 444.0, 174.0], ["M9", 444.0, 180.0], ["M9", 444.0, 186.0], ["M9", 444.0, 194.0], ["M9", 444.0, 200.0], ["M9", 444.0, 206.0],
  ["M9", 444.0, 214.0], ["M9", 444.0, 220.0], ["M9", 444.0, 226.0], ["M9", 444.0, 234.0], ["M9", 444.0, 240.0], ["M9", 444.0, 246.0],
  ["M9", 444.0, 254.0], ["M9", 444.0, 260.0], ["M9", 444.0, 266.0], ["M9", 444.0, 294.0], ["M9", 444.0, 300.0], ["M9", 444.0, 306.0],
  ["M9", 444.0, 334.0], ["M9", 444.0, 340.0], ["M9", 444.0, 346.0], ["M9", 444.0, 374.0], ["M9", 444.0, 380.0], ["M9", 444.0, 386.0],
  ["M9", 484.0, 34.0], ["M9", 484.0, 40.0], ["M9", 484.0, 46.0], ["M9", 484.0, 74.0], ["M9", 484.0, 80.0], ["M9", 484.0, 86.0],
  ["M9", 484.0, 114.0], ["M9", 484.0, 120.0], ["M9", 484.0, 126.0], ["M9", 484.0, 154.0], ["M9", 484.0, 160.0], ["M9", 484.0, 166.0],
  ["M9", 484.0, 174.0], ["M9", 484.0, 180.0], ["M9", 484.0, 186.0], ["M9", 484.0, 194.0], ["M9", 484.0, 200.0], ["M9", 484.0, 206.0],
  ["M9", 484.0, 214.0], ["M9", 484.0, 220.0], ["M9", 484.0, 226.0], ["M9", 484.0, 234.0], ["M9", 484.0, 240.0], ["M9", 484.0, 246.0],
  ["M9", 484.0, 254.0], ["M9", 484.0, 260.0], ["M9", 484.0, 266.0], ["M9", 484.0, 294.0], ["M9", 484.0, 300.0], ["M9", 484.0, 306.0],
  ["M9", 484.0, 334.0], ["M9", 484.0, 340.0], ["M9", 484.0, 346.0], ["M9", 484.0, 374.0], ["M9", 484.0, 380.0], ["M9", 484.0, 386.0],
  ["M9", 524.0, 34.0], ["M9", 524.0, 40.0], ["M9", 524.0, 46.0], ["M9", 524.0, 74.0], ["M9", 524.0, 80.0], ["M9", 524.0, 86.0],
  ["M9", 524.0, 114.0], ["M9", 524.0, 120.0], ["M9", 524.0, 126.0], ["M9", 524.0, 154.0], ["M9", 524.0, 160.0], ["M9", 524.0, 166.0],
  ["M9", 524.0, 174.0], ["M9", 524.0, 180.0], ["M9", 524.0, 186.0], ["M9", 524.0, 194.0], ["M9", 524.0, 200.0], ["M9", 524.0, 206.0],
  ["M9", 524.0, 214.0], ["M9", 524.0, 220.0], ["M9", 524.0, 226.0], ["M9", 524.0, 234.0], ["M9", 524.0, 240.0], ["M9", 524.0, 246.0],
  ["M9", 524.0, 254.0], ["M9", 524.0, 260.0], ["M9", 524.0, 266.0], ["M9", 524.0, 294.0], ["M9", 524.0, 300.0], ["M9", 524.0, 306.0],
  ["M9", 524.0, 334.0], ["M9", 524.0, 340.0], ["M9", 524.0, 346.0], ["M9", 524.0, 374.0], ["M9", 524.0, 380.0], ["M9", 524.0, 386.0],
  ["M9", 564.0, 34.0], ["M9", 564.0, 40.0], ["M9", 564.0, 46.0], ["M9", 564.0, 74.0], ["M9", 564.0, 80.0], ["M9", 564.0, 86.0],
  ["M9", 564.0, 114.0], ["M9", 564.0, 120.0], ["M9", 564.0, 126.0], ["M9", 564.0, 154.0], ["M9", 564.0, 160.0], ["M9", 564.0, 166.0],
  ["M9", 564.0, 174.0], ["M9", 564.0, 180.0], ["M9", 564.0, 186.0], ["M9", 564.0, 194.0], ["M9", 564.0, 200.0], ["M9", 564.0, 206.0],
  ["M9", 564.0, 214.0], ["M9", 564.0, 220.0], ["M9", 564.0, 226.0], ["M9", 564.0, 234.0], ["M9", 564.0, 240.0], ["M9", 564.0, 246.0],
  ["M9", 564.0, 254.0], ["M9", 564.0, 260.0], ["M9", 564.0, 266.0], ["M9", 564.0, 294.0], ["M9", 564.0, 300.0], ["M9", 564.0, 306.0],
  ["M9", 564.0, 334.0], ["M9", 564.0, 340.0], ["M9", 564.0, 346.0], ["M9", 564.0, 374.0], ["M9", 564.0, 380.0], ["M9", 564.0, 386.0],
  ["M9", 604.0, 34.0], ["M9", 604.0, 40.0], ["M9", 604.0, 46.0], ["M9", 604.0, 74.0], ["M9", 604.0, 80.0], ["M9", 604.0, 86.0],
  ["M9", 604.0, 114.0], ["M9", 604.0, 120.0], ["M9", 604.0, 126.0], ["M9", 604.0, 154.0], ["M9", 604.0, 160.0], ["M9", 604.0, 166.0],
  ["M9", 604.0, 174.0], ["M9", 604.0, 180.0], ["M9", 604.0, 186.0], ["M9", 604.0, 194.0], ["M9", 604.0, 200.0], ["M9", 604.0, 206.0],
  ["M9", 604.0, 214.0], ["M9", 604.0, 220.0], ["M9", 604.0, 226.0], ["M9", 604.0, 234.0], ["M9", 604.0, 240.0], ["M9", 604.0, 246.0],
  ["M9", 604.0, 254.0], ["M9", 604.0, 260.0], ["M9", 604.0, 266.0], ["M9", 604.0, 294.0], ["M9", 604.0, 300.0], ["M9", 604.0, 306.0],
  ["M9", 604.0, 334.0], ["M9", 604.0, 340.0], ["M9", 604.0, 346.0], ["M9", 604.0, 374.0], ["M9", 604.0, 380.0], ["M9", 604.0, 386.0],
  ["M9", 644.0, 34.0], ["M9", 644.0, 40.0], ["M9", 644.0, 46.0], ["M9", 644.0, 74.0], ["M9", 644.0, 80.0], ["M9", 644.0, 86.0],
  ["M9", 644.0, 114.0], ["M9", 644.0, 120.0], ["M9", 644.0, 126.0], ["M9", 644.0, 154.0], ["M9", 644.0, 160.0], ["M9", 644.0, 166.0],
  ["M9", 644.0, 174.0], ["M9", 644.0, 180.0], ["M9", 644.0, 186.0], ["M9", 644.0, 194.0], ["M9", 644.0, 200.0], ["M9", 644.0, 206.0],
  ["M9", 644.0, 214.0], ["M9", 644.0, 220.0], ["M9", 644.0, 226.0], ["M9", 644.0, 234.0], ["M9", 644.0, 240.0], ["M9", 644.0, 246.0],
  ["M9", 644.0, 254.0], ["M9", 644.0, 260.0], ["M9", 644.0, 266.0], ["M9", 644.0, 294.0], ["M9", 644.0, 300.0], ["M9", 644.0, 306.0],
  ["M9", 644.0, 334.0], ["M9", 644.0, 340.0], ["M9", 644.0, 346.0], ["M9", 644.0, 374.0], ["M9", 644.0, 380.0], ["M9", 644.0, 386.0],
  ["M9", 684.0, 34.0], ["M9", 684.0, 40.0], ["M9", 684.0, 46.0], ["M9", 684.0, 74.0], ["M9", 684.0, 80.0], ["M9", 684.0, 86.0],
  ["M9", 684.0, 114.0], ["M9", 684.0, 120.0], ["M9", 684.0, 126.0], ["M9", 684.0, 154.0], ["M9", 684.0, 160.0], ["M9", 684.0, 166.0],
  ["M9", 684.0, 174.0], ["M9", 684.0, 180.0], ["M9", 684.0, 186.0], ["M9", 684.0, 194.0], ["M9", 684.0, 200.0], ["M9", 684.0, 206.0],
  ["M9", 684.0, 214.0], ["M9", 684.0, 220.0], ["M9", 684.0, 226.0], ["M9", 684.0, 234.0], ["M9", 684.0, 240.0], ["M9", 684.0, 246.0],
  ["M9", 684.0, 254.0], ["M9", 684.0, 260.0], ["M9", 684.0, 266.0], ["M9", 684.0, 294.0], ["M9", 684.0, 300.0], ["M9", 684.0, 306.0],
  ["M9", 684.0, 334.0], ["M9", 684.0, 340.0], ["M9", 684.0, 346.0], ["M9", 684.0, 374.0], ["M9", 684.0, 380.0], ["M9", 684.0, 386.0]
]

[[inserted]]
hold = { scan_en = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; each partition's scan inputs are rewired then, from the top's segment and the partition before it through a lockup latch, and with scan_en at 0 the partition reads none of them, as its own equivalence run with scan_en held at 0 shows"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold a shifted bit for half a cycle where a chain passes to another clock tree or partition"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot"]
reason = "the slave serves every access alike, whatever its protection attributes"

[[crossing]]
scheme = "other"
from = ["u_*", "scan_lockup_*"]
to = ["scan_out", "u_port*.scan_in"]
modes = ["func"]
reason = "the chains run from the top's own segment through every partition to the pins, and nothing reads them while scan_en is 0"

[[crossing]]
scheme = "other"
from = ["u_port*.scan_out"]
to = ["scan_lockup_*"]
modes = ["func"]
reason = "a partition's chains 5 to 7 end on its line clock registers, and the lockup behind each chain output is clocked on the core clock; nothing reads a chain while scan_en is 0"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "raw resets, each synchronized on its own clock root before any register reads it"

[[crossing]]
scheme = "other"
from = ["line_rst_n*"]
to = ["u_port*.line_rst_n"]
reason = "each raw line reset goes straight to its partition, which synchronizes it on its line clock root"
