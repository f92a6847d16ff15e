# setup at the slow corner, hold at both, written as reports/STAGE_*.txt
proc write_timing_reports {stage} {
  global design_dir corners
  set report_dir $design_dir/reports
  file mkdir $report_dir
  set slow [lindex $corners 0]
  set fast [lindex $corners end]
  report_checks -path_delay max -scenes $slow -group_path_count 10 -fields {slew capacitance fanout} \
    > $report_dir/${stage}_setup.txt
  report_checks -path_delay min -scenes $fast -group_path_count 10 > $report_dir/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.txt
  report_clock_skew > $report_dir/${stage}_skew.txt
  report_clock_skew -hold >> $report_dir/${stage}_skew.txt

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set summary [dict create \
    wns_ns [format %.3f [expr {[worst_slack -max -corner $slow] * 1e-3}]] \
    tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] \
    hold_ns [format %.3f [expr {[worst_slack -min -corner $fast] * 1e-3}]] \
    hold_slow_ns [format %.3f [expr {[worst_slack -min -corner $slow] * 1e-3}]] \
    cells $cells area_um2 [format %.1f $area]]
  set out [open $report_dir/${stage}_summary.txt w]
  dict for {key value} $summary {
    puts $out "$key $value"
  }
  close $out
  puts "$stage: $summary"
}
