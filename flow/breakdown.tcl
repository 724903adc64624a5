# Breakdown of a routed build: every cell's role, unit and clock, and the endpoint that
# each hold buffer protects, for flow/breakdown.py

source flow/setup.tcl
source flow/clock_sinks.tcl

# The stages take 8 threads. This report runs beside place-and-route jobs.
set_thread_count 4

foreach name {6_final.odb 6_final.spef} {
  if {![file exists $build_dir/$name]} {
    utl::error FLW 170 "$build_dir/$name is missing"
  }
}
set reports $build_dir/reports
file mkdir $reports
foreach name {cells hold hold_endpoints} {
  file delete $reports/breakdown_$name.tsv
}

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics
# Every driver must have extracted parasitics, except input ports that drive nothing and
# the spare cells' open outputs. Any other gap means that the SPEF belongs to another layout.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [split [utl::teeStringEnd] "\n"]
set unannotated {}
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [llength [[$port getNet] getITerms]] == 0} continue
  set pin [$block findITerm $name]
  if {[string match spare_* $name] && $pin ne "NULL" && [$pin getNet] eq "NULL"} continue
  lappend unannotated $name
}
if {[llength $unannotated]} {
  utl::error FLW 171 "[llength $unannotated] drivers have no parasitics in the SPEF, such as\
    [lindex $unannotated 0]"
}

# Cell classes
proc function_class {master} {
  switch -regexp -- $master {
    {^(BUF|HB)} { return buffer }
    {^(INV|CKINV)} { return inverter }
    {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} { return flop }
    {^ICG} { return clock_gate }
    {^TIE} { return tie }
    default { return logic }
  }
}
proc is_physical {master} {
  set type [$master getType]
  return [expr {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]
    || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}
proc is_buffer {inst} {
  return [expr {[function_class [[$inst getMaster] getName]] eq "buffer"}]
}
proc plain {name} {
  return [string map {\\ ""} $name]
}

# Clock network
# Every cell reached from the clock ports through buffers, inverters and the clock input
# of a clock gate, as the power report counts it
set clock_cells [dict create]
set clock_ports {}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
    lappend pending [[$block findBTerm [get_full_name $source]] getNet]
  }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set class [function_class [[$inst getMaster] getName]]
    if {$class eq "clock_gate" && [[$iterm getMTerm] getName] ne "CLK"} continue
    if {$class ni {buffer inverter clock_gate} || [dict exists $clock_cells $inst]} continue
    dict set clock_cells $inst 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

proc is_clock_net {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [dict exists $::clock_cells [$driver getInst]]
  }
  foreach port [$net getBTerms] {
    if {[$port getName] in $::clock_ports} {
      return 1
    }
  }
  return 0
}

# Clock port, branch (the clock gate the sink sits behind, or free), leaf cell and the
# net that feeds the leaf, for one clock pin. A spare flop's clock is tied.
proc clock_place {iterm} {
  set net [$iterm getNet]
  set leaf ""
  set feed ""
  set branch free
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 172 "the clock of [plain [[$iterm getInst] getName]] has no driver on [$net getName]"
    }
    set inst [$driver getInst]
    set class [function_class [[$inst getMaster] getName]]
    if {$class eq "tie"} {
      return {tied - - -}
    }
    if {$class ni {buffer inverter clock_gate}} {
      utl::error FLW 173 "the clock of [plain [[$iterm getInst] getName]] passes through [plain [$inst getName]]"
    }
    if {$class eq "clock_gate" && $branch eq "free"} {
      set branch [plain [$inst getName]]
    }
    set net [[$inst findITerm [expr {$class eq "clock_gate" ? "CLK" : "A"}]] getNet]
    if {$leaf eq ""} {
      set leaf [plain [$inst getName]]
      set feed [plain [$net getName]]
    }
  }
  return [list [[lindex [$net getBTerms] 0] getName] $branch $leaf $feed]
}

# Role of a cell
# Names follow the tools: repair_design's buffers (place, wire, load_slew), setup
# repair's (rebuffer, split, clone), port buffers and hold buffers.
proc cell_role {inst} {
  set master [[$inst getMaster] getName]
  set name [plain [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[dict exists $::clock_cells $inst]} {
    return clock
  }
  if {[string match spare_* $name]} {
    return [expr {[function_class $master] eq "flop" ? "spare_register" : "spare_logic"}]
  }
  switch -- [function_class $master] {
    flop { return register }
    tie { return tie }
  }
  switch -regexp -- $name {
    {(^|\.)hold_?\d+$} { return hold }
    {^(place|wire|load_slew)\d+$} { return repair_design }
    {^(rebuffer|split|clone)\d+$} { return repair_setup }
    {^(input|output)\d+$} { return port_buffer }
    {^scan_(in|out)_buffer_\d+$} { return port_buffer }
    default { return logic }
  }
}

# Driver of a net back through buffers: a cell, an input port or nothing
proc source_of {net} {
  while {1} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return port:[$port getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Cells
# One line a placed cell, with its neighbours for the unit attribution in breakdown.py.
# Physical cells (fill, decap, taps and row ends) are only counted.
set table [open $reports/breakdown_cells.tsv w]
puts $table "# Placed cells of [file normalize $build_dir/6_final.odb], written by flow/breakdown.tcl"
puts $table [join {instance master role function flavour drive area_um2 clock branch leaf leaf_feed scan_source \
  fanin fanout} "\t"]
set physical 0
set registers {}
set roles [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master]} {
    incr physical
    continue
  }
  set name [$master getName]
  set role [cell_role $inst]
  dict incr roles $role
  set flavour -
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour
  set drive -
  regexp {x(p?\d+(?:p\d+)?[a-zA-Z]*)_ASAP7} $name -> drive
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lassign {- - - - -} clock branch leaf feed scan_source
  if {$role eq "register"} {
    lassign [clock_place [$inst findITerm CLK]] clock branch leaf feed
    lappend registers $inst
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
      set scan_source [source_of [$scan_input getNet]]
      if {$scan_source eq ""} {
        set scan_source -
      } elseif {![string match port:* $scan_source]} {
        set scan_source [plain [$scan_source getName]]
      }
    }
  }
  set fanin {}
  set fanout {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend fanout [plain [[$load getInst] getName]]
        }
      }
      foreach port [$net getBTerms] {
        lappend fanout port:[$port getName]
      }
    } elseif {[$iterm isInputSignal] && ![is_clock_net $net]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend fanin [plain [[$driver getInst] getName]]
      }
      foreach port [$net getBTerms] {
        lappend fanin port:[$port getName]
      }
    }
  }
  puts $table [join [list [plain [$inst getName]] $name $role [function_class $name] $flavour $drive \
    [format %.5f $area] $clock $branch $leaf $feed $scan_source [join [lsort -unique $fanin] " "] \
    [join [lsort -unique $fanout] " "]] "\t"]
}
close $table
utl::info FLW 70 "cells by role: $roles, $physical physical cells left out"
if {![llength $registers]} {
  utl::error FLW 174 "no register in the database"
}
if {![dict exists $roles hold]} {
  utl::error FLW 175 "no hold buffer (hold*) in the database"
}

# Hold buffers
# Each hold buffer is followed forward through any further buffers to the register,
# macro and port pins where the buffering ends. Logic inputs on the way only share the
# delay (a scan flop's QN also drives its logic). Where a buffer reaches logic alone, it
# is followed on through the logic to the registers.
proc cone_of {inst through_logic} {
  set endpoints {}
  set passengers 0
  set pending [list [[$inst findITerm Y] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend endpoints port:[$port getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set class [function_class [[$load getMaster] getName]]
      if {[[$load getMaster] isBlock] || $class in {flop clock_gate} || [dict exists $::clock_cells $load]} {
        lappend endpoints $iterm
        continue
      }
      if {$class ne "buffer" && !$through_logic} {
        incr passengers
        continue
      }
      if {[dict exists $seen $load]} continue
      dict set seen $load 1
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list [lsort -unique $endpoints] $passengers]
}

proc endpoint_name {endpoint} {
  if {[string match port:* $endpoint]} {
    return $endpoint
  }
  return [plain [[$endpoint getInst] getName]]/[[$endpoint getMTerm] getName]
}

# Endpoint kinds: scan input, register data input, macro input, output port, other
proc endpoint_kind {endpoint} {
  if {[string match port:* $endpoint]} {
    return output_port
  }
  set inst [$endpoint getInst]
  if {[[$inst getMaster] isBlock]} {
    return macro_input
  }
  set pin [[$endpoint getMTerm] getName]
  if {[function_class [[$inst getMaster] getName]] eq "flop"} {
    switch -- $pin {
      SI { return scan_input }
      SE { return scan_enable }
      D { return data_input }
    }
    return register_$pin
  }
  return [function_class [[$inst getMaster] getName]]_$pin
}

set hold_buffers {}
set endpoints [dict create]
foreach inst [$block getInsts] {
  if {[cell_role $inst] ne "hold"} continue
  set through_logic 0
  lassign [cone_of $inst 0] found passengers
  if {![llength $found]} {
    set through_logic 1
    lassign [cone_of $inst 1] found
  }
  lappend hold_buffers [list $inst $found $through_logic $passengers]
  foreach endpoint $found {
    dict lappend endpoints $endpoint $inst
  }
}

# Worst hold path at FF to every register and macro input and every output port. The
# path ends are read out completely before any other timing query, which would
# invalidate them.
set path_ends [find_timing_paths -to [concat [all_registers -data_pins] [all_outputs]] -path_delay min \
  -scenes fast -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set timed [dict create]
foreach path_end $path_ends {
  set pin [$path_end pin]
  set key [sta::sta_to_db_pin $pin]
  if {$key eq "NULL"} {
    set key port:[get_full_name $pin]
  }
  set path [$path_end path]
  set start [[$path start_path] pin]
  set pins [$path pins]
  set launch_clock ""
  set index [lsearch -exact $pins $start]
  if {[sta::sta_to_db_pin $start] ne "NULL" && $index >= 0 && $index + 1 < [llength $pins]} {
    set launch_clock [lindex $pins [expr {$index + 1}]]
  }
  set capture_clock ""
  set capture_path [$path_end target_clk_path]
  if {$capture_path ne "NULL" && $capture_path ne ""} {
    set capture_clock [$capture_path pin]
  }
  dict set timed $key [list [expr {[$path_end slack] * 1e12}] [plain [get_full_name $start]] \
    [expr {[[$path start_path] arrival] * 1e12}] $launch_clock $capture_clock [get_name [$path_end target_clk]] \
    [expr {[$path_end target_clk_delay] * 1e12}] [expr {[$path_end data_arrival_time] * 1e12}]]
}
utl::info FLW 71 "[dict size $timed] endpoints with a hold check at FF"
if {![dict size $timed]} {
  utl::error FLW 176 "no hold path at FF"
}

# Early and late clock arrival at FF
set arrivals [dict create]
proc clock_arrival {pin clock} {
  set key [get_full_name $pin]
  if {![dict exists $::arrivals $key]} {
    set found [rise_arrivals $pin $clock]
    if {![dict exists $found fast]} {
      utl::error FLW 177 "no clock arrival at FF at $key"
    }
    dict set ::arrivals $key [dict get $found fast]
  }
  return [dict get $::arrivals $key]
}

# Endpoint table
# A scan link is within one branch when both flops share clock port and clock gate. Its
# leaves are the same cell, siblings on one feeding net, or further apart.
set table [open $reports/breakdown_hold_endpoints.tsv w]
puts $table "# Endpoints of the hold buffers of [file normalize $build_dir/6_final.odb] at FF, by flow/breakdown.tcl"
puts $table "# Clock arrivals at FF midway between early and late (ps), a port launch at its data arrival. The path"
puts $table "# runs from the launch clock's early arrival to the data arrival, and needs slack less than that."
puts $table [join {endpoint kind class hold_buffers launch leaves capture_ps launch_ps difference_ps path_ps needed_ps \
  slack_ps startpoint} "\t"]
set endpoint_class [dict create]
set mismatched 0
dict for {endpoint buffers} $endpoints {
  set kind [endpoint_kind $endpoint]
  set launch -
  set leaves -
  switch -- $kind {
    scan_input {
      set source [source_of [$endpoint getNet]]
      if {[string match port:* $source]} {
        set class scan_from_port
        set launch $source
      } elseif {$source ne "" && [function_class [[$source getMaster] getName]] eq "flop"} {
        set launch [plain [$source getName]]
        set from [clock_place [$source findITerm CLK]]
        set to [clock_place [[$endpoint getInst] findITerm CLK]]
        set class [expr {[lrange $from 0 1] eq [lrange $to 0 1] ? "scan_same_branch" : "scan_across_branches"}]
        if {[lindex $from 2] eq [lindex $to 2]} {
          set leaves same_leaf
        } elseif {[lindex $from 3] eq [lindex $to 3]} {
          set leaves sibling_leaves
        } else {
          set leaves further
        }
      } else {
        set class scan_from_logic
      }
    }
    data_input - macro_input {
      set class functional
    }
    scan_enable - output_port {
      set class $kind
    }
    default {
      set class other
    }
  }
  dict set endpoint_class $endpoint $class
  lassign {- - - - - - -} capture launched difference path needed slack startpoint
  if {[dict exists $timed $endpoint]} {
    lassign [dict get $timed $endpoint] slack startpoint start_arrival launch_clock capture_clock clock target_delay \
      data_arrival
    if {$capture_clock ne ""} {
      set capture [expr {[tcl::mathop::+ {*}[clock_arrival $capture_clock $clock]] / 2.0}]
    } elseif {$kind eq "output_port"} {
      set capture $target_delay
    } else {
      utl::error FLW 178 "no capture clock pin on the hold path to [endpoint_name $endpoint]"
    }
    set early $start_arrival
    set launched $start_arrival
    if {$launch_clock ne ""} {
      set early [lindex [clock_arrival $launch_clock $clock] 0]
      set launched [expr {[tcl::mathop::+ {*}[clock_arrival $launch_clock $clock]] / 2.0}]
    }
    set path [format %.2f [expr {$data_arrival - $early}]]
    set needed [format %.2f [expr {$path - $slack}]]
    set difference [format %.2f [expr {$capture - $launched}]]
    set capture [format %.2f $capture]
    set launched [format %.2f $launched]
    set slack [format %.2f $slack]
    set prefix_length [string length $launch/]
    if {$class in {scan_same_branch scan_across_branches} && ![string equal -length $prefix_length $launch/ $startpoint]} {
      incr mismatched
    }
  } elseif {$class ne "output_port"} {
    set class unchecked_$class
    dict set endpoint_class $endpoint $class
  }
  puts $table [join [list [endpoint_name $endpoint] $kind $class [llength $buffers] $launch $leaves \
    $capture $launched $difference $path $needed $slack $startpoint] "\t"]
}
close $table
if {$mismatched} {
  utl::warn FLW 72 "$mismatched scan links whose worst hold path at FF starts elsewhere than at the launching flop"
}

# Buffer table
# A buffer takes the class of its endpoints, or mixed where they differ.
set table [open $reports/breakdown_hold.tsv w]
puts $table "# Hold buffers of [file normalize $build_dir/6_final.odb], written by flow/breakdown.tcl"
puts $table [join {buffer master class endpoints through_logic logic_loads from_input_port input_slew_ps \
  endpoint_names} "\t"]
foreach entry $hold_buffers {
  lassign $entry inst found through_logic passengers
  set classes [lsort -unique [lmap endpoint $found {dict get $endpoint_class $endpoint}]]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : ([llength $classes] ? "mixed" : "none")}]
  set from_port [string match port:* [source_of [[$inst findITerm A] getNet]]]
  set pin [get_pins [$inst getName]/A]
  set slew [expr {min([get_property $pin slew_min_rise], [get_property $pin slew_min_fall])}]
  set names [lmap endpoint $found {endpoint_name $endpoint}]
  puts $table [join [list [plain [$inst getName]] [[$inst getMaster] getName] $class [llength $found] \
    $through_logic $passengers $from_port [format %.2f $slew] [join $names " "]] "\t"]
}
close $table
utl::info FLW 73 "[llength $hold_buffers] hold buffers, [dict size $endpoints] endpoints"
