# laypnr: estimates of wires before routing follow the kit's extraction
# rules instead of the platform's one value per layer
# (set_extraction_rules_file is the layout tool's own command)
set_extraction_rules_file $platform/rcx_patterns.rules
