# Clock branch of a top instance, by the hierarchy that each H-tree leaf serves

# CLOCK_BRANCHES pairs a name prefix with its branch; everything else hangs on
# the center branch. Names are compared without the escapes of odb, and with
# the hierarchy divider of a kept module read as a dot.
proc clock_branch { name } {
  set name [string map {\\ "" / .} $name]
  foreach { prefix branch } $::env(CLOCK_BRANCHES) {
    if { [string equal -length [string length $prefix] $prefix $name] } {
      return $branch
    }
  }
  return center
}
