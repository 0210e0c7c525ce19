yosys -import
source flow/config.tcl
set out $::env(FLOW_OUT)
set cell_lib [lindex $slow_libs 0]

# LIBRARIES
foreach lib $slow_libs {
  read_liberty -lib $lib
}

# RTL
read_slang --top $design -G MERGE_DEPTH=$::env(MERGE_DEPTH) {*}$::env(RTL_FILES)
hierarchy -check -top $design

# GENERIC SYNTHESIS
synth -top $design -flatten -run :fine
synth -top $design -run fine:check
chformal -remove
opt_clean -purge

# Flops are named after the register bit they drive, so that equivalence
# and the scan and crossing scripts find them by their RTL names.
yosys rename -wire -suffix _reg t:*DFF*

# MAPPING
set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file
abc -script [file normalize flow/abc.script] -liberty $cell_lib {*}$dont_use \
  -constr $constr -D $abc_period_ps
setundef -zero
splitnets
opt_clean -purge

# TIES AND PORT BUFFERS
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# OUTPUT
tee -o $out/reports/synth_check.txt check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}[concat {*}[lmap lib $slow_libs {list -liberty $lib}]]

# Cells without the buffers and ties, which the flow removes or rebuilds
set counts {total 0 buffer 0 tie 0 macro 0}
set file [open $out/reports/synth_stat.txt]
foreach line [split [read $file] \n] {
  if {![regexp {^\s+(\d+)\s+\S+\s+((sg13g2|RM)_\w+)$} $line -> number name]} continue
  dict incr counts total $number
  if {[string match sg13g2_buf* $name]} { dict incr counts buffer $number }
  if {[string match sg13g2_tie* $name]} { dict incr counts tie $number }
  if {[string match RM_* $name]} { dict incr counts macro $number }
}
close $file
set file [open $out/reports/synth_cells.txt w]
puts $file [format "synthesized cells: %d in all, %d without buffers, ties and macros (%d buffers, %d ties, %d macros)" \
  [dict get $counts total] [expr {[dict get $counts total] - [dict get $counts buffer] - [dict get $counts tie] - [dict get $counts macro]}] \
  [dict get $counts buffer] [dict get $counts tie] [dict get $counts macro]]
close $file
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
