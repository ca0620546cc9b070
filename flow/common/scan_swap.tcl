# Scan flop swap

# Replace every flop that has a scan twin: DFFHQN by SDFH and DFFLQN by SDFL
# of the same drive and Vt. A flop with Q gets SDFH and an inverter behind
# QN, because no ASAP7 scan flop has Q. Flops with an asynchronous set or
# reset (the reset synchronizers) have no twin and stay out of the chains.
# The new instance keeps the old name, so the constraints still find it.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "scan swap: no net scan_en"
}

proc scan_twin {db master_name} {
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
    return [list [$db findMaster SDFH${drive}_${flavor}] QN]
  }
  if {[regexp {^DFFLQN(x[0-9]+)_(ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
    return [list [$db findMaster SDFL${drive}_${flavor}] QN]
  }
  if {[regexp {^DFFHQ(x[0-9]+)_(ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
    return [list [$db findMaster SDFH${drive}_${flavor}] Q]
  }
  return {}
}

set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
    continue
  }
  set twin [scan_twin $db [$master getName]]
  if {![llength $twin] || [lindex $twin 0] eq "NULL"} {
    dict incr kept [$master getName]
    continue
  }
  lassign $twin scan_master output

  # Note the old connections, then put the twin in its place
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      $iterm disconnect
    }
  }
  set name [$inst getName]
  $inst rename "${name}_unscanned"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst

  foreach pin {CLK D} {
    if {[dict exists $nets $pin]} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable

  # Restore Q through an inverter where the flop had Q
  if {$output eq "Q" && [dict exists $nets Q]} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_[lindex [split [$scan_master getName] _] end]] "${name}_q"]
    set qn_net [odb::dbNet_create $block "${name}_qn"]
    [$scan_inst findITerm QN] connect $qn_net
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  } elseif {[dict exists $nets QN]} {
    [$scan_inst findITerm QN] connect [dict get $nets QN]
  }
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops, $inverted of them behind an inverter"
dict for {master count} $kept {
  puts "scan swap: $count $master kept, no scan twin"
}

# Join the new cells to the supplies. Exceptions still point at the old
# instances, so clear the timer's constraints and read them again.
global_connect
sta::clear_sta
read_sdc $::env(FLOW_SDC)
