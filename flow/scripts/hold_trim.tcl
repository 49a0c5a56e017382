# Hold buffers that the clock-tree stage put on paths that now miss setup, taken out where the
# routed and extracted hold slack does not need them.
#
# The clock-tree stage repairs hold on placement parasitics, where setup still shows a few
# picoseconds of slack, so its hold buffers may sit on any path. Routed, the same paths miss
# setup by up to 130 ps, and on the thirteenth pass the worst write-data path of spreading
# bank 2 ran through three such buffers (275.8 ps at SS) while its hold slack at FF was 65.0 ps
# with two of them (61.6 ps at FF) in place. A buffer leaves when the worst setup slack through
# its output is negative and the worst hold slack through its output, less the buffer's own
# fastest delay, stays above the margin. Buffers are taken in order of setup slack, worst
# first, and each decision reads the timing after the ones before it.
#
# Returns the names of the buffers removed.
proc trim_hold_buffers {margin_ps} {
  set block [ord::get_db_block]
  set margin [sta::time_ui_sta $margin_ps]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set output [get_pins -quiet "$name/Y"]
    if {[llength $output] != 1} {
      error "trim_hold_buffers: $name has no single output pin Y"
    }
    set setup [get_property $output slack_max]
    if {$setup eq "" || $setup eq "INF" || $setup >= 0} continue
    lappend candidates [list $setup $name]
  }
  set removed {}
  foreach candidate [lsort -real -index 0 $candidates] {
    set name [lindex $candidate 1]
    set input [get_pins "$name/A"]
    set output [get_pins "$name/Y"]
    set setup [get_property $output slack_max]
    if {$setup >= 0} continue
    set hold [get_property $output slack_min]
    if {$hold eq "" || $hold eq "INF"} continue
    # the buffer's fastest delay over both edges, read from the fast corner's arrivals
    set delay {}
    foreach edge {rise fall} {
      set in [get_property $input arrival_min_$edge]
      set out [get_property $output arrival_min_$edge]
      if {$in eq "" || $out eq "" || $in eq "INF" || $out eq "INF"} continue
      lappend delay [expr {$out - $in}]
    }
    if {![llength $delay]} continue
    set delay [tcl::mathfunc::max {*}$delay]
    if {$hold - $delay < $margin} continue
    # remove_buffers with no instance strips every buffer, the clock tree too, so the name is
    # checked to match exactly one instance first
    set cells [get_cells -quiet $name]
    if {[llength $cells] != 1} {
      error "trim_hold_buffers: $name matches [llength $cells] cells"
    }
    remove_buffers $cells
    lappend removed $name
  }
  return $removed
}
