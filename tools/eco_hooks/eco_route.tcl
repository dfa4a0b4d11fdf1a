# Checks of laypnr on the changed wires

# Check the wires for opens and dead ends
check_wiring
