# Picture of a routed level
read_db $::env(PICTURE_ODB)
source flow/kunzum_stm/picture.tcl

# Leave out the fill, which would cover the rows
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "final picture: $removed fill cells left out"
save_picture $::env(PICTURE_PNG)
