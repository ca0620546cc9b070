# Sparse placement

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# Remove every fourth standard cell, leaving taps, fill and macros
set removed 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {[incr index] % 4 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

puts "measure_utilization_bad: $removed cells removed, writing $::env(CASE_ODB)"
file mkdir [file dirname $::env(CASE_ODB)]
write_db $::env(CASE_ODB)
