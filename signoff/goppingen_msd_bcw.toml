include = "signoff/goppingen_msd.limits.toml"
name = "goppingen_msd_bcw"
design = "eco/design.json"

# a flat block of about 100,000 cells and 17 macros; every tool gets four times its usual time
patience = 4

[files]
synth = "build/bcw/synth/goppingen_msd.v"
odb = "build/bcw/final/goppingen_msd.odb"
gds = "build/bcw/final/goppingen_msd.gds"

# release 1.3's routed block is the start of the eco. The except patterns match a register's name
# with its brackets escaped or not ("[[]" is a bracket, "*" takes the escape) and with anything
# after it: run 25's patterns, with "?" for each bracket, and run 26's, which ended at "_reg",
# matched none of the 303 new registers.
[frozen]
start = "build/final/goppingen_msd.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "*_eco_clone_*",
  "clock_leaf_eco_*",
  "g_slice*.decoder.row_config*[[]6[23]*]_reg*",
  "g_slice*.decoder.row_config*[[]99*]_reg*",
  "g_slice*.decoder.row_config*[[]1[0-2][0-9]*]_reg*",
  "g_slice*.substream.config_entry*[[][01]*]*[[]6[23]*]_reg*",
  "g_slice*.substream.config_entry*[[][01]*]*[[]99*]_reg*",
  "g_slice*.substream.config_entry*[[][01]*]*[[]1[0-2][0-9]*]_reg*",
  "g_slice*.decoder.sequencer.cu_ref_l[01]*[[][0-3]*]_reg*",
  "_094221_",
  "_094370_",
  "_094512_",
]
reason = "the eco adds the 303 registers of the weight masks and the stored reference indices, which join new clock gate copies and leaf buffers by the tree's own rules, and removes the three inverters that loaded bcw_allowed from bit 97 and drive nothing after the change"

# The eco's own targets. No start cell moves. The cells added are those of the resynthesised cones,
# 1,415 cells for 303 new registers and three changed ones (flow/eco_cones.py on the patched
# synthesis), the 303 registers, the gate copies and leaf buffers that the tree's rules give them
# (41 at most, 40 or 41 in the trials), and a repair budget of a quarter of the cone cells (354
# buffers): 2,113 in all.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2113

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

# faults in the BCW change, planted in the patched copy that the bench runs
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
