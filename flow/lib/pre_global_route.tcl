# Clock nets without their double-spacing rule
# Where global routing finds overflow it drops the rule from one clock net at a
# time, each time after another 30 iterations, which took the cluster over an
# hour. The rule goes from every net at once instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
