# -----------------------------------------------------------------------------
# pins.tcl : signal pins copied from another layout's DEF
# -----------------------------------------------------------------------------

# Each signal pin of the reference DEF replaces the pin of the same port, on
# the same layer and at the same place, so that two layouts share one
# abstract. Every port must be found, and on one layer with a north pin.
proc copy_pins_from_def {def_file} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set units [$block getDefUnits]

  set handle [open $def_file r]
  set text [read $handle]
  close $handle
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || $def_units != $units} {
    error "$def_file: DEF units differ from the database's $units"
  }
  set start [string first "\nPINS " $text]
  set end   [string first "\nEND PINS" $text]
  if {$start < 0 || $end < 0} {
    error "$def_file: no PINS section"
  }

  set section [regsub -all {\n\s*- } [string range $text $start $end] "\x01"]
  set copied 0
  foreach entry [lrange [split $section "\x01"] 1 end] {
    if {![regexp {^\s*(\S+) \+ NET \S+ .*\+ USE (\S+)} $entry -> name use]} {
      continue
    }
    if {$use in {POWER GROUND}} {
      continue
    }
    set name [string map {\\ {}} $name]
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;} \
            $entry -> layer_name x1 y1 x2 y2 status x y orientation]} {
      error "$def_file: pin $name has no single placed shape"
    }
    if {$orientation ne "N"} {
      error "$def_file: pin $name has orientation $orientation"
    }
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      error "$def_file: port $name is not in this design"
    }
    set layer [$tech findLayer $layer_name]
    foreach old [$term getBPins] {
      odb::dbBPin_destroy $old
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $pin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    incr copied
  }
  return $copied
}
