# Layout measurement helpers

namespace eval ::measure {
  variable misses 0
}

proc say {line} {
  puts $line
  flush stdout
}

# Print a result and count a miss
proc item {passed text} {
  if {$passed} {
    say "  ok    $text"
  } else {
    say "  MISS  $text"
    incr ::measure::misses
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Open the level's database
proc open_level {levels} {
  set ::measure::level [setting MEASURE_LEVEL]
  if {$::measure::level ni $levels} {
    error "level $::measure::level is not one of: $levels"
  }
  set database [setting MEASURE_ODB]
  if {![file isfile $database]} {
    error "no database at $database"
  }
  say "$::measure::script: level $::measure::level, database $database"
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $::measure::level} {
    error "the database holds no block named $::measure::level"
  }
  set ::measure::dbu [$block getDbUnitsPerMicron]
  return $block
}

proc microns {value} {
  return [expr {double($value) / $::measure::dbu}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Spot fill, decap and tap cells
proc is_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
    || [string match ENDCAP* [$master getType]]}]
}

proc display_name {name} {
  return [string map {\\ {}} $name]
}

# Exit with 0 on a pass, 1 on a miss and 2 when the measurement could not run
proc finish {code result} {
  if {$code != 0} {
    say "$::measure::script: FAIL, could not run: $result"
    puts stderr $::errorInfo
    exit 2
  }
  if {$::measure::misses > 0} {
    say "$::measure::script: FAIL, $::measure::misses [expr {$::measure::misses == 1 ? "miss" : "misses"}]"
    exit 1
  }
  say "$::measure::script: PASS"
  exit 0
}
