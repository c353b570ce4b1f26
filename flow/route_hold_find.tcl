# Hold misses of mode shift on the routed layout, and the delay cells that mend them
# Global routing repairs hold in mode shift on its own estimates, and repair_timing can leave
# endpoints it cannot reach (RSZ-0064): in the global route of run r19 the scan input
# scan_in[8] missed hold at u_lane_fifo1.mem_q[312]/SCD by 0.983 ns at ss_100C_1v60, since
# lane 1's scan clock reaches its FIFO 1.8 ns after the core registers that the port's
# budget counts from. This session extracts the routed wires, times mode shift, and sizes a
# chain of delay cells ahead of each endpoint that misses hold. It writes only the plan
# (route_hold.plan) and the SPEF, never the database: the extractor orders wires in place,
# and the router then refuses some of them (see flow/eco_common.tcl). flow/route_hold.tcl
# checks each planned chain against mode func's setup and builds it.

source flow/eco_common.tcl
require_files $::env(FLOW_DIR)/route_oriented.odb
read_db $::env(FLOW_DIR)/route_oriented.odb
set_thread_count $::env(THREADS)
rename_nets_apart
set spef $::env(FLOW_DIR)/route_hold.spef
extract_eco_spef $spef

# Read mode shift at both corners
# A mode's ports count their budgets from a reference pin, so one session times one mode.
require_files $::env(LIB_SLOW) $::env(LIB_FAST) {*}$::env(SRAM_RUN_LIBS) constraints/shift.sdc
source flow/corners.tcl
source flow/checks.tcl
set ::clock_tree_built 1
read_sdc_checked constraints/shift.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Hold margin, the delay cell and the longest chain
# The margin leaves room for the difference between the nominal extraction here and the
# sign-off's minimum RC. A chain's cells add delay in mode shift's setup too, so a chain
# stops where that setup slack would fall under 2 ns.
set margin 0.05
set setup_floor 2.0
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set longest 4
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $delay_cell]
if {$master eq "NULL"} {
  error "route_hold: no master $delay_cell"
}

# Find the endpoints that miss hold at either corner
# Paths are read into names at once: a path object of find_timing_paths is not valid after
# a later timing query.
set misses [dict create]
foreach scene {slow fast} {
  foreach item [lmap path [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] { list [get_full_name [$path pin]] [$path slack] }] {
    lassign $item name slack
    dict set misses $name 1
    puts [format "route_hold: %s has %.3f ns of hold slack at %s" $name [expr {$slack * 1e9}] $scene]
  }
}
puts "route_hold: [dict size $misses] endpoints under the hold margin of $margin ns in mode shift"

# Size each chain by building it here and timing it
# The chain goes between the endpoint pin and its net, at the endpoint's cell; the new nets
# have no parasitics in this session, so each cell sees only its load's pin.
set plan {}
set count 0
foreach name [dict keys $misses] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "route_hold: $name is not a cell pin, left"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set load [$iterm getInst]
  lassign [$load getLocation] x y
  set hold_before [get_property $pin slack_min]
  set setup_before [get_property $pin slack_max]
  set cells 0
  while {[get_property $pin slack_min] < $margin && $cells < $longest} {
    set net [$iterm getNet]
    incr count
    set inst [odb::dbInst_create $block $master route_hold_trial_$count]
    set out [odb::dbNet_create $block route_hold_trial_net_$count]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    $iterm disconnect
    $iterm connect $out
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr cells
    if {[get_property $pin slack_max] < $setup_floor} {
      puts "route_hold: $name would leave mode shift's setup at [get_property $pin slack_max] ns with $cells cells"
      break
    }
  }
  set hold_after [get_property $pin slack_min]
  set setup_after [get_property $pin slack_max]
  set added [expr {$setup_before - $setup_after}]
  puts [format "route_hold: %s, %d delay cells, hold %.3f to %.3f ns, %.3f ns added at the slow corner" \
    $name $cells $hold_before $hold_after $added]
  if {$hold_after < 0} {
    puts "route_hold: warning: $name still misses hold with $cells delay cells"
  }
  lappend plan [list $name $cells $added]
}

set file [open $::env(FLOW_DIR)/route_hold.plan w]
foreach item $plan {
  puts $file $item
}
close $file
puts "route_hold: [llength $plan] chains planned"
