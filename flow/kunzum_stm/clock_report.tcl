# Clock tree figures of the loaded top
if {![info exists ::clock_stage]} {
  set ::clock_stage cts
}
set report_file $::env(WORK_HOME)/reports/$::clock_stage.clocks.txt
set channel [open $report_file a]

proc clock_say {channel line} {
  puts $line
  puts $channel $line
}

set block [ord::get_db_block]
set sram_clock_pins {}
set port_clock_pins {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      lappend sram_clock_pins [iterm_pin [$inst findITerm wclk]] [iterm_pin [$inst findITerm rclk]]
    }
    stm_port {
      lappend port_clock_pins [iterm_pin [$inst findITerm clk_fab]]
    }
  }
}
set corners $::env(CORNERS)
clock_say $channel "clocks after stage $::clock_stage, late arrivals of rising edges from the clock ports, corners [join $corners {, }]"

foreach corner $corners {
  set fab [arrival_spread [register_clock_pins clk_fab] clk_fab $corner]
  set sram [arrival_spread $sram_clock_pins clk_fab $corner]
  set earliest [view_insertion $corner min]
  set latest [view_insertion $corner max]
  lassign [arrival_spread $port_clock_pins clk_fab $corner] count pin_low pin_mean pin_high
  set ports [list $count [expr {$pin_low + $earliest}] [expr {$pin_mean + ($earliest + $latest) / 2.0}] \
    [expr {$pin_high + $latest}]]
  clock_say $channel [format_spread "clk_fab $corner top flops" $fab]
  clock_say $channel [format_spread "clk_fab $corner SRAM pins" $sram]
  clock_say $channel [format_spread "clk_fab $corner partition pins" [arrival_spread $port_clock_pins clk_fab $corner]]
  clock_say $channel [format_spread "clk_fab $corner partition flops" $ports]
  set low [tcl::mathfunc::min [lindex $fab 1] [lindex $sram 1] [lindex $ports 1]]
  set high [tcl::mathfunc::max [lindex $fab 3] [lindex $sram 3] [lindex $ports 3]]
  clock_say $channel [format "%-28s insertion %6.1f ps, skew %5.1f ps (partition flops at pin + %.1f to %.1f ps)" \
    "clk_fab $corner both levels" $high [expr {$high - $low}] $earliest $latest]
  set atb [arrival_spread [register_clock_pins clk_atb] clk_atb $corner]
  clock_say $channel [format "%s, %+.1f ps from the top clk_fab mean" [format_spread "clk_atb $corner" $atb] \
    [expr {[lindex $atb 2] - [lindex $fab 2]}]]
  clock_say $channel [format_spread "clk_apb $corner" [arrival_spread [register_clock_pins clk_apb] clk_apb $corner]]
  foreach index {0 1 2 3} {
    set pin [get_pins u_port$index/clk_clus]
    clock_say $channel [format "%-28s pin at %6.1f ps" "clk_clus$index $corner" [rise_arrival $pin clk_clus$index $corner]]
  }
}

# Clock buffers and the worst clock pin slew
set buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkdelay|clkload|delaybuf)} [$inst getName]]} {
    incr buffers
  }
}
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
clock_say $channel [format "clock buffers %d, worst register clock pin slew %.1f ps (%s), slowest corner loaded" \
  $buffers $worst_slew $worst_pin]
close $channel
