# kunzum_stm abstract

foreach name {HANDOFF_ODB HANDOFF_LEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
if {![file readable $::env(HANDOFF_ODB)]} {
  error "$::env(HANDOFF_ODB) is missing"
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Obstruct the signal layers and the implants over the whole block
# Signals route on M2 to M7 and the power mesh reaches M9, so the abstract blocks M1 to M7
# whole and keeps each M8 and M9 strap as an obstruction beside the VDD and VSS pins.
set obstructed {}
foreach layer [[ord::get_db_tech] getLayers] {
  set type [$layer getType]
  if {$type eq "IMPLANT" || ($type eq "ROUTING" && [$layer getRoutingLevel] <= 7)} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    lappend obstructed [$layer getName]
  }
}
puts "handoff_lef: whole-block obstructions on $obstructed"

# Check the supply pins before writing
foreach {name type} {VDD POWER VSS GROUND} {
  set term [$block findBTerm $name]
  if {$term eq "NULL" || [$term getSigType] ne $type} {
    error "the layout has no $type pin $name"
  }
  set layers {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  puts "handoff_lef: $name pins on [lsort -unique $layers]"
}

write_abstract_lef $::env(HANDOFF_LEF)
puts "handoff_lef: [llength [$block getBTerms]] pins written to $::env(HANDOFF_LEF)"
