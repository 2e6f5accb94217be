# laypnr's estimates foretell extraction by the platform's rules
set_extraction_rules_file $extraction_rules
