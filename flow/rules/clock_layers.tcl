# Clock-layer rule of the layout. Reads no kit file: it traces the clock nets through the
# design's own buffers, inverters and clock gates, and the route stages keep the nets it
# returns on M6 and M7, with pin access below.

# CLOCK TRUNK NETS
# Clock nets traced from the clock ports through buffers, inverters and clock
# gates. A net that reaches no register or macro clock pin lies above the
# leaf buffers, including nets that feed clock gates alone.
proc clock_trunk_nets {ports} {
  set block [ord::get_db_block]
  set pending {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm != "NULL" && [$bterm getNet] != "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  array set seen {}
  set trunk {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists seen([$net getId])]} {
      continue
    }
    set seen([$net getId]) 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] != "INPUT"} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      set term [[$iterm getMTerm] getName]
      set output ""
      if {[regexp {^(BUF|INV|HB)} $master_name] && $term == "A"} {
        set output Y
      } elseif {[regexp {^ICG} $master_name] && $term == "CLK"} {
        set output GCLK
      }
      if {$output == ""} {
        set leaf 1
        continue
      }
      set next [[[$iterm getInst] findITerm $output] getNet]
      if {$next != "NULL"} {
        lappend pending $next
      }
    }
    if {!$leaf} {
      lappend trunk [$net getName]
    }
  }
  return $trunk
}
