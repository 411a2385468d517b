source flow/platform.tcl

# Hold buffers on the top's scan links, from its routed database. Each chain
# of hold buffers is followed forward to the scan inputs that it feeds and
# back, through plain buffers, to the cell that launches it. A link is
# within one clock leaf when both flops hang on the same leaf net, across
# leaves when they do not, and across levels when a partition's scan pin or
# a lockup latch ends it.
set level pcl
read_db $::env(BLOCK_DIR)/$level/$::env(SCAN_LINKS_STAGE).odb
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Pins that a hold chain feeds, through further hold buffers
proc hold_sinks {inst} {
  set sinks {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[is_hold [$load getInst]]} {
      lappend sinks {*}[hold_sinks [$load getInst]]
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

# The pin that launches onto a net, back through buffers of any kind
proc launch_pin {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $driver
    }
    set net [input_net $inst]
  }
  return NULL
}

proc clock_leaf {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

proc is_partition {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_lockup {inst} {
  return [string match DLL* [[$inst getMaster] getName]]
}

set classes {total 0 scan 0 shared 0 {within a leaf} 0 {across leaves} 0 {across levels} 0 {from a port} 0 functional 0}
set chain_heads 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  dict incr classes total
  set sinks [hold_sinks $inst]
  set scan_sinks {}
  foreach sink $sinks {
    set pin [[$sink getMTerm] getName]
    set sink_inst [$sink getInst]
    if {$pin eq "SI" || ([is_partition $sink_inst] && [string match scan_in* $pin])
        || ([is_lockup $sink_inst] && $pin eq "D")} {
      lappend scan_sinks $sink
    }
  }
  if {![llength $scan_sinks]} {
    dict incr classes functional
    continue
  }
  if {[llength $scan_sinks] < [llength $sinks]} {
    dict incr classes shared
    continue
  }
  dict incr classes scan

  # The first buffer of a chain is the one whose input is no hold buffer
  set head $inst
  while {1} {
    set driver [net_driver [input_net $head]]
    if {$driver eq "NULL" || ![is_hold [$driver getInst]]} {
      break
    }
    set head [$driver getInst]
  }
  set launch [launch_pin [input_net $head]]
  set sink_inst [[lindex $scan_sinks 0] getInst]
  set launch_inst [expr {$launch eq "NULL" ? "NULL" : [$launch getInst]}]
  if {$launch_inst eq "NULL"} {
    dict incr classes {from a port}
  } elseif {[is_partition $launch_inst] || [is_partition $sink_inst]
      || [is_lockup $launch_inst] || [is_lockup $sink_inst]} {
    dict incr classes {across levels}
  } elseif {[clock_leaf $launch_inst] eq [clock_leaf $sink_inst]} {
    dict incr classes {within a leaf}
  } else {
    dict incr classes {across leaves}
  }
}

# Links of the stitched chains, by the same classes
set links {{within a leaf} 0 {across leaves} 0 {across levels} 0}
foreach inst [$block getInsts] {
  set sink [$inst findITerm SI]
  if {$sink eq "NULL" || [$sink getNet] eq "NULL"} {
    continue
  }
  set launch [launch_pin [$sink getNet]]
  if {$launch eq "NULL"} {
    continue
  }
  set launch_inst [$launch getInst]
  if {[is_partition $launch_inst] || [is_lockup $launch_inst]} {
    dict incr links {across levels}
  } elseif {[string match SDFH* [[$launch_inst getMaster] getName]]} {
    dict incr links [expr {[clock_leaf $launch_inst] eq [clock_leaf $inst] ? "within a leaf" : "across leaves"}]
  }
}
set lockups 0
foreach inst [$block getInsts] {
  if {[is_lockup $inst]} {
    incr lockups
  }
}

puts "scan links: $level hold buffers [dict get $classes total], on scan links alone [dict get $classes scan],\
  on scan links and functional paths [dict get $classes shared], on functional paths alone [dict get $classes functional]"
foreach class {{within a leaf} {across leaves} {across levels}} {
  puts "scan links: $level hold buffers on links $class [dict get $classes $class], links $class [dict get $links $class]"
}
puts "scan links: $level hold buffers on links from a scan port [dict get $classes {from a port}]"
puts "scan links: $level lockup latches $lockups"
