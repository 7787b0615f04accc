# SHIFT-MODE CLOCK BALANCE AND HOLD REPAIR
# Run by flow.mk on the clock-tree database, in a session of its own, since
# the flow's own steps read the func SDC only. In shift mode scan_clk enters
# every domain through the scan input of its root mux, so the paths between
# the rx, core and ro domains (the crossings and the lockup latches) become
# paths of one clock, and sign-off checks their hold. In run r04 they missed
# hold by up to 3.5 ns at ss, because the core tree's insertion is far
# longer than the rx and ro trees'.
#
# 1. Each domain's sinks arrive, on average, no earlier than the latest
#    domain's: delay cells go in front of the scan input of each earlier
#    root mux, where they change nothing in func mode.
# 2. repair_timing -hold against the shift SDC at both corners mends what
#    is left, with the flow's hold margin.
# The database is written back as 4_cts.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(ONYX_SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ONYX_FLOW)/padding.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells that pass a clock on: buffers, inverters, delay cells, clock gates
# and the root muxes. Every other load of a clock net is a sink.
proc passes_clock {master} {
  return [regexp {__(clkbuf|clkdlybuf|buf_|dlygate|dlymetal|clkinv|inv_|sdlclkp|dlclkp|mux2)} $master]
}

proc domain_sinks {net} {
  set sinks {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[passes_clock [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      } else {
        lappend sinks [$inst getName]/[[$pin getMTerm] getName]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Root mux of each domain: the load of its clock port. Its scan input is the
# data input that is neither the select nor on the port's net.
set muxes [dict create]
foreach port {core_clk rx_clk ro_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set mux ""
  foreach pin [$port_net getITerms] {
    if {[string match *mux2* [[[$pin getInst] getMaster] getName]]} {
      set mux [$pin getInst]
    }
  }
  if {$mux eq ""} {
    utl::error FLW 961 "No root mux on port $port."
  }
  set scan_pin ""
  set output ""
  foreach pin [$mux getITerms] {
    set name [[$pin getMTerm] getName]
    if {[$pin isOutputSignal]} {
      set output [$pin getNet]
    } elseif {[$pin isInputSignal] && $name ne "S" && [$pin getNet] ne $port_net} {
      set scan_pin [$mux getName]/$name
    }
  }
  if {$scan_pin eq "" || $output eq ""} {
    utl::error FLW 962 "Root mux [$mux getName] has no scan input or no output."
  }
  set sinks [domain_sinks $output]
  dict set muxes $port [list $scan_pin $sinks]
}

# Steps are rough ss delays of each cell with a light load (as in
# post_cts.tcl).
proc delay_cell {shortfall} {
  foreach {cell step} {clkdlybuf4s50_2 0.92 clkdlybuf4s25_2 0.52 clkdlybuf4s18_2 0.36 clkbuf_2 0.21} {
    if {$step <= $shortfall + 0.05} {
      return sky130_fd_sc_hd__$cell
    }
  }
  return ""
}

proc report_domains {muxes label} {
  set means {}
  dict for {port data} $muxes {
    lassign $data scan_pin sinks
    set mean [mean_arrival $sinks]
    lappend means $mean
    utl::info FLW 963 [format "%s: %s domain, %d sinks, mean scan_clk arrival %.3f ns" \
      $label $port [llength $sinks] $mean]
  }
  return [tcl::mathfunc::max {*}$means]
}

set target [report_domains $muxes before]
set added 0
dict for {port data} $muxes {
  lassign $data scan_pin sinks
  set cells 0
  while {[set cell [delay_cell [expr {$target - [mean_arrival $sinks]}]]] ne ""} {
    if {[incr cells] > 20} {
      utl::error FLW 966 "The $port domain is still early after 20 delay cells."
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $scan_pin]]]
    lassign [$inst getLocation] x y
    set name clk_scan_delay_[incr added]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $scan_pin] -buffer_name $name \
      -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    estimate_parasitics -placement
  }
}
report_domains $muxes after
utl::info FLW 964 "$added delay cells on the root muxes' scan inputs."

# HOLD
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach scene {slow fast} {
  foreach check {max min} {
    set worst($check) 1e9
    foreach path [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1] {
      set worst($check) [expr {min($worst($check), [get_property $path slack])}]
    }
  }
  utl::info FLW 965 [format "shift mode, %s corner: worst setup %.3f ns, worst hold %.3f ns" \
    $scene $worst(max) $worst(min)]
}

write_db $::env(RESULTS_DIR)/4_cts.odb
