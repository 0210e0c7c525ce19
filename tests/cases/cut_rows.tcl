# Removes every fifth placement row on a copy in memory, so that the cells
# fill more of the rows than the outline was sized for.
set count 0
foreach row [[ord::get_db_block] getRows] {
  if {[incr count] % 5 == 0} {
    odb::dbRow_destroy $row
  }
}
