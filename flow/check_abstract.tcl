# Kandy-SSE abstract, netlist and Liberty models read back with the kit's LEFs

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(CHECK_VIEWS)
set problems {}

# No Liberty is read with the netlist, so every master lacks a timing cell.
suppress_message ORD 2011

# Kit, register file, abstract and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $views/kandy_sse.lef
read_verilog $views/kandy_sse.v
link_design kandy_sse

set abstract [[ord::get_db] findMaster kandy_sse]
if {$abstract eq "NULL"} {
  puts "PROBLEM the abstract has no macro kandy_sse"
  exit 1
}
set block [ord::get_db_block]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Abstract pins against netlist ports
set pins {}
set supplies {}
foreach mterm [$abstract getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [$mterm getSigType]
    continue
  }
  dict set pins $name [$mterm getIoType]
  if {[llength [$mterm getMPins]] == 0} {
    lappend problems "abstract pin $name has no shape"
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} {
    lappend problems "abstract pin $name is not a netlist port"
  } elseif {[dict get $ports $name] ne $direction} {
    lappend problems "$name is $direction in the abstract and [dict get $ports $name] in the netlist"
  }
}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend problems "netlist port $name is not an abstract pin"
  }
}
if {[lsort [dict keys $supplies]] ne {VDD VSS}} {
  lappend problems "abstract supply pins are [dict keys $supplies], not VDD and VSS"
}
puts "RESULT abstract [format %.3f [expr {[$abstract getWidth] / double($units)}]] x\
  [format %.3f [expr {[$abstract getHeight] / double($units)}]] um, [dict size $pins] signal pins,\
  supplies [dict keys $supplies]; netlist [dict size $ports] ports, [llength [$block getInsts]] instances"

# Liberty models against the abstract
# The supplies are pg_pins, which the reader keeps apart from the signal pins.
foreach corner {slow fast} {
  read_liberty $views/kandy_sse_$corner.lib
  set model {}
  foreach port [get_lib_pins kandy_sse_$corner/kandy_sse/*] {
    if {![$port is_bus]} {
      dict set model [get_name $port] [string toupper [get_property $port direction]]
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $model $name]} {
      lappend problems "$corner model has no pin $name"
    } elseif {[dict get $model $name] ne $direction} {
      lappend problems "$name is $direction in the abstract and [dict get $model $name] in the $corner model"
    }
  }
  dict for {name direction} $model {
    if {[dict exists $supplies $name]} {
      lappend problems "supply $name is a signal pin ([string tolower $direction]) in the $corner model"
    } elseif {![dict exists $pins $name]} {
      lappend problems "$corner model pin $name is not an abstract pin"
    }
  }
  puts "RESULT $corner model [dict size $model] signal pins"
}

foreach problem $problems {
  puts "PROBLEM $problem"
}
if {[llength $problems]} {
  exit 1
}
puts "check_views abstract: PASS"
