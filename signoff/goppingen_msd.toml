include = "signoff/goppingen_msd.limits.toml"
design = "design.json"

# a flat block of about 100,000 cells and 17 macros; every tool gets four times its usual time
patience = 4

[files]
synth = "build/synth/goppingen_msd.v"
odb = "build/final/goppingen_msd.odb"
gds = "build/final/goppingen_msd.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/sram/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/sram/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/sram/fakeram7_64x28.v"]

# the pin is sampled by the two-stage reset synchroniser
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronised by two flops before any other use"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the flow after synthesis"
