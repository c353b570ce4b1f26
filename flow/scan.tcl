# Scan flop replacement

read_db $::env(FLOW_DIR)/pdn.odb
source flow/libraries.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin
# Each flop is rebuilt on the scan master of the same kind and drive, since the masters
# differ in their pins. The test enable joins scan_en, and the scan input is left for
# the chain stitching.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_([0-9]+)$} $master -> kind drive]} continue
  set scan_master [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
  if {$scan_master eq "NULL"} {
    error "scan: $master has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

# Check that no plain flop is left
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__df} $master]} {
    error "scan: [$inst getName] is still a plain flop"
  }
  if {[regexp {^sky130_fd_sc_hd__s(df|dlclkp)} $master]} {
    dict incr counts $master
  }
}
puts "scan: $swapped flops swapped"
dict for {master count} $counts {
  puts "scan: $count $master"
}

write_db $::env(FLOW_DIR)/scan.odb
