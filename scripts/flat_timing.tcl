set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set top_build $::env(TOP_BUILD)
set slice_build $::env(SLICE_BUILD)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/alterf_rce.$mode.sdc"}]

proc fail {reason} {
  puts "flat_timing: FAIL $reason"
  exit 1
}

foreach file [list $top_build/final.v $top_build/final.spef $slice_build/final.v $slice_build/final.spef $sdc] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# LIBRARIES
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                  SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS
read_verilog $slice_build/final.v
read_verilog $top_build/final.v
link_design alterf_rce
set slices [get_cells -filter "ref_name == rce_slice"]
if {[llength $slices] != 8} {
  fail "[llength $slices] slices linked, 8 expected"
}

# PARASITICS
read_spef $top_build/final.spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_build/final.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc

# CHECKS
# The worst slack of each capturing clock, setup and hold, at this corner and mode
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

set verdict PASS
set timed 0
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000 -sort_by_slack] {
      set capture [get_property $path endpoint_clock]
      if {$capture ne "" && [get_name $capture] eq $name} {
        set worst [get_property $path slack]
        break
      }
    }
    if {$worst eq ""} {
      puts [format "flat_timing: %s %s %s: no path" $corner $mode $name]
      continue
    }
    puts [format "flat_timing: %s %s %s %s slack %.1f ps" $corner $mode $name [expr {$side eq "max" ? "setup" : "hold"}] $worst]
    incr timed
    if {$worst < 0} {
      set verdict FAIL
    }
  }
}

# A clock may capture nothing in a mode, but a session that times no path at all checked nothing
if {!$timed} {
  fail "no clock captures a path in $corner $mode"
}
puts "flat_timing: $verdict $corner $mode"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
