# NET NAMES
# The clock tree scripts name a buffer and its output net alike, which a Verilog netlist can't
# hold. Such nets get a suffix before the final netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 990 "$renamed nets renamed apart from instances"
