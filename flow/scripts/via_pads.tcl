# Supply via pads of an even multiple of the minimum width, cut to an odd one

# pdngen sizes the M4 pad of the SRAM grid's V4 stacks to the SRAMs' 96 nm
# supply bars, an even multiple of the minimum width, which the deck refuses
# (M4.W.3) wherever the bar is not drawn, as at the top, where the partition's
# SRAMs are empty. Each such via is replaced by one whose pad is one width
# shorter, with a single row of cuts at its centre, so that the pad stays
# inside the bar and reads 72 nm alone. A pad grown past the bar instead would
# make a cross with it (M4.AUX.3).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

foreach layer_name $::env(VIA_PAD_LAYERS) {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
    utl::error FLW 960 "VIA_PAD_LAYERS names $layer_name, which is not a horizontal routing layer"
  }
  set width [$layer getWidth]
  set replaced 0
  set made {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      set found {}
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
          continue
        }
        set via [$box getBlockVia]
        if {[$via getBottomLayer] ne $layer} {
          continue
        }
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $layer} {
            set height [expr {[$shape yMax] - [$shape yMin]}]
            if {$height % $width == 0 && ($height / $width) % 2 == 0} {
              lappend found [list $box $via]
            }
          }
        }
      }

      foreach entry $found {
        lassign $entry box via
        set name [$via getName]_odd
        if {![dict exists $made $name]} {
          set pad ""
          set cut ""
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] eq $layer} {
              set pad $shape
            } elseif {[[$shape getTechLayer] getType] eq "CUT"} {
              set cut $shape
            }
          }
          set centre [expr {([$pad yMin] + [$pad yMax]) / 2}]
          set half [expr {([$pad yMax] - [$pad yMin] - $width) / 2}]
          set cut_half [expr {([$cut yMax] - [$cut yMin]) / 2}]
          set odd [odb::dbVia_create $block $name]
          odb::dbBox_create $odd $layer [$pad xMin] [expr {$centre - $half}] [$pad xMax] [expr {$centre + $half}]
          odb::dbBox_create $odd [$cut getTechLayer] [$cut xMin] [expr {$centre - $cut_half}] [$cut xMax] [expr {$centre + $cut_half}]
          odb::dbBox_create $odd [$via getTopLayer] [$pad xMin] [expr {$centre - $half}] [$pad xMax] [expr {$centre + $half}]
          dict set made $name $odd
        }
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire [dict get $made $name] $x $y STRIPE
        odb::dbSBox_destroy $box
        incr replaced
      }
    }
  }
  puts "$layer_name: $replaced supply vias with even pads replaced by [dict size $made] odd ones"
}
