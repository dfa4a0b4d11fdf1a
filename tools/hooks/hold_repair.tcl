# Hold repair options of laypnr

# Leave ends that meet the hold margin as they are, where the level asks for it
set hold_repair_args {}
if {[info exists hold_repair_missed_only] && $hold_repair_missed_only} {
  lappend hold_repair_args -hold_missed_only
}
