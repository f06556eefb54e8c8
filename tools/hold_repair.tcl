# Hold repair in laypnr pads ends that already meet the margin as well as
# those that miss it. At the slice's global route that took 419 buffers for
# the 15 ends that missed; with -hold_missed_only it took 15. The stock
# helper gets the option for the rest of the stage.
if {[info commands stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper {args} {
    stock_repair_timing_helper {*}$args -hold_missed_only
  }
}
