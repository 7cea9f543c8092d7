# Top timing libraries

set platform_dir $::env(PLATFORM_DIR)
set lane_views $::env(LANE_VIEWS)
suppress_message STA 1212
set corner [expr {[info exists ::env(TOP_CORNER)] ? $::env(TOP_CORNER) : "SS"}]

# Read cells at one corner
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}

# Read macro timing
read_liberty $::env(SRAM_LIB)
read_liberty $lane_views/cull_lane_[string tolower $corner].lib
