# Port registers' clock arrival against the mean, one corner a session

# Reads a routed top with a SPEF and the top's SDC in one mode, and prints the
# mean register clock arrival, the reference pin that the SDC's port budgets
# count from with its early and late arrival, and for each pixel pipe the
# spread of its port registers' midpoint arrival from the mean. The midpoint
# is the mean of the early and late arrivals, as the port skew check takes it.
foreach name {LATENCY_LIBS LATENCY_ODB LATENCY_SPEF LATENCY_SDC TOP_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "LATENCY ERROR: $name is not set"
    exit 2
  }
}
foreach lib $::env(LATENCY_LIBS) {
  read_liberty $lib
}
read_db $::env(LATENCY_ODB)
read_spef $::env(LATENCY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LATENCY_SPEF)

lassign [::clock_arrival::measure clk] name pins means
if {[dict size $means] != 1} {
  puts "LATENCY ERROR: expected one corner, found [dict keys $means]"
  exit 2
}
set mean [lindex [dict values $means] 0]
puts [format "LATENCY mean %.1f ps over %d register clock pins" [expr {$mean * 1e12}] [dict size $pins]]

set reference [lindex [at_mean_arrival clk] end]
set vertex [lindex [$reference vertices] 0]
foreach side {min max} {
  set arrival [dict get [::clock_arrival::edges $vertex rise $side] [list clk [lindex [dict keys $means] 0] rise]]
  puts [format "LATENCY reference %s %s %.1f ps" [get_full_name $reference] [expr {$side eq "min" ? "early" : "late"}] [expr {$arrival * 1e12}]]
}

for {set pipe 0} {$pipe < 8} {incr pipe} {
  set offsets {}
  dict for {pin corners} $pins {
    if {[string match "g_pipe\\\[$pipe\\\].u_pix_port\[./\]port_*" [get_full_name $pin]]} {
      lappend offsets [expr {([lindex [dict values $corners] 0] - $mean) * 1e12}]
    }
  }
  if {![llength $offsets]} {
    puts "LATENCY ERROR: no port registers found for pipe $pipe"
    exit 2
  }
  puts [format "LATENCY pipe %d: %d port registers from %+.1f to %+.1f ps of the mean" $pipe [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
