# Loads split in halves across their wider spread until each group fits in
# the fanout and, where a span is given, in that span.
proc split_by_location {loads fanout {span 0}} {
  set xs [lsort -real [lmap load $loads {lindex $load 0}]]
  set ys [lsort -real [lmap load $loads {lindex $load 1}]]
  set reach [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $loads] <= $fanout && ($span == 0 || $reach <= $span || [llength $loads] < 2)} {
    return [list $loads]
  }
  set axis 0
  if {[lindex $ys end] - [lindex $ys 0] > [lindex $xs end] - [lindex $xs 0]} {
    set axis 1
  }
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
    [split_by_location [lrange $sorted $half end] $fanout $span]]
}

# Buffers a high-fanout net level by level, each buffer at its loads' centre.
# A span in um bounds each buffer's loads by their width plus height.
proc build_buffer_tree {net fanout buffer_name prefix {span_um 0}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($span_um * $dbu)}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [$box xCenter] [$box yCenter] $iterm]
    }
  }
  set level 0
  set buffers 0
  while {[llength $loads] > $fanout} {
    set next {}
    set index 0
    foreach group [split_by_location $loads $fanout $span] {
      set name ${prefix}_${level}_$index
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $output
      set x 0.0
      set y 0.0
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $output
        set x [expr {$x + [lindex $load 0]}]
        set y [expr {$y + [lindex $load 1]}]
      }
      set x [expr {round($x / [llength $group])}]
      set y [expr {round($y / [llength $group])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr buffers
    }
    set loads $next
    incr level
  }
  global_connect
  puts "buffer tree on [$net getName]: $buffers buffers in $level levels"
}
