source flow/platform.tcl

set level $::env(LEVEL)
set report_file $::env(HOLD_REPORT)
set faults 0
proc fault {message} {
  incr ::faults
  say "FAULT $message"
}

set out [open $report_file w]
proc say {line} {
  puts $line
  puts $::out $line
}

# DESIGN
read_lef $tech_lef
foreach vt {R L SL} {
  read_lef [cell_lef $vt]
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
  read_lef [macro_lef $master]
}
foreach lef [split [string trim $::env(HOLD_LEFS)]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fault "design: the DEF holds [$block getName], not $level"
}

# CELL KINDS
proc kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match hold* [$inst getName]]} {
    return hold
  }
  if {[string match fakeram* $master]} {
    return sram
  }
  if {$master in {pcl_search pcl_encoder}} {
    return partition
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} $master]} {
    return register
  }
  if {[regexp {^(BUF|INV|HB)} $master]} {
    return buffer
  }
  return logic
}

proc bus {name} {
  regsub -all {\[[0-9]+\]$} $name {} name
  return $name
}

proc is_port {term} {
  return [string match *dbBTerm* $term]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# ENDS OF A CHAIN
# Forward through hold buffers, repair buffers and logic to the first
# register, SRAM, partition or port, each end as kind, instance, pin name.
# A chain that ends in logic is followed up to 12 gates deep.
set cone_depth 12
proc chain_ends {inst} {
  set ::visited [dict create]
  set ends {}
  foreach net [output_nets $inst] {
    lappend ends {*}[net_ends $net 0]
  }
  return [lsort -unique $ends]
}

proc net_ends {net depth} {
  if {[dict exists $::visited $net]} {
    return {}
  }
  dict set ::visited $net 1
  set ends {}
  foreach load [net_loads $net] {
    if {[is_port $load]} {
      lappend ends [list port "" [$load getName]]
      continue
    }
    set load_inst [$load getInst]
    set load_kind [kind $load_inst]
    if {$load_kind in {hold buffer logic}} {
      set next [expr {$load_kind eq "logic" ? $depth + 1 : $depth}]
      if {$next > $::cone_depth} {
        lappend ends [list logic $load_inst [[$load getMTerm] getName]]
        continue
      }
      foreach output [output_nets $load_inst] {
        lappend ends {*}[net_ends $output $next]
      }
    } else {
      lappend ends [list $load_kind $load_inst [[$load getMTerm] getName]]
    }
  }
  return $ends
}

# SOURCES OF A CHAIN
# Back through hold and repair buffers, and through logic as far as its
# start points, to the pins that drive the chain
proc chain_sources {inst} {
  set ::visited [dict create]
  set sources {}
  foreach net [input_nets $inst] {
    lappend sources {*}[net_sources $net 0]
  }
  return [lsort -unique $sources]
}

proc net_sources {net depth} {
  if {[dict exists $::visited $net]} {
    return {}
  }
  dict set ::visited $net 1
  set driver [net_driver $net]
  if {$driver eq ""} {
    return {}
  }
  if {[is_port $driver]} {
    return [list [list port "" [$driver getName]]]
  }
  set inst [$driver getInst]
  set driver_kind [kind $inst]
  if {$driver_kind ni {hold buffer logic}} {
    return [list [list $driver_kind $inst [[$driver getMTerm] getName]]]
  }
  set next [expr {$driver_kind eq "logic" ? $depth + 1 : $depth}]
  if {$next > $::cone_depth} {
    return [list [list logic $inst [[$driver getMTerm] getName]]]
  }
  set sources {}
  foreach input [input_nets $inst] {
    lappend sources {*}[net_sources $input $next]
  }
  return $sources
}

# The source that names a chain: a port before a partition's pin, before an
# SRAM, before a register
proc main_source {sources} {
  foreach wanted {port partition sram register logic} {
    set found [lsearch -all -inline -index 0 $sources $wanted]
    if {[llength $found]} {
      set names [lsort -unique [lmap item $found {bus [lindex $item 2]}]]
      set first [lindex $found 0]
      return [list $wanted [lindex $first 1] [join $names +]]
    }
  }
  return {none "" ""}
}

proc clock_leaf {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# CLASSES
# A class and a group within it for one end of a chain with its source
proc sram_group {pin} {
  switch -glob $pin {
    wd_in* - w_mask_in* {return data}
    addr_in* {return address}
    we_in* - ce_in* {return enable}
  }
  return "pin [bus $pin]"
}

proc module {inst} {
  if {[regexp {^([^.\\]+)\.} [$inst getName] -> name]} {
    return $name
  }
  return $::level
}

# One chain into several SRAMs, as a shared write bus: the SRAM when there
# is one, else their count, and the pin groups
proc sram_groups {groups} {
  set macros [lsort -unique [lmap group $groups {lindex $group 0}]]
  set pins [join [lsort -unique [lmap group $groups {lrange $group 1 end}]] " + "]
  if {[llength $macros] == 1} {
    return "[lindex $macros 0] $pins"
  }
  return "[llength $macros] SRAMs $pins"
}

proc end_class {end source} {
  lassign $end end_kind end_inst end_pin
  lassign $source source_kind source_inst source_pin
  switch $end_kind {
    sram {
      regsub {\.u_macro$} [$end_inst getName] {} macro
      return [list "SRAM input" "$macro [sram_group $end_pin]"]
    }
    partition {
      if {[string match scan_in* $end_pin]} {
        return [list "scan link across levels" "into [$end_inst getName]"]
      }
      return [list "hop into a partition" "[$end_inst getName] [bus $end_pin]"]
    }
    port {
      if {$source_kind eq "partition" && [string match scan_out* $source_pin]} {
        return [list "scan link across levels" "out of [$source_inst getName]"]
      }
      return [list "output port" [bus $end_pin]]
    }
    register {
      set scan [expr {$end_pin eq "SI"}]
      switch $source_kind {
        port {
          return [list "port input register" [bus $source_pin]]
        }
        partition {
          if {$scan} {
            return [list "scan link across levels" "out of [$source_inst getName]"]
          }
          return [list "hop out of a partition" "[$source_inst getName] [bus $source_pin]"]
        }
        register {
          if {!$scan} {
            set group [module $end_inst]
            if {$end_pin eq "ENA"} {
              append group " clock gate"
            }
            return [list "functional register to register" $group]
          }
          if {[clock_leaf $source_inst] eq [clock_leaf $end_inst]} {
            return [list "scan link within one clock leaf" [module $end_inst]]
          }
          return [list "scan link across clock leaves" [module $end_inst]]
        }
        sram {
          return [list "SRAM output to register" [expr {$scan ? "scan" : $end_pin}]]
        }
        logic {
          return [list "logic to register" [expr {$scan ? "scan" : $end_pin}]]
        }
      }
      return [list "other" "register $end_pin from $source_kind"]
    }
    logic {
      return [list "other" "logic gate input"]
    }
  }
  return [list "other" "$end_kind $end_pin"]
}

# HOLD BUFFERS
set total 0
set classes [dict create]
set groups [dict create]
set unclassified {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set ends [chain_ends $inst]
  if {![llength $ends]} {
    lappend unclassified [$inst getName]
    continue
  }
  set source [main_source [chain_sources $inst]]
  set found {}
  foreach end $ends {
    dict set found [end_class $end $source] 1
  }
  set found [dict keys $found]
  if {[llength $found] == 1} {
    lassign [lindex $found 0] class group
  } else {
    set names [lsort -unique [lmap item $found {lindex $item 0}]]
    if {$names eq [list "SRAM input"]} {
      set class "SRAM input"
      set group [sram_groups [lmap item $found {lindex $item 1}]]
    } elseif {[llength $names] == 1} {
      set class [lindex $names 0]
      set group [join [lsort -unique [lmap item $found {lindex $item 1}]] " + "]
    } else {
      set class "ends of several classes"
      set group [join $names " + "]
    }
  }
  dict incr classes $class
  dict incr groups [list $class $group]
}

# REPORT
# Every class is listed, a class that this level cannot have as well, so
# that a missing row is never read as none.
set order {"SRAM input" "port input register" "hop into a partition" "hop out of a partition"
  "scan link within one clock leaf" "scan link across clock leaves" "scan link across levels"
  "functional register to register" "SRAM output to register" "logic to register" "output port"
  "ends of several classes" "other"}
say "Hold buffers of $level, each by the pins at the end of its chain and the chain's source"
say ""
say [format "%-34s %8s %8s" class buffers share]
set sum 0
foreach class $order {
  set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
  say [format "%-34s %8d %7.1f%%" $class $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
  incr sum $count
}
say [format "%-34s %8d" "all classes" $sum]
foreach class [dict keys $classes] {
  if {$class ni $order} {
    fault "class '$class' is not in the report's order"
  }
}
say ""
say [format "%-34s %-60s %8s" class group buffers]
foreach class $order {
  foreach key [lsort [dict keys $groups]] {
    lassign $key key_class group
    if {$key_class eq $class} {
      say [format "%-34s %-60s %8d" $class $group [dict get $groups $key]]
    }
  }
}
say ""

# CHECK
foreach name [lrange $unclassified 0 9] {
  fault "$name is unclassified: its chain ends at no pin"
}
if {$sum != $total} {
  fault "the classes add up to $sum, not the level's $total hold buffers ([llength $unclassified] unclassified)"
}
if {!$faults} {
  say "hold trace: $level $total hold buffers, every one classified"
}
close $out
exit [expr {$faults ? 1 : 0}]
