# Buses far stronger than the clock

# Scale the late coupling to the buses by 10, as if their edges were many
# times sharper than the victims'. Setup then fails at the slow corner.
set late_factor 10.0
