# The clock hooks gave each new buffer and the net it drives one name. A netlist can't declare both, and a SPEF
# reader takes NAME:N on such a net for a pin of the instance, so the net loses its parasitics. The instances
# are renamed before the final netlist, DEF and SPEF are written.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    incr renamed
  }
}
puts "Renamed $renamed clock buffers that shared a name with a net"
