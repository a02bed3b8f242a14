# Cell list of a database

set database $::env(CHECK_DB)
set out $::env(CHECK_OUT)
if {![file exists $database]} {
  error "cell_list: missing database $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "cell_list: $database holds no design"
}

# Write the outline, then one line for each instance
set handle [open $out w]
puts $handle "dbu [$block getDefUnits]"
set core [$block getCoreArea]
puts $handle "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $handle [format "cell %s %s %s %s %d %d %d %d %d %d" [$inst getName] [$master getName] \
    [string map {" " _} [$master getType]] [$inst getPlacementStatus] [$master getWidth] [$master getHeight] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr count
}
puts $handle "end $count"
close $handle
puts "cell_list: wrote $count instances to $out"
