# Bad zrop_top database for the clock target check

# Slice 0's leaf buffer is swapped to a hold buffer (HB1xp67), a slow cell
# with the same pin names, so its tap arrives tens of ps late and the good
# database's SPEF still annotates the copy. Moving the buffer instead would
# show only with estimated parasitics.
read_db $::env(CLOCK_GOOD_DB)
set block [ord::get_db_block]
set leaf [$block findInst htree_leaf0]
if { $leaf eq "NULL" } {
  puts "clock_bad: no htree_leaf0 in $::env(CLOCK_GOOD_DB)"
  exit 1
}
set slow [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set strong [[$leaf getMaster] getName]
if { $slow eq "NULL" || ![$leaf swapMaster $slow] } {
  puts "clock_bad: htree_leaf0 could not be swapped from $strong"
  exit 1
}
write_db $::env(CLOCK_BAD_DB)
puts "clock_bad: htree_leaf0 swapped from $strong to [[$leaf getMaster] getName], written to $::env(CLOCK_BAD_DB)"
