# Typical model in place of the fast one

# Give the fast corner the typical timing model, as if the views had been
# mixed up on their way to the chip. The input and output groups then miss
# their block figures at the fast corner.
dict set models fast $handoff/ocana_cmp_typical.lib
