source $::env(FLOW_DIR)/load.tcl
read_db [layout_output grid.odb]

# The kit's scan flop has the plain flop's D, CLK and QN plus SI and SE, so
# each plain flop is rebuilt in place as the scan flop of the same drive and
# threshold. scan_replace is not used, because it fails on this kit.
set block [ord::get_db_block]
set database [ord::get_db]
set enable_net [[$block findBTerm $::cfg(scan.scan_enable)] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::cfg(scan.scan_enable)]
  [$block findBTerm $::cfg(scan.scan_enable)] connect $enable_net
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    set scan_master [$database findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
  }
}
if {[llength $refused] > 0} {
  error "scan: [llength $refused] registers have no scan flop, such as [lrange $refused 0 4]"
}
puts "scan: $swapped flops swapped for scan flops"

# The enable's own tree is built after placement, by location, so repair
# must leave the net alone until then.
$enable_net setDoNotTouch 1

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
save_stage scan
