# -----------------------------------------------------------------------------
# kit.tcl : ASAP7 technology, cell views and corners
# -----------------------------------------------------------------------------
# read_kit_lefs             technology LEF, then the cell LEFs of every Vt
# read_kit_liberty CORNER   Liberty of every Vt at ss, ff or tt
# read_kit_corners LIST     several corners in one session
# set_kit_parasitics        layer and wire RC for estimates
# set_kit_via_resistances   cut resistances for extraction
# kit_file NAME             path of a file of the kit's platform folder

if {[info exists ::env(ASAP7_DIR)]} {
  set kit_dir $::env(ASAP7_DIR)
} else {
  set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
}

# LVT and SLVT, as in synthesis. LVT gives the flops and clock cells.
set kit_site       asap7sc7p5t
set kit_vts        {L SL}
set kit_tap_master TAPCELL_ASAP7_75t_L

# Liberty groups and their release dates
set kit_lib_groups {
  AO      211120  .lib.gz
  INVBUF  220122  .lib.gz
  OA      211120  .lib.gz
  SIMPLE  211120  .lib.gz
  SEQ     220123  .lib
}

# Corner names of the flow against the kit's
array set kit_corner {
  ss SS
  ff FF
  tt TT
}

proc kit_file {args} {
  set path [file join $::kit_dir {*}$args]
  if {![file exists $path]} {
    error "kit file missing: $path"
  }
  return $path
}

proc read_kit_lefs {} {
  read_lef [kit_file lef asap7_tech_1x_201209.lef]
  foreach vt $::kit_vts {
    read_lef [kit_file lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
}

proc read_kit_liberty {corner {scene ""}} {
  if {![info exists ::kit_corner($corner)]} {
    error "unknown corner '$corner', expected one of [array names ::kit_corner]"
  }
  set kit_name $::kit_corner($corner)
  set scene_option {}
  if {$scene ne ""} {
    set scene_option [list -corner $scene]
  }
  foreach vt $::kit_vts {
    foreach {group date suffix} $::kit_lib_groups {
      read_liberty {*}$scene_option \
        [kit_file lib NLDM asap7sc7p5t_${group}_${vt}VT_${kit_name}_nldm_${date}${suffix}]
    }
  }
}

# Several corners in one session, each under its own name
proc read_kit_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_kit_liberty $corner $corner
  }
}

proc set_kit_parasitics {} {
  source [kit_file setRC.tcl]
}

# The extraction rules hold no cut resistance, so the cuts take the kit's RC
# file values (kohm), as the sign-off extraction does
proc set_kit_via_resistances {} {
  set channel [open [kit_file setRC.tcl]]
  set vias 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
      incr vias
    }
  }
  close $channel
  if {$vias == 0} {
    error "no via resistance in [kit_file setRC.tcl]"
  }
  return $vias
}

# Fractional and very weak drives are kept out of repairs. Scan flops and
# clock gates come only from the netlist and the scan swap.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc apply_kit_dont_use {} {
  set_dont_use $::kit_dont_use
}
