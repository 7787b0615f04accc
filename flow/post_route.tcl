# ANTENNAS
# The stock pass repairs with no margin. A second pass with a 30% margin on
# the ratio leaves room for the wires that detailed routing moves.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
