# Excess hold buffers

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$buffer_master eq "NULL"} {
  error "no BUFx2_ASAP7_75t_R in the database"
}

# Buffer every data input of a flop, latch or macro
# Each buffer is named hold_extra<n>, so the measurement takes it for a hold buffer.
set inserted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(SDF|DFF|DLL)} [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [regexp -nocase {clk} $pin]} continue
    if {![$master isBlock] && $pin ni {D SI}} continue

    # Splice the buffer between the net and the pin
    set buffer [odb::dbInst_create $block $buffer_master hold_extra$inserted]
    set buffered [odb::dbNet_create $block hold_extra_net$inserted]
    $iterm disconnect
    $iterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered

    # Place it on the pin
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr inserted
  }
}

puts "measure_hold_bad: $inserted buffers inserted, writing $::env(CASE_ODB)"
file mkdir [file dirname $::env(CASE_ODB)]
write_db $::env(CASE_ODB)
