# NET NAMES
# flow/cts.tcl and flow/post_cts.tcl give each clock buffer that they add
# and its output net the same name. A Verilog netlist cannot hold both (a
# cell and a wire of one module share one name space), so sign-off could not
# read the written netlist. Each such net takes the suffix _net here, before
# detailed routing; the wiring is unchanged.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL"} {
      utl::error FLW 952 "Net $name cannot be renamed: ${name}_net exists."
    }
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 951 "$renamed nets renamed apart from the cells of the same name."

# ANTENNAS
# The stock pass repairs with no margin. A second pass with a 30% margin on
# the ratio leaves room for the wires that detailed routing moves.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
