# The window of clock arrivals that the routed ECO stages keep registers in

# Sign-off holds every register on a port path to within 0.5 ns of the
# mean clock arrival of those registers, in each mode and corner, and in
# shift every register is on a port path. The ECO stages time one corner
# and mode on their own extraction, and the stages after a move route its
# wires again, so a move of a register's clock keeps it within 0.35 ns of
# the mean of the core clock's registers at the stage's corner.
set clock_window 0.35

proc register_mean {} {
  set times {}
  foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    lappend times [rise_arrival [get_full_name $pin]]
  }
  if {![llength $times]} {
    utl::error FLW 530 "no register clock pins of core_clk to take a mean of"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
