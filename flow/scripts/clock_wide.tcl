# Wide wires for clock nets that sizing could not bring under the slew target
#
# A port tap is a BUFx24 at most, and on a leaf that spans the port's
# registers the slew at the far pins is in the wire, which sizing does not
# reach: release 1.4's porttap_clk_0 (77 registers) read 73.2 ps at SS
# before the ECO's reroute, 67.4 ps as a BUFx24, and 60.35 ps at TT at
# signoff (limit 60), against 65.65 ps at SS. That is 0.919 of SS, where a
# driver-bound pin reads 0.854, so the split threshold (68 ps at SS) let it
# through. The same leaf with half the wire resistance and a quarter more
# capacitance, the extraction of signoff run clean14 scaled so, read 44.7 ps
# at TT and 53.1 ps at SS, its registers' arrivals 7.3 ps apart against
# 12.7 ps. Each net whose register clock pins are still over the target at
# SS after clock_resize.tcl takes a rule of twice the width and twice the
# spacing on M2 to M7, which the ECO's reroute that follows routes.
# In run clean15 the rule went to porttap_clk_0_net alone; its pins read
# 66.2 ps at SS on the ECO's extraction after the reroute and up to
# 61.54 ps at TT at signoff (8 pins), so the scaled estimate above did not
# hold on the routed net. In run clean16 the doubled width failed the
# deck's M4.W.3 and M5.W.3 (a width may not be an even multiple of the
# minimum) on 26 shapes near that tap, and the top's ECO no longer uses the
# rule (TOP_ECO_CLOCK_WIDE_SLEW = 0, flow/pme_top/top.mk); runs clean15 and
# clean16 used it at commit 97be9a6.

proc widen_clock_nets {target} {
  set block [ord::get_db_block]
  set rule_name clock_wide
  set rule [$block findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} {
    create_ndr -name $rule_name -spacing {M2:M7 *2} -width {M2:M7 *2}
    set rule [$block findNonDefaultRule $rule_name]
    if {$rule eq "NULL"} {
      error "Clock wide: create_ndr made no rule $rule_name"
    }
  }
  set nets [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $target} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      set name [$net getName]
      if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
        dict set nets $name $slew
      }
    }
  }
  set widened 0
  dict for {name slew} $nets {
    set net [$block findNet $name]
    set old [$net getNonDefaultRule]
    if {$old ne "NULL" && [$old getName] ne $rule_name} {
      puts [format "Clock wide: %s keeps its rule %s, %.1f ps at SS" $name [$old getName] $slew]
      continue
    }
    assign_ndr -ndr $rule_name -net $name
    set driver [$net getFirstOutput]
    set master [expr {$driver eq "NULL" ? "no driver" : [[[$driver getInst] getMaster] getName]}]
    puts [format "Clock wide: %s (%s), %d pins, %.1f ps at SS (target %.1f)" $name $master [llength [$net getITerms]] $slew $target]
    incr widened
  }
  puts "Clock wide: $widened nets take $rule_name"
}
