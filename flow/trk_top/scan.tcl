# Scan chains of the top that turn back at the partitions

# A chain's flops all follow the partitions' chains, walked in rows back to the flop nearest
# scan_out. The partitions' scan inputs keep the ports that synthesis gave them, so the equivalence
# check compares them unchanged; with a segment of top flops ahead of u_band1 they differed.
proc split_around_partition {chain index stripe sync_pattern} {
  set out_x [port_x "scan_out\[$index\]"]
  set homeward [lreverse [rows_from $chain $stripe $out_x]]
  return [list {} [keep_synchronizers_whole $homeward $sync_pattern]]
}

proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Flops walked in rows, west to east and back, starting from the end of the lowest row nearest x.
# Rows keep the row channel between partitions to a stripe of its own, so that a chain crosses a
# partition once instead of once a column.
proc rows_from {insts stripe x} {
  set xs [lmap inst $insts {lindex [inst_center $inst] 0}]
  if {![llength $xs]} {
    return {}
  }
  set west [expr {abs($x - [tcl::mathfunc::min {*}$xs]) <= abs($x - [tcl::mathfunc::max {*}$xs])}]
  set lowest [tcl::mathfunc::min {*}[lmap inst $insts {expr {[lindex [inst_center $inst] 1] / $stripe}}]]
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] cx cy
    set band [expr {$cy / $stripe - $lowest}]
    set eastward [expr {($band % 2 == 0) == $west}]
    set along [expr {$eastward ? $cx : -$cx}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}
