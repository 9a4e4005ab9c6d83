# Via pads of an even multiple of the minimum width grown by one width

# pdngen sizes the lower pad of a stack to the pin it lands on, so the SRAMs'
# 96 nm supply bars give M4 pads that the deck's odd-multiple width rule (M4.W.3)
# refuses. Each such pad gets a supply rectangle one minimum width taller.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

foreach layer_name $::env(VIA_PAD_LAYERS) {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
    utl::error FLW 960 "VIA_PAD_LAYERS names $layer_name, which is not a horizontal routing layer"
  }
  set width [$layer getWidth]
  set grown 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      set pads {}
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
          continue
        }
        lassign [$box getViaXY] x y
        foreach shape [[$box getBlockVia] getBoxes] {
          if {[$shape getTechLayer] ne $layer} {
            continue
          }
          set height [expr {[$shape yMax] - [$shape yMin]}]
          if {$height % $width == 0 && ($height / $width) % 2 == 0} {
            lappend pads [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin] - $width / 2}] \
              [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax] + $width / 2}]]
          }
        }
      }
      foreach pad $pads {
        odb::dbSBox_create $swire $layer {*}$pad STRIPE
        incr grown
      }
    }
  }
  puts "$layer_name: $grown via pads grown to an odd multiple of the minimum width"
}
