# Clock drivers sized up ahead of the ECO's full reroute
#
# The ECO judges clock pin slew on the extracted wires of the routed level and
# then routes every net again, clock nets included, so a pin's slew moves with
# its new wire. Over the 1,772 register clock pins of top14b, the reroute moved
# the slew at SS by at most +2.7 ps, but one pin by +10.3 ps:
# u_csr_port.request_pin/CLK, alone on a 73 um net from the BUFx4f wire2624
# that design repair had put on a csr_clk leaf after the tree, read 64.8 ps
# before and 75.1 ps after, and signoff failed it at 64.1 ps against 60 ps at
# TT. A pin over the given target at SS has its driver sized up within its
# family and threshold voltage until the pin meets it or the largest size is
# reached; a driver that gains less than 1 ps keeps its size. Port taps are
# sized too: the tap trim that follows aims each tap by its delay buffers on
# the same extraction, so it takes up a size's change of delay. Kept at its
# size, trial top13t's porttap_clk_13 (BUFx16f) came out of the reroute at
# 70.8 ps at SS, and split below the split threshold instead, the split's
# registers stood 48.1 ps from the mean against signoff's 47.15 ps. Sizing keeps every net and its extracted wires, so the hold pass
# that follows times it fully; the split pass (clock_slew.tcl) still takes
# pins over its own, higher target.

proc resize_clock_drivers {target} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set db [ord::get_db]
  set drivers [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    if {[get_property $pin slew_max] > $target} {
      set driver [[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput]
      if {$driver ne "NULL"} {
        dict lappend drivers [[$driver getInst] getName] $pin
      }
    }
  }
  set resized 0
  dict for {name pins} $drivers {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> base tail]} {
      puts "Clock resize: $name ($master) is not a buffer and keeps its size"
      continue
    }
    set worst 0.0
    foreach pin $pins {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set from $master
    set before $worst
    foreach size [lrange $sizes [expr {[lsearch -exact $sizes $base] + 1}] end] {
      if {$worst <= $target} {
        break
      }
      set next ${size}_$tail
      if {[$db findMaster $next] eq "NULL"} {
        continue
      }
      replace_cell [get_cells $name] $next
      set worst 0.0
      foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $before - 1.0} {
      replace_cell [get_cells $name] $from
      puts [format "Clock resize: %s keeps %s: %.1f ps at SS, no size gains 1 ps" $name $from $before]
      continue
    }
    incr resized
    puts [format "Clock resize: %s %s -> %s, %d pins, %.1f -> %.1f ps at SS (target %.1f)" \
      $name $from [[$inst getMaster] getName] [llength $pins] $before $worst $target]
  }
  puts "Clock resize: $resized drivers sized up"
}
