# Memory clock pins off the tree

# Take the memories' clock pins off their nets before the tree is built
# The tree builder balances macro pins against the registers. The memories
# are to be clocked ahead of their read registers instead, so their pins are
# joined to the finished tree after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list $inst $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "macro clocks: [llength $::macro_clock_pins] pins held back from the tree"
