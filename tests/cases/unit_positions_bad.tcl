# Bad input for the unit position check: one register of every fenced unit moved to the die's origin
read_db $::env(DB)
set moved 0
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if { [regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$inst getMaster] getName]] } {
        $inst setLocation 0 0
        incr moved
        break
      }
    }
  }
}
puts "moved $moved registers out of their fences"
write_db $::env(BAD_DB)
