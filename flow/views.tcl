# Kandy-SSE timing views and parasitics of one corner, $VIEW_CORNER (slow or fast)

set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
set views $build_dir/views
file mkdir $views
suppress_message STA 1212
suppress_message STA 1140

# One corner alone, since with both loaded write_timing_model gives the fast view the
# slow clock-to-output.
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $build_dir/6_final.odb

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/kandy_sse_$corner.spef
read_spef $views/kandy_sse_$corner.spef

# Constraints
# The model is written from the functional constraints without their driving cell,
# which write_timing_model would count into every arc. The chip's own drivers take
# its place.
set sdc [open constraints/kandy_sse_func.sdc]
set text [read $sdc]
close $sdc
regsub -all -line {^set_driving_cell .*$} $text {} text
set model_sdc $views/kandy_sse_model_$corner.sdc
set sdc [open $model_sdc w]
puts $sdc $text
close $sdc
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name kandy_sse_$corner -cell_name kandy_sse $views/kandy_sse_$corner.lib
file delete $model_sdc

# Supply pins
# write_timing_model gives VDD and VSS as plain inputs, which chip-level timing takes
# for unconstrained signals. They become pg_pins, and the library gets the voltage map
# and operating conditions of the kit's Liberty at this corner.
set kit_lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${process}_nldm_2*]] 0]
set kit [open $kit_lib]
if {[file extension $kit_lib] eq ".gz"} {
  zlib push gunzip $kit
}
set kit_header ""
while {[gets $kit line] >= 0 && ![regexp {^\s*cell\s*\(} $line]} {
  append kit_header $line "\n"
}
close $kit
set pattern {\n(\s*operating_conditions\s*\([^\n]*\{[^\}]*\}\n\s*default_operating_conditions[^\n]*)\n}
if {![regexp $pattern $kit_header -> conditions]} {
  utl::error FLW 901 "no operating conditions in $kit_lib"
}

# Model rewrite
set model [open $views/kandy_sse_$corner.lib]
set text [read $model]
close $model
set supply_lines {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND}} continue
  set name [$bterm getName]
  if {![regexp "\n\\s*(voltage_map\\s*\\(\\s*$name\\s*,\[^\n\]*)\n" $kit_header -> map]} {
    utl::error FLW 902 "$kit_lib has no voltage for $name"
  }
  lappend supply_lines "  $map"
  set type [dict get {POWER primary_power GROUND primary_ground} $use]
  set pg_pin "pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : \"$name\";\n    }"
  if {[regsub -all "\\mpin\\(\"$name\"\\) \\{\[^\{\}\]*\\}" $text $pg_pin text] != 1} {
    utl::error FLW 903 "the timing model has no single pin $name"
  }
}
lappend supply_lines $conditions

# The supplies follow the nominal conditions in the library header.
set position [string first "nom_voltage" $text]
if {$position < 0} {
  utl::error FLW 904 "the timing model has no nom_voltage"
}
set position [string first "\n" $text $position]
set text [string replace $text $position $position "\n[join $supply_lines \n]\n"]
set model [open $views/kandy_sse_$corner.lib w]
puts -nonewline $model $text
close $model
