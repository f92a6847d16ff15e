# Estimates from here on foretell extraction from the kit's rules, which
# price each wire by its width, its neighbours and its vias. The per-layer
# values stay in force for the reports and for sessions that read no rules.
proc estimate_from_rules {rules_file} {
  set_extraction_rules_file $rules_file
}
