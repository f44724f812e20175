# Extraction of routed wires

# Extract with the rules that the build writes from the kit's, each metal
# scaled by the factors of flow/common.mk
set extraction_rules $::env(EXTRACTION_RULES)
if {![file isfile $extraction_rules]} {
  error "no extraction rules at $extraction_rules"
}
proc extract_routed_parasitics {} {
  extract_parasitics -ext_model_file $::extraction_rules
}
