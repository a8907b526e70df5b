read_db $::env(DATABASE)

# Every layer that the block uses is closed over the whole outline: signals
# fill met1 to met4, and met4 and met5 carry the grid and the clock trunk.
write_abstract_lef -bloat_occupied_layers $::env(LEF).raw

# The first line names the program that wrote the file, which the view does
# not need.
set input [open $::env(LEF).raw r]
set output [open $::env(LEF) w]
while {[gets $input line] >= 0} {
  if {![regexp {^#\s*generated-by:} $line]} {
    puts $output $line
  }
}
close $input
close $output
file delete $::env(LEF).raw
