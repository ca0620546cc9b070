# Top power grid, M1 to M9
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the east edge of the partition column and the SRAM column at the die's east edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_width [expr {double([[[ord::get_db] findMaster fakeregfile_128x64] getWidth]) / $dbu}]
set partitions_east 0.0
set east_column 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    stm_port {
      set partitions_east [expr {max($partitions_east, double([$box xMax]) / $dbu)}]
    }
    fakeregfile_128x64 {
      set east_column [expr {max($east_column, double([$box xMin]) / $dbu + $sram_width / 2.0)}]
    }
  }
}

# Standard cell grid, fed from the M9 straps
# The supplies are taken at the M9 pins, so M8 and M9 run at 10.8 um and one VDD and VSS pair of M9
# pins stands over the middle of the east SRAM column. At 21.6 um the last VDD pin ended west of
# that column, which was fed along M8 (run kunzum_stm-12).
set m9_offset [expr {fmod($east_column - 1.6, 10.8)}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# Add one M5 pair 1.5 um east of the partitions, just inside the logic column's rows. The regular
# straps feed those rails from one end only, 3.8 um away, and the clock tree's root buffers stand there.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [expr {$partitions_east + 1.5}] \
  -number_of_straps 1
# Add one M5 pair over each end of the rows in the SRAM pin channel, where the SRAM clock buffers
# stand. The regular straps follow the die's west edge and the SRAM columns its east edge, so at this
# outline the channel's west VSS strap fell 0.07 um outside the rows, and the buffers there were fed
# along 4.5 um of M1 and M2 rail (run kunzum_stm-20).
set channel_west 1e9
set channel_east 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set west [expr {double([$box xMin]) / $dbu}]
  set east [expr {double([$box xMax]) / $dbu}]
  if {$west > $east_column - 1.5 * $sram_width - 10.0 && $east < $east_column - $sram_width / 2.0} {
    set channel_west [expr {min($channel_west, $west)}]
    set channel_east [expr {max($channel_east, $east)}]
  }
}
if {$channel_east <= $channel_west} {
  error "no rows found in the SRAM pin channel"
}
puts [format "pdn: SRAM pin channel rows from %.3f to %.3f um" $channel_west $channel_east]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [expr {$channel_west + 0.5}] \
  -number_of_straps 1
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [expr {$channel_east - 0.5}] \
  -number_of_straps 1
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches above M6 keep pdngen's via arrays within the deck's spacing rules (V6 and V8).
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions, joined from M6 to their M5 supply pins
define_pdn_grid -name partitions -macro -cells stm_port -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMs, each with straps of its own from its M4 supply stripes up to the M8 straps
# The static drop analysis feeds a macro's current into its M4 stripes at the macro's middle, so
# three M5 pairs 2.88 um apart and two M7 pairs 4.18 um apart are centred there. The outer straps
# stay clear of the neighbouring macro's halo, in which pdngen drops them.
set m5_offset [expr {$sram_width / 2.0 - 2.88 - 0.096}]
set m7_offset [expr {$sram_width / 2.0 - 2.09 - 0.472}]
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset $m5_offset
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.4 -pitch 4.18 -offset $m7_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid srams -layers {M7 M8}
