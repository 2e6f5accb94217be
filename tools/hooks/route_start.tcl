# laypnr's repair effort
set_effort $repair_effort
