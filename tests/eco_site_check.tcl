# Check of eco_site's spacing test and site cost (flow/eco_steps.tcl) on hand-made cases
# Run: openroad -no_init -exit tests/eco_site_check.tcl. Prints ECO SITE CHECK PASS, or
# the cases that failed and ECO SITE CHECK FAIL, and exits 1.

source flow/eco_steps.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
set ::eco_site_spacing [[[ord::get_db_tech] findLayer M2] getSpacing]
set ::eco_site_corner 20
set ::eco_row_height 270
set ::eco_m2_tracks {45 81 117 153 189 225 270}
set failed {}

proc expect {name got want} {
  if {$got != $want} {
    lappend ::failed "$name: $got, expected $want"
  }
}

# Two M2 boxes (horizontal layer) and two M1 boxes (vertical), 18 nm wide
expect "M2 same track, overlapping" [eco_too_close 1 {0 36 100 54} {50 36 200 54}] 1
expect "M2 next track, side by side" [eco_too_close 1 {0 36 100 54} {0 72 100 90}] 0
expect "M2 same track, ends 30 nm apart" [eco_too_close 1 {0 36 100 54} {130 36 200 54}] 1
expect "M2 same track, ends 40 nm apart" [eco_too_close 1 {0 36 100 54} {140 36 200 54}] 0
expect "M2 next track, corners 5 nm apart along" [eco_too_close 1 {0 36 100 54} {105 72 200 90}] 1
expect "M2 next track, corners 10 nm apart along" [eco_too_close 1 {0 36 100 54} {110 72 200 90}] 0
expect "M2 10 nm apart across" [eco_too_close 1 {0 36 100 54} {0 64 100 82}] 1
expect "M1 next track, side by side" [eco_too_close 0 {0 0 18 100} {36 0 54 100}] 0
expect "M1 10 nm apart across" [eco_too_close 0 {0 0 18 100} {28 0 46 100}] 1
expect "M1 same track, ends 30 nm apart" [eco_too_close 0 {0 0 18 100} {0 130 18 200}] 1

# Site cost of a scan flop at the origin, R0, with one kept M2 wire
set flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
lassign [eco_site_master $flop R0] boxes pins
set m2 [lsearch -inline -index 0 $boxes M2]
lassign $m2 layer x0 y0 x1 y1
proc kept {boxes} {
  set ::eco_site_shapes [dict create]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1 net
    for {set r [expr {($y0 - 36) / 270}]} {$r <= ($y1 + 36) / 270} {incr r} {
      for {set c [expr {($x0 - 36) / 1000}]} {$c <= ($x1 + 36) / 1000} {incr c} {
        dict lappend ::eco_site_shapes $layer,$r,$c [list $x0 $y0 $x1 $y1 $net]
      }
    }
  }
}
kept [list [list M2 [expr {$x0 - 500}] $y0 [expr {$x0 + 10}] $y1 over]]
expect "flop with a kept wire over its M2 shape" [llength [lindex [eco_site_cost $flop R0 0 0 100] 0]] 1
kept [list [list M2 [expr {$x0 - 500}] $y0 [expr {$x0 - 40}] $y1 clear]]
expect "flop with a kept wire 40 nm off the end of its M2 shape" [llength [lindex [eco_site_cost $flop R0 0 0 100] 0]] 0
kept {}
expect "flop with no kept wiring, pins without a landing" [lindex [eco_site_cost $flop R0 0 0 100] 1] 0

# A buffer whose input pin is covered on every M2 track by kept wires
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [eco_site_master $buffer R0] boxes pins
set wires {}
foreach track $::eco_m2_tracks {
  lappend wires [list M2 -2000 [expr {$track - 9}] 2000 [expr {$track + 9}] wire$track]
}
kept $wires
expect "buffer under kept M2 on every track, pins without a landing" [lindex [eco_site_cost $buffer R0 0 0 100] 1] [llength $pins]

if {[llength $failed]} {
  foreach line $failed {
    puts $line
  }
  puts "ECO SITE CHECK FAIL: [llength $failed] cases"
  exit 1
}
puts "ECO SITE CHECK PASS"
