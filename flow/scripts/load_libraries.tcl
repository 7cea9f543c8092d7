# Cell libraries

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavours {LVT RVT SLVT}
suppress_message STA 1212

# Read Liberty for the requested corners
if {![info exists lib_corners]} {
  set lib_corners {SS}
}
if {[llength $lib_corners] > 1} {
  define_corners {*}[string tolower $lib_corners]
}
foreach corner $lib_corners {
  set corner_args {}
  if {[llength $lib_corners] > 1} {
    set corner_args [list -corner [string tolower $corner]]
  }
  foreach vt $vt_flavours {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty {*}$corner_args $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
}
