# Netlist and SPEF of the top from a database before detailed routing, with
# the placement's parasitic estimate, so that power can be measured on a new
# top before it is routed (make power-early). The estimate follows each
# net's pins and misses the router's detours, so its figures are a first
# reading, not the routed databases' that the targets are judged on.
set input_db $::env(ESTIMATE_DB)
set output $::env(ESTIMATE_OUTPUT)
if {![file exists $input_db]} {
  error "$input_db is missing"
}
set corners SS
source flow/rip/load.tcl
estimate_parasitics -placement -spef_file $output.spef
write_verilog $output.v
puts "estimate views: $output.v and $output.spef from $input_db"
