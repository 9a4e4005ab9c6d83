# M8 and M9 supply mesh of the top, read by the power grid, bumps.py and outline.py

# Offsets are the centre of the first strap from the core's lower-left corner,
# and every strap repeats its pattern at the pitch. Straps 1 um wide or more
# need 1 um of space, and the kit allows at most 2 um of width.
set mesh_origin {1.08 1.08}

# M9, north-south: eight straps every 25 um, half of them VDD_MSK, three VSS and
# one VDD, listed here from VDD. The flow turns the pattern to the bump grid
# (MESH_M9_OFFSET and MESH_M9_NETS, from flow/outline.py), so that a VDD strap
# lies under the middle of every bump column and the first strap stands in the
# west margin.
set m9_pitch 25.0
set m9_width 1.8
set m9_spacing 1.325
set m9_nets {VDD VDD_MSK VSS VDD_MSK VSS VDD_MSK VSS VDD_MSK}

# M8, east-west: four straps every 12.5 um, half of them VDD_MSK. VDD lies at
# y = 5 + 12.5k, so that one strap crosses the south margin, the central channel
# and the north margin, where the top's own cells stand, and the M5 straps there
# reach it by via stacks. The top has no M6 straps, since pdngen drops a stack
# from M5 to M8 wherever an M6 strap lies under it.
set m8_pitch 12.5
set m8_width 1.8
set m8_spacing 1.325
set m8_offset 3.92
set m8_nets {VDD VDD_MSK VSS VDD_MSK}
