# Clock tree set-up

# The platform's clock wire estimate (51 ohm/mm) is far above the M5 that the tree uses.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

if {[info exists ::env(CLOCK_GATE_SPLIT)] && $::env(CLOCK_GATE_SPLIT) > 0} {
  source $::env(FLOW_SCRIPTS)/clock_gate_split.tcl
}

# The tree builder would put the SRAMs on a macro tree of their own, clocked well
# ahead of the flops. Their clock pins come off the net here and join the register
# tree's leaves once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      if {[$iterm getNet] ne "NULL"} {
        lappend ::sram_clock_pins $iterm
        $iterm disconnect
      }
    }
  }
}
puts "Clock: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
