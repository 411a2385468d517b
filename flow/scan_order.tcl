# CHAIN ORDER BY CLOCK LEAF
# Chains are stitched by place before the tree exists, so neighbours on a
# chain often hang on leaves of different subtrees, and every such link
# needs a hold buffer. Once the tree stands, each chain keeps its flops, its
# first and its last, and takes its inner flops leaf by leaf, the leaves in
# the order of the chain's walk, so that only the links between leaves cross
# subtrees. The map that the scan stage wrote is read, and the map of the
# new order replaces scan_chains.txt.
proc read_chain_map {path} {
  set chains {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set text [string trim [lindex [split $line "#"] 0]]
    if {$text eq ""} {
      continue
    }
    lassign $text chain position name
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      close $handle
      error "scan order: no flop $name in the database"
    }
    if {$position != [llength [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]]} {
      close $handle
      error "scan order: position $position of chain $chain out of order in $path"
    }
    dict lappend chains $chain $inst
  }
  close $handle
  return $chains
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc leaf_order {members} {
  set first [lindex $members 0]
  set last [lindex $members end]
  set groups {}
  foreach inst [lrange $members 1 end-1] {
    dict lappend groups [clock_leaf $inst] $inst
  }
  return [concat [list $first] {*}[dict values $groups] [list $last]]
}

# A net that lost its last load goes, with the buffers that only fed it.
proc remove_unread_buffers {net} {
  while {$net ne "NULL"} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc order_chains_by_leaf {placed_map map_file} {
  set chains [read_chain_map $placed_map]
  set out [open $map_file w]
  puts $out "# chain position instance cell state_inverted"
  puts $out "# A flop's state is the bit shifted in at scan_in, inverted once for"
  puts $out "# every flop before it; scan_out is the last flop's QN."
  set crossings {}
  dict for {chain members} $chains {
    set order [leaf_order $members]
    set previous {}
    set position 0
    set crossing 0
    foreach inst $order {
      if {$previous ne {}} {
        set scan_input [$inst findITerm SI]
        set old [$scan_input getNet]
        set source [[$previous findITerm QN] getNet]
        if {$old ne $source} {
          $scan_input disconnect
          $scan_input connect $source
          remove_unread_buffers $old
        }
        if {[clock_leaf $inst] ne [clock_leaf $previous]} {
          incr crossing
        }
      }
      puts $out [format "%d %d %s %s %d" $chain $position [$inst getName] [[$inst getMaster] getName] [expr {$position % 2}]]
      set previous $inst
      incr position
    }
    puts $out [format "# chain %d: %d flops, scan_out inverted %d" $chain $position [expr {$position % 2}]]
    lappend crossings $crossing
  }
  close $out
  puts "scan order: links between clock leaves [join $crossings {, }]"
}
