# DESIGN
# The layer and via resistances below are given in the Liberty's units (kOhm), which the session
# has only once a Liberty file is read. Without one, set_layer_rc stops on uninitialized units.
foreach file $::env(EXTRACT_LIB_FILES) {
  read_liberty $file
}
read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF_FILES) $::env(SRAM_LEF_FILES)] {
  read_lef $file
}
read_def $::env(EXTRACT_DEF)

# LAYER AND VIA RESISTANCE
# The technology LEF gives no via resistance. Without these settings every via extracts at 0 Ohm,
# which halves the total resistance of the routed nets.
source $::env(PLATFORM_DIR)/setRC.tcl

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
