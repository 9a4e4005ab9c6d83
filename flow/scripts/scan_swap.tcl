# Scan flops in place of plain flops, and clock gates opened by scan enable

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops that SCAN_PLAIN names (glob patterns) stay plain and off the chains,
# such as a synchronizer's first stage, which must see only its crossing.
set plain_patterns {}
if {[info exists ::env(SCAN_PLAIN)]} {
  set plain_patterns $::env(SCAN_PLAIN)
}
set plain_counts [dict create]
foreach pattern $plain_patterns {
  dict set plain_counts $pattern 0
}

# Each plain flop becomes the scan flop of the same drive and Vt, under the same
# name. odb cannot swap masters whose pins differ, so the flop is rebuilt.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set plain 0
  foreach pattern $plain_patterns {
    if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
      dict incr plain_counts $pattern
      set plain 1
    }
  }
  if {$plain} {
    incr kept
    continue
  }
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
      utl::error FLW 910 "[$inst getName] ($master_name) has no scan flop"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Synthesis tied each clock gate's test enable low; scan shift needs every gate open.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

dict for {pattern count} $plain_counts {
  if {$count == 0} {
    utl::error FLW 911 "SCAN_PLAIN pattern $pattern matches no flop"
  }
}

puts "Scan: $swapped flops swapped, $kept kept plain, $gates clock gates on scan_en"

# A rebuilt flop drops out of every exception that named it, and an exception
# left with an empty -from is written as SDC that cannot be read. So the timer's
# constraints are cleared and the step's SDC is read again.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
