source flow/open.tcl
source flow/scan_order.tcl
read_db $build/final.odb
set block [ord::get_db_block]
set out_path $::env(CHAINS_OUT)

# BLOCK CHAINS
# A hardened block's chains come from its own description, written from its routed
# database first.
set block_chains [dict create]
if {[info exists ::env(CHAINS_BLOCK)]} {
  set file [open $::env(CHAINS_BLOCK)]
  set key ""
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) in (\S+) out (\S+) clock (\S+) flops (\d+) inverting (\d+)$} $line -> port input output clock length inverting]} {
      set key $port
      dict set block_chains $key [dict create input $input output $output clock $clock inverting $inverting flops {}]
    } elseif {[regexp {^  (\S+)$} $line -> flop] && $key ne ""} {
      dict with block_chains $key { lappend flops $flop }
    } elseif {$line ne "" && ![string match "#*" $line]} {
      error "$::env(CHAINS_BLOCK): unread line: $line"
    }
  }
  close $file
}

# TRACE
# From scan_out back to scan_in: a scan flop adds itself and an inversion, an inverter
# an inversion, a buffer nothing, and a block the chain inside it.
proc plain {name} {
  string map {\\ {}} $name
}

proc trace {port} {
  global block block_chains
  set net [[$block findBTerm scan_out\[$port\]] getNet]
  set flops {}
  set inverting 0
  set clocks {}
  while {1} {
    if {$net eq "NULL"} {
      error "chain $port: an open link"
    }
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    if {"scan_in\[$port\]" in $ports} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "chain $port: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      if {![regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> inner]} {
        error "chain $port: driven by [$inst getName] [[$driver getMTerm] getName]"
      }
      if {![dict exists $block_chains $inner]} {
        error "chain $port: no description of [$inst getName] chain $inner"
      }
      set chain [dict get $block_chains $inner]
      set flops [concat [lmap flop [dict get $chain flops] { string cat [plain [$inst getName]] / $flop }] $flops]
      incr inverting [dict get $chain inverting]
      lappend clocks [clock_root [$inst findITerm [dict get $chain clock]]]
      set net [[$inst findITerm [dict get $chain input]] getNet]
    } elseif {[string match SDFH* $master]} {
      set flops [linsert $flops 0 [plain [$inst getName]]]
      incr inverting
      lappend clocks [clock_root [$inst findITerm CLK]]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inverting
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $port: [$net getName] is driven by $master"
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    error "chain $port: clocks [join $clocks {, }]"
  }
  return [list $clocks $inverting $flops]
}

# DESCRIPTION
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> port]} {
    lappend ports $port
  }
}
set out [open $out_path.new w]
puts $out "# Scan chains of $level, written by flow/scan_chains.tcl from its routed database."
puts $out "# Each chain lists its flops in shift order, from scan_in to scan_out."
foreach port [lsort -integer $ports] {
  lassign [trace $port] clock inverting flops
  puts $out "chain $port in scan_in\[$port\] out scan_out\[$port\] clock $clock flops [llength $flops] inverting $inverting"
  foreach flop $flops {
    puts $out "  $flop"
  }
  puts "CHAINS chain $port on $clock: [llength $flops] flops, $inverting inverting stages"
}
close $out
file rename -force $out_path.new $out_path
