source [file dirname [info script]]/common.tcl
read_libraries SS
read_db $::env(ECO_DB)
set reports [file dirname $::env(ECO_REPORT)]
file mkdir $reports

# setup at SS on the extraction that sign-off made of the same layout
read_clocked_constraints func $reports/sdc_func_extracted.log
read_spef $::env(ECO_SPEF)
report_worst_slack -max -digits 2
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -digits 2 -format end > $::env(ECO_REPORT)
