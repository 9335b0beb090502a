set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at M1-like 51 ohm/um. The tree's trunk
# and branches run on M4 to M7, so the builder and the repair that follows
# take M5's resistance and capacitance.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the twelve register files on a macro tree of
# their own, balanced apart from the registers that read and write them. Their
# clock pins leave clk here and join the nearest leaf net once the tree is
# built (cts_repair.tcl), so they are clocked like their neighbours.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      utl::error FLW 601 "[$inst getName]/$name is not on a clock net"
    }
    disconnect_pin [[$iterm getNet] getName] [$inst getName]/$name
    lappend ::macro_clock_pins $iterm
  }
}
if {[llength $::macro_clock_pins] != 24} {
  utl::error FLW 602 "found [llength $::macro_clock_pins] register-file clock pins, not 24"
}
utl::info FLW 603 "cts.tcl: 24 register-file clock pins taken off clk"
