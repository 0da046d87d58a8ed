# Planted resolved-constraints fault
# Drop the propagated clocks, as a file written before the tree was built would, so every clock is
# ideal and the worst slack moves away from the source constraints'.
/^set_propagated_clock/d
