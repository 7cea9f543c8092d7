# Scan chain order by clock leaf

# Find the scan flop behind a net, through buffers
# Returns the flop instance, or NULL at a port or any other driver, and
# appends the buffers passed to the named list.
proc scan_source {net buffers_name} {
  upvar $buffers_name buffers
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return NULL
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Reorder each chain so that flops on one clock leaf follow each other
# Chains are first stitched by location at placement. Once the tree is
# built, a hop between two leaves of different groups can miss hold by the
# groups' offset, so each chain keeps its flops but visits them leaf by leaf,
# leaves in the order in which the chain first reached them. A synchronizer's
# second stage stays right behind its first stage. Buffers that repair put on
# the old hops are removed once they drive nothing.
proc order_chains_by_clock {} {
  set block [ord::get_db_block]

  # Map each scan flop to the flop that feeds its scan input
  set successor [dict create]
  set fed [dict create]
  set hop_buffers {}
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lappend flops $inst
    set source [scan_source [[$inst findITerm SI] getNet] hop_buffers]
    if {$source != "NULL"} {
      dict set successor [$source getName] $inst
      dict set fed [$inst getName] 1
    }
  }

  # Walk each chain from its head to the flop that feeds its scan_out buffer
  set chains {}
  foreach inst $flops {
    if {[dict exists $fed [$inst getName]]} {
      continue
    }
    set chain [list $inst]
    set current $inst
    while {[dict exists $successor [$current getName]]} {
      set current [dict get $successor [$current getName]]
      lappend chain $current
    }
    dict set chain_of_tail [[lindex $chain end] getName] [llength $chains]
    lappend chains $chain
  }
  set walked [tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]]
  if {$walked != [llength $flops]} {
    error "chains reach $walked of [llength $flops] scan flops"
  }
  set outputs [dict create]
  foreach inst [$block getInsts] {
    if {![string match scan_out_buffer* [$inst getName]]} {
      continue
    }
    set tail [scan_source [[$inst findITerm A] getNet] hop_buffers]
    if {$tail == "NULL" || ![dict exists $chain_of_tail [$tail getName]]} {
      error "[$inst getName] is not fed by the end of a chain"
    }
    dict set outputs [dict get $chain_of_tail [$tail getName]] [$inst findITerm A]
  }
  if {[dict size $outputs] != [llength $chains]} {
    error "[llength $chains] chains, but [dict size $outputs] scan_out buffers"
  }

  # Reorder and reconnect each chain
  set hops_before 0
  set hops_after 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set head_net [[[lindex $chain 0] findITerm SI] getNet]

    # Group the flops into units and the units by clock leaf
    set leaves {}
    set units [dict create]
    set previous_leaf ""
    for {set position 0} {$position < [llength $chain]} {incr position} {
      set inst [lindex $chain $position]
      set unit [list $inst]
      if {[string match *first_stage* [$inst getName]] && $position + 1 < [llength $chain]} {
        incr position
        lappend unit [lindex $chain $position]
      }
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {![dict exists $units $leaf]} {
        lappend leaves $leaf
      }
      dict lappend units $leaf $unit
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr hops_before
      }
      set previous_leaf $leaf
    }
    incr hops_after [expr {[llength $leaves] - 1}]

    # Connect the scan inputs in the new order, then the scan_out buffer
    set previous $head_net
    foreach leaf $leaves {
      foreach unit [dict get $units $leaf] {
        foreach inst $unit {
          set scan_input [$inst findITerm SI]
          $scan_input disconnect
          $scan_input connect $previous
          set previous [[$inst findITerm QN] getNet]
        }
      }
    }
    set output [dict get $outputs $index]
    $output disconnect
    $output connect $previous
  }

  # Remove hop buffers that drive nothing now
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach buffer [lsort -unique $hop_buffers] {
      set output [[$buffer findITerm Y] getNet]
      if {$output != "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
        lappend kept $buffer
        continue
      }
      odb::dbInst_destroy $buffer
      if {$output != "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    }
    set hop_buffers $kept
  }
  puts "Ordered [llength $chains] chains by clock leaf: $hops_before hops between leaves before, $hops_after after, $removed hop buffers removed"
}
