source flow/common.tcl
source flow/reports.tcl
source flow/scan.tcl
source flow/pdn.tcl
source flow/spares.tcl
source flow/$level/setup.tcl

switch $stage {
  floorplan - pdn - eco {
    source flow/$level/$stage.tcl
  }
  abstract {
    source flow/abstract.tcl
  }
  clock {
    source flow/$level/place.tcl
    source flow/$level/clock.tcl
  }
  global_place - detail_place {
    source flow/$level/place.tcl
    source flow/$stage.tcl
  }
  scan {
    source flow/$level/place.tcl
    source flow/scan_stitch.tcl
  }
  route - finish - views {
    source flow/$level/place.tcl
    source flow/$stage.tcl
  }
  default {
    error "unknown stage $stage"
  }
}

finish_stage
