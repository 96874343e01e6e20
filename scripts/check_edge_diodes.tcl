# Antenna diodes at the SRAM edges on a database: every SRAM input, and
# every cell input that an SRAM output drives, has an sg13g2_antennanp on
# its net within the flow's reach of the pin (flow/diodes.tcl). Also prints
# the drivers that the diodes take over the kit's fanout limit of 8.
#
# Usage: EDGE_DIODE_DB=DB openroad -no_init -exit scripts/check_edge_diodes.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/diodes.tcl
if {![info exists ::env(EDGE_DIODE_DB)] || ![file exists $::env(EDGE_DIODE_DB)]} {
  puts "edge diodes: FAIL: no database (EDGE_DIODE_DB)"
  exit 1
}
read_db $::env(EDGE_DIODE_DB)

set pins [edge_diode_pins]
set missing 0
set far 0
set worst 0.0
foreach iterm $pins {
  set distance [edge_diode_distance $iterm]
  set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  if {$distance < 0} {
    incr missing
    if {$missing <= 20} { puts "edge diodes: no diode on the net of $name" }
    continue
  }
  set worst [expr {max($worst, $distance)}]
  if {$distance > $edge_diode_reach} {
    incr far
    if {$far <= 20} { puts [format "edge diodes: diode %.1f um from %s" $distance $name] }
  }
}

# Loads a driver has with the diodes and without them
set crowded 0
set nets {}
foreach iterm $pins { dict set nets [$iterm getNet] 1 }
foreach net [dict keys $nets] {
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[[[$iterm getInst] getMaster] getName] eq $edge_diode_master} { incr diodes }
  }
  if {$loads > 8 && $loads - $diodes <= 8} {
    incr crowded
    if {$crowded <= 20} { puts "edge diodes: [$net getName] has $loads loads, $diodes of them diodes" }
  }
}

puts [format "edge diodes: %d pins, %d with no diode, %d with a diode beyond %.0f um, farthest %.1f um; %d nets over 8 loads by their diodes" \
  [llength $pins] $missing $far $edge_diode_reach $worst $crowded]
if {[llength $pins] == 0} {
  puts "edge diodes: FAIL: no SRAM pins found"
  exit 1
}
if {$missing || $far} {
  puts "edge diodes: FAIL"
  exit 1
}
puts "edge diodes: PASS"
