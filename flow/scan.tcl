set block [ord::get_db_block]
set db [ord::get_db]

# Net that a scan input port reaches through its port buffer, if it has one
proc inner_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Terminal that a scan output port takes its value from: its buffer's input, or the port itself
proc tail_term {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] findITerm A]
      }
    }
  }
  return $bterm
}

proc connect_tail {term net} {
  set old [$term getNet]
  $term disconnect
  $term connect $net
  # The RTL ties scan outputs low: drop a tie cell left without a load.
  if {$old ne "NULL" && $old ne $net && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $old
    }
  }
}

# FIRST STAGES
# The first flop of every synchronizer stays a plain flop off the chains, so
# no chain shifts through a metastable stage.
set first_stages {}
foreach inst [$block getInsts] {
  if {[$inst isCore] && [string match *meta_reg* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    dict set first_stages [$inst getName] 1
  }
}
if {![dict size $first_stages]} {
  utl::error FLW 301 "scan.tcl: no synchronizer first stage found"
}

# SCAN FLOPS
# DFFHQNx1 to x3 have scan twins SDFHx1 to x3 with the same QN. The
# instance is made anew under its own name, because the pins differ.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavor]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      utl::error FLW 302 "scan.tcl: [$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  if {[dict exists $first_stages [$inst getName]]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set placed [$inst isPlaced]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_${flavor}] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  if {$placed} {
    $scan setLocation $x $y
    $scan setPlacementStatus PLACED
  }
  incr swapped
}

# DOMAINS
set pclk_flops {}
foreach cell [all_registers -clock pclk -cells] {
  dict set pclk_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set domains {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $pclk_flops [$inst getName]]} {
    dict lappend domains pclk $inst
  } else {
    dict lappend domains clk $inst
  }
}

# CHAINS
# 32 chains on clk and one on pclk. Once placed, a domain is cut into columns
# of equal count and each column into chains of equal count, and a chain runs
# up and down its column in 2.16 um bands. Before placement the order is by name.
# Within a chain, the flops on one clock net (one clock gate, or the ungated
# clock) follow each other, in the order of the bands, and the nets take
# their turns as the bands first reach them. A link between two gated trees
# sees their skew with almost no data delay. In the run of the RTL of commit
# 495a8d5 the database after the tree held 7,091 hold buffers, 2,270 of which
# drive scan inputs directly, and 1,236 stood in the window where its global
# route overflowed (runs/grt_repair.rst).

# Net on a flop's clock pin, before the tree
proc clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

set chain_counts {clk 32 pclk 1}
set first_port {clk 0 pclk 32}
set band [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
foreach domain {clk pclk} {
  set flops [dict get $domains $domain]
  set chains [dict get $chain_counts $domain]
  set placed [expr {[llength $flops] && [[lindex $flops 0] isPlaced]}]
  if {$placed} {
    set columns [expr {$chains >= 8 ? 8 : 1}]
    set keyed [lmap inst $flops { list [lindex [$inst getLocation] 0] $inst }]
    set keyed [lsort -integer -index 0 $keyed]
    set groups {}
    set count [llength $keyed]
    for {set column 0} {$column < $columns} {incr column} {
      set slice [lrange $keyed [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
      set slice [lsort -integer -index 0 [lmap item $slice { list [lindex [[lindex $item 1] getLocation] 1] [lindex $item 1] }]]
      set per_column [expr {$chains / $columns}]
      set size [llength $slice]
      for {set part 0} {$part < $per_column} {incr part} {
        set members [lrange $slice [expr {$part * $size / $per_column}] [expr {($part + 1) * $size / $per_column - 1}]]
        set ordered [lmap item $members {
          lassign [[lindex $item 1] getLocation] x y
          set row [expr {$y / $band}]
          list $row [expr {$row % 2 ? -$x : $x}] [lindex $item 1]
        }]
        set snake [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $item 2 }]
        set by_clock {}
        foreach inst $snake {
          dict lappend by_clock [clock_net $inst] $inst
        }
        set chain {}
        dict for {net insts} $by_clock {
          lappend chain {*}$insts
        }
        lappend groups $chain
      }
    }
  } else {
    set sorted [lmap item [lsort -dictionary -index 0 [lmap inst $flops { list [$inst getName] $inst }]] { lindex $item 1 }]
    set count [llength $sorted]
    set groups {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      lappend groups [lrange $sorted [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    }
  }

  set port [dict get $first_port $domain]
  foreach members $groups {
    set previous [inner_net "scan_in\[$port\]"]
    foreach inst $members {
      set shift_in [$inst findITerm SI]
      if {[$shift_in getNet] ne "NULL"} {
        $shift_in disconnect
      }
      $shift_in connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    connect_tail [tail_term "scan_out\[$port\]"] $previous
    incr port
  }
}

utl::info FLW 303 "scan.tcl: $swapped flops swapped, [llength [dict get $domains clk]] on 32 clk chains, [llength [dict get $domains pclk]] on the pclk chain, [dict size $first_stages] first stages left out"
