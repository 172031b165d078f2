# cells left out
# The database keeps no dont_use marks, and some steps of the flow repair without setting them.
set_dont_use $::env(DONT_USE_CELLS)
