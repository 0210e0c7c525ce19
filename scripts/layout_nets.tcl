read_db $::env(FLOW_DB)
set file [open $::env(NETS_OUT) w]
foreach net [[ord::get_db_block] getNets] {
  puts $file [$net getName]
}
close $file
