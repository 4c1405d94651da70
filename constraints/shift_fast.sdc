set core_period 625
source constraints/shift.sdc
