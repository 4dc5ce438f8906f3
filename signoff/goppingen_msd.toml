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

# in shift, scan_en is free and the synchroniser's first stage samples rst_n whenever scan_en is low
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the same asynchronous reset pin and two-flop synchroniser, reached in shift between scans while scan_en is low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the flow after synthesis"

# bits 47:44 of each engine's 48-bit state word are reserved (interface specification, State link)
[[allow]]
what = "constant_output"
names = ["link_out_state[44]", "link_out_state[45]", "link_out_state[46]", "link_out_state[47]", "link_out_state[92]", "link_out_state[93]", "link_out_state[94]", "link_out_state[95]", "link_out_state[140]", "link_out_state[141]", "link_out_state[142]", "link_out_state[143]"]
reason = "reserved bits 47:44 of each engine's state word, sent as 0 by the interface specification (State link)"

[[allow]]
what = "unread_input"
names = ["link_in_state[44]", "link_in_state[45]", "link_in_state[46]", "link_in_state[47]", "link_in_state[92]", "link_in_state[93]", "link_in_state[94]", "link_in_state[95]", "link_in_state[140]", "link_in_state[141]", "link_in_state[142]", "link_in_state[143]"]
reason = "reserved bits 47:44 of each engine's returned state word, ignored by the interface specification (State link)"

# faults in the BCW selection, planted in a copy of the RTL that the bench runs
[[fault]]
patch = "tests/cases/faults/bcw_tail_forward.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/bcw_index_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/bcw_bit63_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/bcw_smvd_ignored.patch"
fails = "bench"
