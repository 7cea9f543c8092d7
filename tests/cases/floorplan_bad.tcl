# Perturbed top floorplan

read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Release the macros for editing
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Turn a south lane to R0
[$block findInst u_lane_3] setOrient R0

# Shift the first three lane columns west
# This widens the channel east of column 2 past 12 um and puts lanes on rows.
for {set k 0} {$k < 6} {incr k} {
  set inst [$block findInst u_lane_$k]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x - 8 * $dbu}] $y
}

# Turn an SRAM away from its FIFO logic
[$block findInst u_fifo_1.u_sram_2.u_macro] setOrient MY

# Move a bus pin to the east edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm {mc_data[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y0 [$die xMax] $y1

# Put a plain flop back
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx1_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_$vt] $name]
    foreach pin {CLK D QN} {
      [$plain findITerm $pin] connect [dict get $nets $pin]
    }
    $plain setLocation $x $y
    $plain setPlacementStatus PLACED
    puts "Replaced $name with a plain flop"
    break
  }
}

write_db $::env(CHECK_BAD_DIR)/3_place.odb
