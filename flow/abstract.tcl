# ----------------------------------------------------------------------
# abstract.tcl
# Abstract LEF and gate netlist of the block
# ----------------------------------------------------------------------

read_db $::env(STAGE_INPUT)

# Signal pins on Metal3 and Metal4 and the TopMetal1 supply stripes,
# with every routing layer blocked over the core
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUTPUT)

# The netlist holds the scan chains and the tree, without fill
write_verilog -remove_cells $::env(FILL_CELLS) $::env(NETLIST_OUTPUT)
