# Bad input for the closure report: only the hold cells numbered from 1000
# to 1999 and from 10000 up, so the classes no longer add up to the count
# that the final stage recorded.
set hold_pattern hold1*
