# Reads the functional constraints for a repair session. Scan paths are repaired
# with the functional ones, so scan_en is left free, and its own paths are cut
# here alone, since both modes hold it constant. The memories' views are typical
# only, so their inputs keep more hold in hand.
proc read_repair_constraints {} {
  global memory_hold_uncertainty
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]

  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
          lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  set_clock_uncertainty -hold $memory_hold_uncertainty [get_pins $pins]
}
