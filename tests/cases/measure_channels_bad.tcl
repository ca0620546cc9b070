# Open channel in the partition column

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# Move u_port0 12 um north, which opens an empty channel above u_port1
set port [$block findInst u_port0]
if {$port eq "NULL"} {
  error "no u_port0 in the database"
}
set dbu [$block getDbUnitsPerMicron]

# Lift the FIRM status for the move, which odb refuses otherwise
set status [$port getPlacementStatus]
lassign [$port getLocation] x y
$port setPlacementStatus PLACED
$port setLocation $x [expr {$y + 12 * $dbu}]
$port setPlacementStatus $status

puts "measure_channels_bad: u_port0 moved 12 um north, writing $::env(CASE_ODB)"
file mkdir [file dirname $::env(CASE_ODB)]
write_db $::env(CASE_ODB)
