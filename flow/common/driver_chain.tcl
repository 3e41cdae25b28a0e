# DRIVER CHAIN
# The buffers and inverters that drive an instance pin, traced back from the pin: returns a list
# {port cells}, where cells are the chain's instances from the pin's driver back, and port is 1
# when the chain starts at a port and 0 when it starts at another cell or an undriven net.
proc driver_chain {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list 1 $cells]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
    lappend cells $inst
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
        break
      }
    }
  }
  return [list 0 $cells]
}
