# ----------------------------------------------------------------------------
# report_timing.tcl    Placed timing and routing estimate
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DESIGN_FILE)
read_sdc $::env(GBR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_DIR)/$::env(SDC_MODE)
file mkdir [file dirname $out]

report_worst_slack -max -digits 3 >  $out.summary.txt
report_tns -max -digits 3         >> $out.summary.txt
report_worst_slack -min -digits 3 >> $out.summary.txt
report_tns -min -digits 3         >> $out.summary.txt
report_checks -scenes slow -path_delay max -group_path_count 30 -format end > $out.endpoints.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $out.paths.txt
foreach clock [all_clocks] {
  report_checks -scenes slow -path_delay max -path_group [get_name $clock] -group_path_count 10 \
    -fields {fanout capacitance slew} -digits 3 > $out.paths_[get_name $clock].txt
}
report_checks -scenes fast -path_delay min -group_path_count 10 -format end > $out.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.txt

# Global routing estimate, once, in the flow's own mode
if {$::env(SDC_MODE) eq "flow"} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
}
