# Routed wire by layer and the longest nets on M2 and M3

set db_file $::env(WIRE_DB)
set report_file $::env(WIRE_REPORT)
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
if {[info exists ::env(LANE_LEF)]} {
  read_lef $::env(LANE_LEF)
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "wire_layers: reading the wires of $db_file"

# Sum each net's path segments by layer
set totals [dict create]
set lower {}
set nets 0
set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  incr nets
  set per_layer [dict create]
  $decoder begin $wire
  set last {}
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {[llength $last] == 3 && [lindex $last 2] eq $layer} {
        set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
        if {![dict exists $per_layer $layer]} {
          dict set per_layer $layer 0.0
        }
        dict set per_layer $layer [expr {[dict get $per_layer $layer] + $length}]
      }
      set last [list [lindex $point 0] [lindex $point 1] $layer]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set last {}
    }
  }
  set low 0.0
  dict for {layer length} $per_layer {
    if {![dict exists $totals $layer]} {
      dict set totals $layer 0.0
    }
    dict set totals $layer [expr {[dict get $totals $layer] + $length}]
    if {$layer eq "M2" || $layer eq "M3"} {
      set low [expr {$low + $length}]
    }
  }
  lappend lower [list $low [$net getName]]
}
odb::delete_dbWireDecoder $decoder
if {$nets == 0} {
  error "no routed net in $db_file"
}

# Write the report
set report [open $report_file w]
set all 0.0
foreach layer [lsort -dictionary [dict keys $totals]] {
  set all [expr {$all + [dict get $totals $layer]}]
}
puts $report [format "routed nets %d, wire %.0f um" $nets $all]
foreach layer [lsort -dictionary [dict keys $totals]] {
  set length [dict get $totals $layer]
  puts $report [format "%-3s %10.0f um %5.1f%%" $layer $length [expr {100.0 * $length / $all}]]
}
puts $report "longest nets on M2 and M3:"
foreach entry [lrange [lsort -real -decreasing -index 0 $lower] 0 19] {
  puts $report [format "  %8.1f um  %s" {*}$entry]
}
close $report
puts "wire_layers: wrote $report_file"
