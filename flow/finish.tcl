source $::env(FLOW_DIR)/load.tcl
read_db [layout_output eco.odb]

# FILL
# Every gap in the rows gets filler cells, which carry only the rails, so no
# wire is disturbed. The taps stay where they are. Hard placement blockages
# served only the placement of logic and go first, since a row left open
# under one breaks its n-well off from the taps.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
filler_placement $::cfg(finish.fillers)
global_connect
check_placement -verbose

# SPARE CELLS
# Every cell that the spare stage placed must still stand, under its own name,
# with its inputs on its cluster's tie.
set listed [open [layout_output reports/spares.tsv]]
set clusters [lrange [split [string trim [read $listed]] \n] 1 end]
close $listed
set missing {}
foreach line $clusters {
  set number [lindex [split $line \t] 0]
  foreach place {tie nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 and2 or2 xor2 aoi22 nand4 nor4 buf flop} {
    set inst [$block findInst spare_${number}_$place]
    if {$inst eq "NULL"} {
      lappend missing spare_${number}_$place
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE}
          && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${number}_low")} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {[llength $clusters] == 0 || [llength $missing] > 0} {
  error "spares: [llength $clusters] clusters listed, missing or rewired: [lrange $missing 0 9]"
}
puts "spares: [llength $clusters] clusters of 15 cells stand, inputs on their ties"

save_stage final
write_verilog [layout_output final.v]

# PARASITICS
# One extraction serves every corner, since the platform has one set of rules.
read_timing_setup
extract_routed final
