# A clock tree with one branch net routed without its rule, which the clock
# tree check must catch: the first clock net that drives several buffers and
# no register loses its non-default rule.
set block [ord::get_db_block]

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set buffers 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    } else {
      incr registers
    }
  }
  if {$buffers > 1 && !$registers} {
    puts "clock net [$net getName] loses its rule"
    $net setNonDefaultRule NULL
    break
  }
}
