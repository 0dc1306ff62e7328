# Parasitic estimates from the extraction rules

# Estimate every wire, global routes included, from the extraction rules that
# sign-off extracts with, rather than from the platform's layer values.
set_extraction_rules_file $::env(RCX_RULES) -flow
