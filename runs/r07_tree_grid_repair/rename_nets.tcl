# A net that carries the name of a cell is renamed <name>_output, as the clock scripts now name it
read_db $::env(RENAME_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  $net rename ${name}_output
  incr renamed
}
puts "Nets renamed: $renamed"
write_db $::env(RENAME_ODB)
