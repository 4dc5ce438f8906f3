# 30,000 more BUFx2 named as hold repair names its buffers, about 2,200 um2
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 30000} {incr index} {
  odb::dbInst_create $block $master hold[expr {900000000 + $index}]
}
