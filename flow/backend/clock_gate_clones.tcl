# CLOCK GATE CLONES
# A clock gate whose registers lie along a bit-sliced bank drives them across the whole bank: each
# of the lane's deskew entries has 128 flops over about 130 um, and the tree builder gives such a
# net one level, a root buffer driving 17 to 24 leaves on one wire. On the routes the leaves of one
# gate then spread by 20 to 74 ps (record 017). A gate whose sinks spread further than span along
# the longer side of their box gets twins on the same clock, enable and test inputs; the sinks are
# cut into that many runs of equal count along that side, and each gate serves one run and stands
# at its middle. The twins gate exactly as the original does, so the registers see the same clock.
# Returns the number of twins made.
proc clone_clock_gates {span} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $span]
  set made 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set parts [expr {int(ceil(max($width, $height) / double($limit)))}]
    if {$parts < 2} {
      continue
    }
    set sinks [lsort -integer -index $axis $sinks]
    set size [expr {int(ceil([llength $sinks] / double($parts)))}]
    for {set part 0} {$part < $parts} {incr part} {
      set run [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      if {![llength $run]} {
        continue
      }
      if {$part == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$part"]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_clone$part"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach sink $run {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr made
      }
      set x 0
      set y 0
      foreach sink $run {
        incr x [lindex $sink 0]
        incr y [lindex $sink 1]
      }
      $gate setLocation [expr {$x / [llength $run]}] [expr {$y / [llength $run]}]
      $gate setPlacementStatus PLACED
    }
  }
  return $made
}
