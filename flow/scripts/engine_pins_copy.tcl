# Engine pins of a released layout

# Read the pins of the released engine
# Every signal pin takes exactly the layer and rectangle that it has in the
# released DEF, so that the engine drops into the same slot.
set reference $::env(PIN_REFERENCE_DEF)
set channel [open $reference r]
set text [read $channel]
close $channel
if { ![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> reference_dbu] } {
  utl::error FLW 981 "engine pins: $reference has no units"
}
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if { $start < 0 || $end < $start } {
  utl::error FLW 982 "engine pins: $reference has no PINS section"
}
set section [string range $text $start $end]

# Give each signal pin its released rectangle
# The rectangle is drawn as it stands, because a pin placed by its centre
# and size is rounded to the grid and may grow by a database unit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set pattern {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s*\+ PORT\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
set placed 0
foreach {match name layer_name left bottom right top x y} [regexp -all -inline $pattern $section] {
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if { $bterm == "NULL" || $layer == "NULL" } {
    utl::error FLW 984 "engine pins: pin $name or layer $layer_name of $reference is not in the engine"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set scale [expr { double($dbu) / $reference_dbu }]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr { round(($x + $left) * $scale) }] [expr { round(($y + $bottom) * $scale) }] \
    [expr { round(($x + $right) * $scale) }] [expr { round(($y + $top) * $scale) }]
  $bpin setPlacementStatus FIRM
  incr placed
}

# Check that every signal pin was placed
set signal_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    incr signal_pins
  }
}
if { $placed != $signal_pins } {
  utl::error FLW 983 "engine pins: $placed pins read from $reference, the engine has $signal_pins"
}
puts "engine pins: $placed pins placed as in $reference"
