# every supply shape and macro pin joined to the grid, before any cell is placed on it
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
