# Usage: IN_ODB=placed.odb OUT_ODB=merged.odb openroad -exit -no_splash tests/cases/check_floorplan_chains_merged.tcl
read_db $::env(IN_ODB)
set block [ord::get_db_block]

proc pad_core_net {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set core [[$iterm getInst] findITerm p2c]
    if {[[[$iterm getInst] getMaster] isPad] && $core ne "NULL"} {
      return [$core getNet]
    }
  }
  error "no input pad on $port"
}

# Scan data pins on NET, through the buffers that repair may have added.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads $iterm
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  return $loads
}

# CHAIN 1 BEHIND CHAIN 0
# The first flop of chain 1 takes its scan data from the last of the top's flops on chain 0, as a
# stitching that deals chain 1's flops onto chain 0 would leave it. scan_in[1] then feeds nothing.
set net [pad_core_net $block {scan_in[0]}]
set length 0
while {[llength [set loads [scan_loads $net]]] == 1} {
  set net [[[[lindex $loads 0] getInst] findITerm Q] getNet]
  incr length
}
set first [lindex [scan_loads [pad_core_net $block {scan_in[1]}]] 0]
if {$first eq ""} {
  error "no scan flop behind scan_in\[1\]"
}
$first connect $net
puts "joined [[$first getInst] getName] of chain 1 behind flop $length of chain 0 on [$net getName]"

write_db $::env(OUT_ODB)
