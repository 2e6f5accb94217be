# laypnr's repair effort, for every repair of the stage
set_effort $repair_effort
