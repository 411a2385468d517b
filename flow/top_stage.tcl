# TOP LEVEL STAGES
# The top's own stages after placement. Its chains run through the
# partitions and then its own flops, so it has a scan script of its own.
source flow/common.tcl
source flow/reports.tcl
source flow/scan.tcl
source flow/pdn.tcl
source flow/spares.tcl
source flow/$level/setup.tcl
source flow/$level/place.tcl

switch $stage {
  scan {
    source flow/top_scan.tcl
  }
  scan_order {
    source flow/top_scan_order.tcl
  }
  clock - route - eco - finish {
    source flow/$level/$stage.tcl
  }
  default {
    error "unknown top stage $stage"
  }
}

finish_stage
