# -----------------------------------------------------------------------------
# scan_swap.tcl : top's own flip-flops replaced by scan flops
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count

read_liberty $tile_lib_ss
load_stage 2_pdn ss

set db    [ord::get_db]
set block [ord::get_db_block]

# Plain flop and scan twin, by drive strength
array set scan_twin {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
  error "port $scan_enable_port has no net"
}

# =============================================================================
# Flops to swap
# =============================================================================
# The tiles carry their own chains, so only standard cells are looked at.
set plain_flops {}
set no_twin {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
    continue
  }
  if {[info exists scan_twin($base)]} {
    lappend plain_flops [list $inst $scan_twin($base)_ASAP7_75t_$vt]
  } elseif {[regexp {^(DFF|DHL|DLL)} $base]} {
    lappend no_twin "[$inst getName] ($master)"
  }
}
if {[llength $no_twin] > 0} {
  error "flops without a scan twin: [join [lrange $no_twin 0 9] {, }]"
}
if {[llength $plain_flops] == 0} {
  error "no plain flop found in $design"
}

# =============================================================================
# Swap
# =============================================================================
# Each SI takes its own flop's QN until the chains are stitched after global
# placement, so that no tie net spans the die during placement.
set swapped 0
foreach entry $plain_flops {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan twin $twin_name missing from the cell LEFs"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net eq "NULL"} {
      if {$pin ne "QN"} {
        error "flop $name has no net on $pin"
      }
      set net [odb::dbNet_create $block ${name}_scan_hold]
    }
    [$flop findITerm $pin] connect $net
    if {$pin eq "QN"} {
      [$flop findITerm SI] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable_net
  incr swapped
}
global_connect
stage_log "scan swap: $swapped flops"

report_stage_area 3_scan
save_stage 3_scan
