# Scan flop swap

source flow/util.tcl
load_stage $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 20 "scan_en drives no net"
}

# Swap every plain flop for its scan twin
# The stock scan_replace fails on ASAP7, and a twin has two more pins, so each
# flop is rebuilt under its own name with its connections. Flops with an
# asynchronous reset have no twin and stay out of the chains, which keeps the
# reset synchronizers out. SI stays open until the chains are stitched after
# global placement.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
    if {[string match DFF* $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 21 "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "flow: swapped $swapped flops for scan flops"
dict for {master count} $kept {
  puts "flow: kept $count $master out of scan"
}

# Write the database
report_cells $::env(REPORTS)/3_scan_cells.txt
write_db $::env(DATABASE)
puts "flow: wrote $::env(DATABASE)"
