# SLVT swap

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# Swap every RVT cell for its SLVT twin
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} continue
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}

puts "measure_slvt_bad: $swapped cells swapped, writing $::env(CASE_ODB)"
file mkdir [file dirname $::env(CASE_ODB)]
write_db $::env(CASE_ODB)
