# laypnr's repair effort, and its estimates foretell extraction by the platform's rules
set_effort $repair_effort
set_extraction_rules_file $extraction_rules
