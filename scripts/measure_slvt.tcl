# SLVT share of a level's cells

source [file join [file dirname [info script]] measure_common.tcl]
set ::measure::script measure_slvt

proc main {} {
  set block [open_level {stm_port kunzum_stm}]
  set limit 32.0

  # Count standard cells by threshold flavour
  # Taps, fill and decaps are left out because they carry no logic and grow with the rows.
  # Tie cells are mapped logic and count.
  set count [dict create SL 0 L 0 R 0 other 0]
  set physical 0
  set ties 0
  set slvt_ties 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[is_physical $master]} {
      incr physical
      continue
    }
    set flavour other
    regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour
    dict incr count $flavour
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      incr ties
      if {$flavour eq "SL"} {
        incr slvt_ties
      }
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $count]]
  if {$cells == 0} {
    error "the database has no standard cells"
  }

  say "  $cells standard cells, $ties of them tie cells; $physical tap, fill and decap cells left out"
  foreach {flavour name} {SL SLVT L LVT R RVT other "no Vt suffix"} {
    say [format "  %-13s %6d  %5.1f%%" $name [dict get $count $flavour] \
      [expr {100.0 * [dict get $count $flavour] / $cells}]]
  }
  if {[dict get $count other] > 0} {
    say "  note  [dict get $count other] cells have no ASAP7 Vt suffix and count as not SLVT"
  }
  set share [expr {100.0 * [dict get $count SL] / $cells}]
  if {$cells > $ties} {
    say [format "  note  without the tie cells the share is %.1f%%" \
      [expr {100.0 * ([dict get $count SL] - $slvt_ties) / ($cells - $ties)}]]
  }
  item [expr {$share <= $limit}] [format "SLVT share %.1f%% of %d cells, limit %.0f%%" $share $cells $limit]
}

finish [catch main result] $result
