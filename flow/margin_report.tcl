# ==============================================================================
# margin_report.tcl    Endpoints under a stage's setup margin
# ==============================================================================

# Writes every setup endpoint with less slack than the margin, one a line, and
# logs the count. The run record on margins compares these lists with the
# endpoints that fail after extraction.
proc cpmd_margin_report {stage margin file} {
  report_checks -path_delay max -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1 -format end > $file
  set below [cpmd_margin_count $file]
  set worst [sta::worst_slack_cmd max]
  utl::info FLW 985 [format "Worst setup slack %.3f ns at %s; %d endpoints under the %.2f ns margin." \
    [expr {$worst * 1e9}] $stage $below $margin]
}

# Every line of an endpoint table must read as an endpoint, so that a change
# in the report's layout stops the stage instead of counting nothing
proc cpmd_margin_count {file} {
  set below 0
  set in_table 0
  set report [open $file r]
  set number 0
  while {[gets $report line] >= 0} {
    incr number
    if {[regexp {^-+$} $line]} {
      set in_table 1
    } elseif {[string trim $line] eq "" || [regexp {^(max_delay|min_delay)/} $line]} {
      set in_table 0
    } elseif {$in_table} {
      if {![regexp {^\S+ \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \((VIOLATED|MET)\)$} $line]} {
        close $report
        utl::error FLW 986 "$file line $number is no endpoint: $line"
      }
      incr below
    }
  }
  close $report
  return $below
}
