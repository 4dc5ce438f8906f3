source [file dirname [info script]]/common.tcl
# Extraction of a routed stage, in a session of its own that saves nothing. The extractor rewrites
# the wire of each net that it orders, and the router's M2 patches are lost with it: run 25
# extracted and saved in one session, and its final database kept 632 of the eco's 197,462 patches
# and broke V1.M2.EN.2 20,500 times in the drawn windows.
# STAGE names the stage to extract (eco for the final stage).
load_stage $::env(STAGE)
read_clocked_constraints func $::env(SPEF).sdc.log
set_parasitic_estimates
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
