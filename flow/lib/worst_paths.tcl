# WORST SETUP PATHS
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(VTT_ODB)
set ::env(VTT_FLOW_SCAN_FREE) 1
read_sdc $::env(VTT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(VTT_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
# Logic depth is listed with each path, so that long paths in the RTL can be told from placement.
set count [expr {[info exists ::env(VTT_PATHS)] ? $::env(VTT_PATHS) : 30}]
puts [format "%-8s %-5s %-60s %s" slack depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  set depth 0
  foreach pin [$path pins] {
    if {[sta::pin_direction $pin] eq "output" && ![$pin is_top_level_port]} {
      incr depth
    }
  }
  set pins [lreverse [$path pins]]
  puts [format "%-8.3f %-5d %-60s %s" [sta::time_sta_ui [$path_end slack]] [expr {$depth - 1}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [lindex $pins end]]]
}
