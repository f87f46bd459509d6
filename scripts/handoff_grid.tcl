# Supply grid and top tracks as built

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Find the database
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  fail "setup: CHECK_DB does not name a database"
}
puts "handoff_grid: $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Print the outline in database units
set die [$block getDieArea]
set core [$block getCoreArea]
puts "units [$block getDbUnitsPerMicron]"
puts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Print the tracks of the top layers
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    fail "$layer_name: no such layer"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "$layer_name: no track grid"
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    set direction vertical
    set tracks [lsort -integer -unique [$grid getGridX]]
  } else {
    set direction horizontal
    set tracks [lsort -integer -unique [$grid getGridY]]
  }

  # Print short lines, since the session's output repeats pieces of a very long line
  puts "track_count $layer_name [llength $tracks]"
  for {set index 0} {$index < [llength $tracks]} {incr index 50} {
    puts "tracks $layer_name $direction [lrange $tracks $index [expr {$index + 49}]]"
  }
}

# Print the macro outlines
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Print the supply wires and pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "supply: no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      puts "wire $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    fail "supply: no pin $net_name"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "pin $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
puts "handoff_grid: done"
