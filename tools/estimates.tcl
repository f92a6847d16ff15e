# estimates foretell extraction from the kit's rules
set_extraction_rules_file $kit(rcx_rules)
