# Views, constraints and checks shared by the OpenROAD stages

set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)

# Timing-arc warnings from the kit's own Liberty, and the register file's one typical
# view, which both corners read
suppress_message STA 1212
suppress_message STA 1140

# Slow and fast corners, LVT ahead of SLVT
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# As in synthesis, but repair may resize the scan flops.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# A name in the SDC that matches nothing stops the flow. The flow then frees scan_en,
# so that repair sees the shift paths too.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc constraints/kandy_sse_func.sdc
  set messages [utl::teeStringEnd]
  set unmatched [lsearch -all -inline -glob [split $messages "\n"] {*WARNING STA-*not found*}]
  if {[llength $unmatched]} {
    utl::error FLW 101 "the SDC names [llength $unmatched] objects that do not exist"
  }
  unset_case_analysis [get_ports scan_en]
  source $::platform/setRC.tcl
}

# Every endpoint must have a clock or a bound.
# The spare flops have their clock pins tied low, so check_setup lists them as unclocked.
# A warning is passed over only when every pin that it lists is a spare's (spare_*) and
# their number is the one that it gives. Any other line fails the check.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set report [string trim [utl::teeStringEnd]]
  set sections {}
  foreach line [split $report "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^\s+(\S+)$} $line -> item] && [llength $sections]} {
      set section [lindex $sections end]
      lset sections end [lappend section $item]
    } else {
      lappend sections [list $line]
    }
  }
  set kept {}
  foreach section $sections {
    set pins [lrange $section 1 end]
    set spares [lsearch -all -regexp $pins {^spare_[^/]+/[^/]+$}]
    if {[regexp {^Warning: There (are|is) (\d+) } [lindex $section 0] -> verb count]
        && $count > 0 && $count == [llength $pins] && [llength $spares] == $count} {
      continue
    }
    lappend kept {*}$section
  }
  if {[llength $kept]} {
    utl::error FLW 102 "check_setup is not clean"
  }
}

# Routing layers
# Signals route on M2 to M6 and clocks on M4 to M6, so that M7 carries only the power
# straps between the reserved tracks. Every stage from the floorplan on sets these
# ranges, so that placement and the clock tree estimate wires where routing puts them.
set signal_layers M2-M6
set clock_layers M4-M6
proc set_layer_ranges {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Hold margin
# Each build passes its own (HOLD_MARGIN, in ps), and its derivation stands beside it in
# the Makefile. The stages repair hold to it at FF after the clock tree and again after
# global routing. Checks that repair nothing run without it.
if {[info exists ::env(HOLD_MARGIN)]} {
  set hold_margin $::env(HOLD_MARGIN)
}

# Build settings
# Release 1.0's choices stand here. A later version's build names a file of its own
# (BUILD_SETTINGS) that sets its choices on top.
set scan_order location
set clock_tree_options {}
set hold_buffers {}
set spare_fraction 0
if {[info exists ::env(BUILD_SETTINGS)] && $::env(BUILD_SETTINGS) ne ""} {
  source $::env(BUILD_SETTINGS)
}

# Hold repair
# A build that names hold buffers frees them from the don't-use list for hold repair
# alone, and bars them again afterwards, so that no other repair picks them.
proc repair_hold {} {
  if {[llength $::hold_buffers]} {
    unset_dont_use $::hold_buffers
  }
  repair_timing -hold -hold_margin $::hold_margin
  if {[llength $::hold_buffers]} {
    set_dont_use $::hold_buffers
  }
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
}
