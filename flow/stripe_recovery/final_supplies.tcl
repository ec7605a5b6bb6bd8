# SPARE SUPPLIES
# ODB refuses to connect a pin of a dont_touch instance, so the flow's own
# global_connect leaves the spare gates' and ties' supply pins on no net (run
# T21's first sign-off: 312 pins). Their dont_touch is cleared for the
# connection and set again.
set spare_count 0
set ::spares_held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || ![$inst isDoNotTouch]} {
    continue
  }
  $inst setDoNotTouch 0
  lappend ::spares_held $inst
  incr spare_count
}
global_connect
foreach inst $::spares_held {
  $inst setDoNotTouch 1
}
set open 0
foreach inst $::spares_held {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  utl::error FLW 970 "$open supply pins of spare cells are on no net"
}
utl::info FLW 971 "Supply pins of $spare_count dont_touch spare cells connected"
