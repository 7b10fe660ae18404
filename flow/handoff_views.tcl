# Abstract and netlist of the handed-off layout
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) 6_final.odb]

# Outline, pins and every used layer blocked; the supply straps on M8 and M9
# are the grid's pins, so they stay open as VDD and VSS
write_abstract_lef -bloat_occupied_layers [file join $::env(HANDOFF_DIR) pixel_packer.lef]

# Fill, decap and taps stay out of the netlist
set physical [lsort -unique [concat [find_physical_only_masters] $::env(FILL_CELLS) $::env(TAP_CELL_NAME)]]
write_verilog -remove_cells $physical [file join $::env(HANDOFF_DIR) pixel_packer.v]
