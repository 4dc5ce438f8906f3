include = "signoff/goppingen_msd.limits.toml"
name = "goppingen_msd_bcw"
design = "eco/design.json"

# a flat block of about 100,000 cells and 17 macros; every tool gets four times its usual time
patience = 4

[files]
synth = "build/bcw/synth/goppingen_msd.v"
odb = "build/bcw/final/goppingen_msd.odb"
gds = "build/bcw/final/goppingen_msd.gds"

# release 1.3's routed block is the start of the eco. The except patterns use "*" alone, around each
# bit number, so that they match a name with its brackets escaped or not: run 25's patterns, with
# "?" for each bracket, and run 26's, with "[[]" for each bracket, matched none of the 303 new
# registers in sign-off.
[frozen]
start = "build/final/goppingen_msd.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "*_eco_clone_*",
  "clock_leaf_eco_*",
  # the 31 mask bits of the row register and of both configuration queue entries, bit by bit
  "g_slice*.decoder.row_config*62*_reg*",
  "g_slice*.decoder.row_config*63*_reg*",
  "g_slice*.decoder.row_config*99*_reg*",
  "g_slice*.decoder.row_config*100*_reg*",
  "g_slice*.decoder.row_config*101*_reg*",
  "g_slice*.decoder.row_config*102*_reg*",
  "g_slice*.decoder.row_config*103*_reg*",
  "g_slice*.decoder.row_config*104*_reg*",
  "g_slice*.decoder.row_config*105*_reg*",
  "g_slice*.decoder.row_config*106*_reg*",
  "g_slice*.decoder.row_config*107*_reg*",
  "g_slice*.decoder.row_config*108*_reg*",
  "g_slice*.decoder.row_config*109*_reg*",
  "g_slice*.decoder.row_config*110*_reg*",
  "g_slice*.decoder.row_config*111*_reg*",
  "g_slice*.decoder.row_config*112*_reg*",
  "g_slice*.decoder.row_config*113*_reg*",
  "g_slice*.decoder.row_config*114*_reg*",
  "g_slice*.decoder.row_config*115*_reg*",
  "g_slice*.decoder.row_config*116*_reg*",
  "g_slice*.decoder.row_config*117*_reg*",
  "g_slice*.decoder.row_config*118*_reg*",
  "g_slice*.decoder.row_config*119*_reg*",
  "g_slice*.decoder.row_config*120*_reg*",
  "g_slice*.decoder.row_config*121*_reg*",
  "g_slice*.decoder.row_config*122*_reg*",
  "g_slice*.decoder.row_config*123*_reg*",
  "g_slice*.decoder.row_config*124*_reg*",
  "g_slice*.decoder.row_config*125*_reg*",
  "g_slice*.decoder.row_config*126*_reg*",
  "g_slice*.decoder.row_config*127*_reg*",
  "g_slice*.substream.config_entry*62*_reg*",
  "g_slice*.substream.config_entry*63*_reg*",
  "g_slice*.substream.config_entry*99*_reg*",
  "g_slice*.substream.config_entry*100*_reg*",
  "g_slice*.substream.config_entry*101*_reg*",
  "g_slice*.substream.config_entry*102*_reg*",
  "g_slice*.substream.config_entry*103*_reg*",
  "g_slice*.substream.config_entry*104*_reg*",
  "g_slice*.substream.config_entry*105*_reg*",
  "g_slice*.substream.config_entry*106*_reg*",
  "g_slice*.substream.config_entry*107*_reg*",
  "g_slice*.substream.config_entry*108*_reg*",
  "g_slice*.substream.config_entry*109*_reg*",
  "g_slice*.substream.config_entry*110*_reg*",
  "g_slice*.substream.config_entry*111*_reg*",
  "g_slice*.substream.config_entry*112*_reg*",
  "g_slice*.substream.config_entry*113*_reg*",
  "g_slice*.substream.config_entry*114*_reg*",
  "g_slice*.substream.config_entry*115*_reg*",
  "g_slice*.substream.config_entry*116*_reg*",
  "g_slice*.substream.config_entry*117*_reg*",
  "g_slice*.substream.config_entry*118*_reg*",
  "g_slice*.substream.config_entry*119*_reg*",
  "g_slice*.substream.config_entry*120*_reg*",
  "g_slice*.substream.config_entry*121*_reg*",
  "g_slice*.substream.config_entry*122*_reg*",
  "g_slice*.substream.config_entry*123*_reg*",
  "g_slice*.substream.config_entry*124*_reg*",
  "g_slice*.substream.config_entry*125*_reg*",
  "g_slice*.substream.config_entry*126*_reg*",
  "g_slice*.substream.config_entry*127*_reg*",
  "g_slice*.decoder.sequencer.cu_ref_l0*_reg*",
  "g_slice*.decoder.sequencer.cu_ref_l1*_reg*",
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
